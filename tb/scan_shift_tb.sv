`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer MAX_SHIFT = 16384;
  localparam integer HEADER = 2 * CHAINS;
  localparam integer COMPARED = 256;
  localparam integer SEARCH = 8;
  localparam real PERIOD = 10.0;

  reg clock;
  reg [7:0] scan_in;
  wire [7:0] scan_out;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire out_first;
  wire out_last;
  wire [5:0] out_symbol;
  wire desc_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Both clocks come from the tester clock, so every flop shifts at the same edge.
  dibba_rsc dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
    .clk_reg(clock),
    .rst_reg_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'd0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_symbol(6'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_symbol(out_symbol),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(48'd0),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_SHIFT-1];
  reg seen [0:CHAINS-1][0:MAX_SHIFT];
  reg [31:0] state [0:CHAINS-1];
  integer shifts;
  integer failures;
  integer i;
  integer k;

  function automatic [31:0] next_random(input [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    next_random = x;
  endfunction

  // bits of chain c that differ from the input, delayed and inverted as given
  function automatic integer mismatches(input integer c, input integer delay, input reg invert);
    integer n;
    integer count;
    count = 0;
    for (n = delay; n <= shifts; n = n + 1)
      if (seen[c][n] !== (pattern[c][n - delay] ^ invert))
        count = count + 1;
    mismatches = count;
  endfunction

  task automatic judge(input integer c);
    reg invert;
    integer count;
    integer delay;
    integer known;
    reg found;
    // Every scan flop has only QN and so inverts the bit, while lockup latches and buffers pass it unchanged.
    invert = length[c] % 2;
    count = mismatches(c, length[c], invert);
    for (known = 0; known <= shifts && $isunknown(seen[c][known]); known = known + 1) begin
    end
    if (count == 0) begin
      $display("chain %0d: %0d flops, %0d bits out after exactly %0d edges%s, known from edge %0d", c, length[c],
               shifts - length[c] + 1, length[c], invert ? ", inverted" : "", known);
    end else begin
      failures = failures + 1;
      $display("chain %0d: %0d of %0d bits wrong after %0d edges", c, count, shifts - length[c] + 1, length[c]);
      found = 1'b0;
      for (delay = length[c] - SEARCH; delay <= length[c] + SEARCH && !found; delay = delay + 1) begin
        if (delay > 0 && mismatches(c, delay, 1'b0) == 0) begin
          $display("chain %0d: the pattern comes out after %0d edges, not inverted", c, delay);
          found = 1'b1;
        end else if (delay > 0 && mismatches(c, delay, 1'b1) == 0) begin
          $display("chain %0d: the pattern comes out after %0d edges, inverted", c, delay);
          found = 1'b1;
        end
      end
      if (!found)
        $display("chain %0d: the pattern is not seen within %0d edges of the stitched length", c, SEARCH);
    end
  endtask

  initial begin
    clock = 1'b0;
    scan_in = 8'd0;
    failures = 0;

    // chain lengths from the stitch report
    shifts = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      length[i] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", i);
        $error("scan shift failed");
        $finish;
      end
      if (length[i] + COMPARED > shifts)
        shifts = length[i] + COMPARED;
    end
    if (shifts >= MAX_SHIFT) begin
      $display("SCAN FAIL: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFT);
      $error("scan shift failed");
      $finish;
    end

    // walking one, walking zero, then random bits
    for (i = 0; i < CHAINS; i = i + 1) begin
      state[i] = 32'h9e3779b9 ^ (i * 32'h01000193 + 1);
      for (k = 0; k < MAX_SHIFT; k = k + 1) begin
        if (k < CHAINS) begin
          pattern[i][k] = (k == i);
        end else if (k < HEADER) begin
          pattern[i][k] = (k - CHAINS != i);
        end else begin
          state[i] = next_random(state[i]);
          pattern[i][k] = state[i][7];
        end
      end
    end

    // shift
    // Bit k is applied before rising edge k + 1 and the outputs are sampled half a period after each edge.
    $display("shifting %0d bits through %0d chains at %0.1f ns", shifts, CHAINS, PERIOD);
    for (k = 0; k <= shifts; k = k + 1) begin
      for (i = 0; i < CHAINS; i = i + 1) begin
        seen[i][k] = scan_out[i];
        scan_in[i] = (k < shifts) ? pattern[i][k] : 1'b0;
      end
      #(PERIOD / 2.0);
      clock = 1'b1;
      #(PERIOD / 2.0);
      clock = 1'b0;
    end

    for (i = 0; i < CHAINS; i = i + 1)
      judge(i);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
