`timescale 1ns/1ps

module dibba_rsc_tb;

  localparam integer BEATS = 2400;
  localparam integer MAX_SYMBOLS = 48;
  localparam integer MAX_WORDS = BEATS * MAX_SYMBOLS;
  localparam integer MAX_OPS = 16384;
  localparam integer QUEUE = 256;
  localparam integer MAX_ERRORS = 20;
  localparam integer MAX_MARKS = 8;
  localparam integer PAUSE_BEAT = 150;
  localparam integer PAUSE_CYCLES = 3000;
  localparam real REG_HALF_PERIOD = 2.0;
  // With these offsets no clk_reg edge and no reset change falls on a clk_core edge at 1 ps resolution.
  localparam real REG_PHASE = 1.301;
  localparam real REG_RESET_DELAY = 0.5;
  localparam real CORE_RESET_DELAY = 0.1;
  // The speed grade's code comes from the design file's bench defines and has no default, so that a bench built
  // without it stops at the macro.
  localparam [3:0] SPEED_GRADE = `RSC_SPEED_GRADE;
  localparam [31:0] ID_VALUE = {24'h525343, SPEED_GRADE, 4'h2};
  localparam [63:0] OPS_FILL = 64'hee00_0000_0000_0000;
  localparam [127:0] WORD_FILL = 128'h0bad_f111_0bad_f111_0bad_f111_0bad_f111;

  localparam [15:0] ADDRESS_ID = 16'h0000;
  localparam [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam [15:0] ADDRESS_CELL = 16'h0002;
  localparam [15:0] ADDRESS_THRESHOLD = 16'h0003;
  localparam [15:0] ADDRESS_STATUS = 16'h0004;
  localparam [15:0] ADDRESS_SYMBOLS = 16'h0005;
  localparam [15:0] ADDRESS_TABLE = 16'h0006;
  localparam [15:0] ADDRESS_ENTRY = 16'h0010;
  localparam [15:0] ADDRESS_PROFILE = 16'h1000;
  localparam [15:0] ADDRESS_PROFILE_LAST = 16'h13ff;

  // A PROFILE read counts as waiting on windowing when its acknowledge is this many clk_core cycles later than that of
  // an undisturbed one, which is more than three clk_reg cycles of synchronizer jitter.
  localparam integer PROFILE_WAIT_MARGIN = 16;
  // A sweep fails when SYMBOLS still reads 0 this long after it began, which is longer than any case's symbol.
  localparam integer SWEEP_CYCLES = 400000;

  // A port's outputs fall by the fifth edge after its reset input falls, so they are low from the sixth edge on.
  // The port opens at the fifth edge after the input rises at the earliest.
  // The core reset also clears the core side of the register handshake, whose request comes from clk_reg, so its
  // minimum length covers the register side's synchronizer.
  localparam integer CORE_RESET_MINIMUM = 40;
  localparam integer REG_RESET_MINIMUM = 8;
  localparam integer CLOSED_AFTER_FALL = 6;
  localparam integer CLOSED_AFTER_RISE = 4;

  reg clk_core;
  reg rst_core_n;
  reg clk_reg;
  reg rst_reg_n;
  reg in_valid;
  wire in_ready;
  reg [127:0] in_data;
  reg in_first;
  reg in_last;
  reg [5:0] in_symbol;
  wire out_valid;
  reg out_ready;
  wire [127:0] out_data;
  wire out_first;
  wire out_last;
  wire [5:0] out_symbol;
  reg desc_valid;
  wire desc_ready;
  reg [47:0] desc_data;
  reg reg_req;
  wire reg_ack;
  reg reg_write;
  reg [15:0] reg_addr;
  reg [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  reg test_mode;
  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  dibba_rsc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_symbol(in_symbol),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_symbol(out_symbol),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real core_period;
  string test_name;
  string case_dir;
  string reset_mode;
  integer stall;
  reg pause_enabled;
  integer seed;
  integer max_cycles;
  integer idle_limit;
  reg verbose;
  reg finished;

  // case files
  reg [63:0] ops [0:MAX_OPS-1];
  reg [127:0] input_words [0:MAX_WORDS-1];
  reg [127:0] expect_words [0:MAX_WORDS-1];
  integer case_symbols;
  reg [5:0] case_code [0:MAX_SYMBOLS-1];
  reg case_has_descriptors;

  // symbols whose first beat was accepted, in order
  integer queue_case [0:QUEUE-1];
  reg [5:0] queue_code [0:QUEUE-1];
  integer ingest_last_edge [0:QUEUE-1];
  integer egress_last_edge [0:QUEUE-1];
  integer queue_tail;
  integer queue_head;
  integer abandoned_symbols;

  // reset tracking
  integer core_edge;
  integer core_low_edges;
  integer core_high_edges;
  reg core_blocked;
  reg core_acted;
  integer core_reset_count;
  integer reg_edge;
  integer reg_low_edges;
  integer reg_high_edges;
  reg reg_blocked;
  reg reg_acted;
  integer reg_reset_count;

  // stream state
  integer ingest_beat;
  reg ingest_active;
  integer egress_beat;
  reg hold_pending;
  reg [127:0] held_data;
  reg [7:0] held_flags;
  reg [31:0] ingest_random;
  reg [31:0] egress_random;
  reg [31:0] desc_random;

  // register port checker
  reg sampled_req;
  reg ack_previous;

  // bookkeeping
  integer error_count;
  integer progress_count;
  integer progress_seen;
  integer idle_cycles;
  integer mark_symbol [0:MAX_MARKS-1];
  integer mark_count;
  integer transfer_core_cycles;
  integer transfer_reg_cycles;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    next_random = x;
  endfunction

  function automatic real period_from_plusargs();
    real period;
    period = 0.904224;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    period_from_plusargs = period;
  endfunction

  // At a grade other than 0 a case is taken from tests/cases/fast when that folder holds it, as it does each case that
  // reads ID, with the grade's ID, and otherwise from tests/cases.
  function automatic string case_folder(input string name);
    integer handle;
    case_folder = {"tests/cases/", name};
    if (SPEED_GRADE != 4'd0) begin
      handle = $fopen({"tests/cases/fast/", name, "/ops.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        case_folder = {"tests/cases/fast/", name};
      end
    end
  endfunction

  // The verdict is printed once, because a process goes on after $finish until its time step ends.
  task automatic finish_bench();
    integer i;
    integer cycles;
    if (!finished) begin
      finished = 1'b1;
      for (i = 0; i < mark_count && error_count == 0; i = i + 1) begin
        if (mark_symbol[i] >= queue_head) begin
          error_count = error_count + 1;
          $display("BENCH FAIL: measured symbol %0d never left", mark_symbol[i]);
        end else begin
          cycles = egress_last_edge[mark_symbol[i] % QUEUE] - ingest_last_edge[mark_symbol[i] % QUEUE];
          $display("symbol %0d turnaround %0d cycles", mark_symbol[i], cycles);
          if (i == 0) begin
            $display("FIGURE re_cycles %0.3f", cycles / 9600.0);
            $display("FIGURE symbol_us %0.3f", cycles * core_period / 1000.0);
          end
          $display("FIGURE turnaround_cycles_%0d %0d", mark_symbol[i], cycles);
          $display("FIGURE turnaround_us_%0d %0.3f", mark_symbol[i], cycles * core_period / 1000.0);
        end
      end
      if (error_count != 0) begin
        $display("BENCH FAIL: %0d errors", error_count);
        $error("testbench failed");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    if (!finished) begin
      error_count = error_count + 1;
      $display("BENCH FAIL: %s (at %0.3f ns, clk_core edge %0d)", message, $realtime, core_edge);
      if (error_count >= MAX_ERRORS)
        finish_bench();
    end
  endtask

  // clocks
  initial begin
    clk_core = 1'b0;
    core_period = period_from_plusargs();
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_PERIOD);
      clk_reg = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  // reset windows
  always @(posedge clk_core) begin
    if ($realtime > 0.0) begin
      core_edge = core_edge + 1;
      if (rst_core_n !== 1'b1) begin
        core_low_edges = core_low_edges + 1;
        core_high_edges = 0;
        if (core_low_edges >= CLOSED_AFTER_FALL - 1) begin
          core_blocked = 1'b1;
          core_acted = 1'b1;
        end
      end else begin
        core_high_edges = core_high_edges + 1;
        core_low_edges = 0;
        if (core_high_edges >= CLOSED_AFTER_RISE)
          core_blocked = 1'b0;
      end
    end
  end

  always @(posedge clk_reg) begin
    if ($realtime > 0.0) begin
      reg_edge = reg_edge + 1;
      sampled_req = reg_req;
      if (rst_reg_n !== 1'b1) begin
        reg_low_edges = reg_low_edges + 1;
        reg_high_edges = 0;
        if (reg_low_edges >= CLOSED_AFTER_FALL - 1) begin
          reg_blocked = 1'b1;
          reg_acted = 1'b1;
        end
      end else begin
        reg_high_edges = reg_high_edges + 1;
        reg_low_edges = 0;
        if (reg_high_edges >= CLOSED_AFTER_RISE)
          reg_blocked = 1'b0;
      end
    end
  end

  // core port checks
  always @(negedge clk_core) begin
    if ($realtime > 0.0 && core_acted) begin
      if ($isunknown({in_ready, out_valid, desc_ready}))
        fail($sformatf("unknown control output: in_ready %b out_valid %b desc_ready %b", in_ready, out_valid, desc_ready));
      else if (core_blocked && (in_ready || out_valid || desc_ready))
        fail($sformatf("port open while the core is in reset: in_ready %b out_valid %b desc_ready %b", in_ready, out_valid, desc_ready));
    end
  end

  // register port checks
  always @(negedge clk_reg) begin
    if ($realtime > 0.0 && reg_acted) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else if (reg_blocked) begin
        if (reg_ack)
          fail("reg_ack high while the register port is in reset");
      end else if (rst_reg_n === 1'b1) begin
        if (reg_ack && !ack_previous && !sampled_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && ack_previous && sampled_req)
          fail("reg_ack fell while reg_req was high");
      end
      ack_previous = (reg_ack === 1'b1);
    end
  end

  // egress monitor
  // A beat is taken at the next rising edge when out_valid is high here and out_ready is driven high here.
  always @(negedge clk_core) begin : egress_monitor
    integer position;
    reg [7:0] flags;
    reg [7:0] expected_flags;
    if ($realtime > 0.0) begin
      if (!core_acted) begin
        out_ready = 1'b0;
      end else begin
        egress_random = next_random(egress_random);
        out_ready = (stall <= 0) || ((egress_random % 100) >= stall);
        flags = {out_first, out_last, out_symbol};
        if (core_blocked) begin
          if (queue_head != queue_tail || egress_beat != 0) begin
            abandoned_symbols = abandoned_symbols + queue_tail - queue_head;
            queue_head = queue_tail;
            egress_beat = 0;
          end
          hold_pending = 1'b0;
        end else begin
          if (hold_pending && rst_core_n === 1'b1) begin
            if (out_valid !== 1'b1)
              fail("out_valid fell before the beat was taken");
            else if (out_data !== held_data || flags !== held_flags)
              fail($sformatf("egress beat changed before it was taken: out_data %h flags %h, offered %h flags %h",
                             out_data, flags, held_data, held_flags));
          end
          hold_pending = 1'b0;
          if (out_valid === 1'b1) begin
            if (queue_head == queue_tail) begin
              fail("egress beat offered with no symbol in flight");
            end else if (out_ready) begin
              position = queue_case[queue_head % QUEUE] * BEATS + egress_beat;
              expected_flags = {egress_beat == 0, egress_beat == BEATS - 1, queue_code[queue_head % QUEUE]};
              if (out_data !== expect_words[position] || flags !== expected_flags)
                fail($sformatf("egress symbol %0d (case symbol %0d) beat %0d: out_data %h first %b last %b symbol %h, expected %h first %b last %b symbol %h",
                               queue_head, queue_case[queue_head % QUEUE], egress_beat, out_data, out_first, out_last, out_symbol,
                               expect_words[position], expected_flags[7], expected_flags[6], expected_flags[5:0]));
              egress_beat = egress_beat + 1;
              progress_count = progress_count + 1;
              if (egress_beat == BEATS) begin
                egress_last_edge[queue_head % QUEUE] = core_edge + 1;
                queue_head = queue_head + 1;
                egress_beat = 0;
              end
            end else begin
              hold_pending = 1'b1;
              held_data = out_data;
              held_flags = flags;
            end
          end
        end
      end
    end
  end

  // watchdog
  always @(posedge clk_core) begin
    if ($realtime > 0.0) begin
      if (progress_count != progress_seen) begin
        progress_seen = progress_count;
        idle_cycles = 0;
      end else begin
        idle_cycles = idle_cycles + 1;
      end
      if (idle_cycles > idle_limit) begin
        fail($sformatf("watchdog: no transfer for %0d clk_core cycles", idle_limit));
        finish_bench();
      end
      if (core_edge > max_cycles) begin
        fail($sformatf("watchdog: run longer than %0d clk_core cycles", max_cycles));
        finish_bench();
      end
    end
  end

  // ingest stream
  // Stream tasks start and end at a clk_core falling edge. A beat is taken at the next rising edge when it is
  // offered here and in_ready is already high.
  // With pauses enabled, a symbol that arrives while an earlier one is still in flight stops at PAUSE_BEAT until
  // the earlier ones have left and PAUSE_CYCLES more, so its processing has to wait for the rest of its beats.
  task automatic send_symbol(input integer case_index, input [5:0] code, input integer gap_percent, output reg completed);
    reg offered;
    reg aborted;
    reg paused;
    completed = 1'b0;
    aborted = 1'b0;
    offered = 1'b0;
    paused = 1'b0;
    in_valid = 1'b0;
    while (rst_core_n !== 1'b1) begin
      @(negedge clk_core);
    end
    ingest_beat = 0;
    ingest_active = 1'b1;
    while (!completed && !aborted) begin
      if (rst_core_n !== 1'b1 && core_blocked) begin
        aborted = 1'b1;
      end else begin
        if (pause_enabled && !paused && !offered && ingest_beat == PAUSE_BEAT && queue_head < queue_tail - 1) begin
          in_valid = 1'b0;
          in_first = 1'b0;
          in_last = 1'b0;
          while (queue_head < queue_tail - 1)
            @(negedge clk_core);
          wait_core_cycles(PAUSE_CYCLES);
          paused = 1'b1;
        end
        if (!offered) begin
          ingest_random = next_random(ingest_random);
          offered = (gap_percent <= 0) || ((ingest_random % 100) >= gap_percent);
        end
        in_valid = offered;
        in_first = offered && ingest_beat == 0;
        in_last = offered && ingest_beat == BEATS - 1;
        in_symbol = code;
        in_data = offered ? input_words[case_index * BEATS + ingest_beat] : {4{ingest_random}};
        if (offered && in_ready === 1'b1) begin
          if (ingest_beat == 0) begin
            queue_case[queue_tail % QUEUE] = case_index;
            queue_code[queue_tail % QUEUE] = code;
            queue_tail = queue_tail + 1;
          end
          if (ingest_beat == BEATS - 1)
            ingest_last_edge[(queue_tail - 1) % QUEUE] = core_edge + 1;
          ingest_beat = ingest_beat + 1;
          progress_count = progress_count + 1;
          offered = 1'b0;
        end
        @(negedge clk_core);
        completed = ingest_beat == BEATS;
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    ingest_active = 1'b0;
  endtask

  // descriptor stream
  task automatic send_descriptor(input [47:0] descriptor, input integer gap_percent, output reg accepted);
    reg offered;
    reg aborted;
    accepted = 1'b0;
    aborted = 1'b0;
    offered = 1'b0;
    desc_valid = 1'b0;
    while (rst_core_n !== 1'b1) begin
      @(negedge clk_core);
    end
    while (!accepted && !aborted) begin
      if (rst_core_n !== 1'b1 && core_blocked) begin
        aborted = 1'b1;
      end else begin
        if (!offered) begin
          desc_random = next_random(desc_random);
          offered = (gap_percent <= 0) || ((desc_random % 100) >= gap_percent);
        end
        desc_valid = offered;
        desc_data = offered ? descriptor : {desc_random[15:0], desc_random};
        if (offered && desc_ready === 1'b1) begin
          accepted = 1'b1;
          progress_count = progress_count + 1;
        end
        @(negedge clk_core);
      end
    end
    desc_valid = 1'b0;
  endtask

  // register port
  // Register tasks start and end at a clk_reg falling edge. A register reset ends the transfer, as it resets the host.
  task automatic reg_access(input reg write, input [15:0] address, input [31:0] data, input reg wait_core,
                            output reg [31:0] read_data, output reg done);
    integer resets;
    done = 1'b0;
    read_data = 32'd0;
    while (!(reg_ack === 1'b0 && rst_reg_n === 1'b1 && (!wait_core || rst_core_n === 1'b1))) begin
      @(negedge clk_reg);
    end
    resets = reg_reset_count;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : ~data;
    @(negedge clk_reg);
    while (reg_ack !== 1'b1 && resets == reg_reset_count) begin
      @(negedge clk_reg);
    end
    if (resets == reg_reset_count) begin
      read_data = reg_rdata;
      done = 1'b1;
      progress_count = progress_count + 1;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && resets == reg_reset_count) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic reg_write_checked(input [15:0] address, input [31:0] data);
    reg [31:0] read_data;
    reg done;
    @(negedge clk_reg);
    reg_access(1'b1, address, data, 1'b0, read_data, done);
    if (!done)
      fail($sformatf("register write to %h did not complete", address));
  endtask

  task automatic reg_read_checked(input [15:0] address, input [31:0] expected, input [31:0] mask, input string what);
    reg [31:0] read_data;
    reg done;
    @(negedge clk_reg);
    reg_access(1'b0, address, 32'd0, 1'b0, read_data, done);
    if (!done)
      fail($sformatf("register read of %h did not complete (%s)", address, what));
    else if ((read_data & mask) !== (expected & mask))
      fail($sformatf("register %h read %h, expected %h under mask %h (%s)", address, read_data, expected, mask, what));
  endtask

  // PROFILE against SYMBOLS across the end of the first symbol after a reset
  // The two reads take turns.  A SYMBOLS read that returns 0 had its access before the symbol's last cycle, so every
  // PROFILE read before it must have returned 0.  One that returns 1 had its access in that cycle or later, so every
  // PROFILE read after it must return the taps.  Only the PROFILE read between the two may return either, and the
  // answers may switch only once.  Without known taps the reads before the end are checked alone.
  task automatic profile_sweep(input [15:0] address, input [31:0] taps, input reg taps_known, input integer delay,
                               input string what);
    integer start;
    integer zeros;
    integer hits;
    integer symbols_zero;
    integer final_reads;
    reg ended;
    reg switched;
    reg [31:0] read_data;
    reg [31:0] first_data;
    reg done;
    if (taps_known && taps === 32'd0)
      fail($sformatf("%s: the taps of PROFILE %h are 0, which cannot show the switch", what, address));
    zeros = 0;
    hits = 0;
    symbols_zero = 0;
    final_reads = 0;
    ended = 1'b0;
    switched = 1'b0;
    first_data = 32'd0;
    wait_core_cycles(delay);
    start = core_edge;
    @(negedge clk_reg);
    while (!ended || (taps_known && final_reads < 2)) begin
      reg_access(1'b0, address, 32'd0, 1'b0, read_data, done);
      if (!done) begin
        fail($sformatf("%s: PROFILE read of %h did not complete", what, address));
      end else if (ended) begin
        final_reads = final_reads + 1;
        if (taps_known && read_data !== taps)
          fail($sformatf("%s: PROFILE %h read %h once SYMBOLS had read 1, expected the taps %h", what, address,
                         read_data, taps));
      end else if (read_data === 32'd0) begin
        zeros = zeros + 1;
        if (switched)
          fail($sformatf("%s: PROFILE %h read 0 after it had read %h", what, address, first_data));
      end else begin
        hits = hits + 1;
        if (!switched)
          first_data = read_data;
        switched = 1'b1;
        if (taps_known && read_data !== taps)
          fail($sformatf("%s: PROFILE %h read %h, expected 0 or the taps %h", what, address, read_data, taps));
      end
      if (!ended) begin
        reg_access(1'b0, ADDRESS_SYMBOLS, 32'd0, 1'b0, read_data, done);
        if (!done) begin
          fail($sformatf("%s: SYMBOLS read did not complete", what));
        end else if (read_data === 32'd0) begin
          symbols_zero = symbols_zero + 1;
          if (switched)
            fail($sformatf("%s: PROFILE %h read %h before a SYMBOLS read that returned 0", what, address, first_data));
        end else if (read_data === 32'd1) begin
          ended = 1'b1;
        end else begin
          fail($sformatf("%s: SYMBOLS read %h during the sweep, expected 0 or 1", what, read_data));
          ended = 1'b1;
        end
        if (!ended && core_edge - start > SWEEP_CYCLES) begin
          fail($sformatf("%s: SYMBOLS still read 0 after %0d clk_core cycles", what, SWEEP_CYCLES));
          ended = 1'b1;
          final_reads = 2;
        end
      end
    end
    if (symbols_zero == 0)
      fail($sformatf("%s: the first SYMBOLS read of the sweep already returned 1", what));
    if (taps_known)
      $display("%s: PROFILE %h read 0 in %0d reads and then the taps in %0d, with SYMBOLS read 0 in %0d", what, address,
               zeros, hits + final_reads, symbols_zero);
    else
      $display("%s: PROFILE %h read 0 in %0d of %0d reads, with SYMBOLS read 0 in %0d", what, address, zeros,
               zeros + hits, symbols_zero);
  endtask

  task automatic wait_core_cycles(input integer cycles);
    integer i;
    for (i = 0; i < cycles; i = i + 1) begin
      @(negedge clk_core);
      progress_count = progress_count + 1;
    end
  endtask

  task automatic drain(input integer extra_cycles);
    @(negedge clk_core);
    while (queue_head != queue_tail || egress_beat != 0) begin
      @(negedge clk_core);
    end
    wait_core_cycles(extra_cycles);
  endtask

  // case files
  task automatic load_case();
    integer i;
    integer needed;
    string folder;
    for (i = 0; i < MAX_OPS; i = i + 1)
      ops[i] = OPS_FILL;
    for (i = 0; i < MAX_WORDS; i = i + 1) begin
      input_words[i] = WORD_FILL;
      expect_words[i] = WORD_FILL;
    end
    case_symbols = 0;
    case_has_descriptors = 1'b0;
    folder = {case_dir, "/"};
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    if (ops[0] === OPS_FILL) begin
      fail({"cannot read ", folder, "ops.hex"});
      finish_bench();
    end
    for (i = 0; i < MAX_OPS && ops[i] !== OPS_FILL; i = i + 1) begin
      // The bench checks each ID read against its own ID in full, so a case that expects another stops here. That
      // catches a case of the other grade, and a shared case that stands in for a missing grade copy.
      if (ops[i][63:56] == 8'h05 && ops[i][47:32] == ADDRESS_ID && ops[i][31:0] !== ID_VALUE) begin
        fail($sformatf("case %s op %0d reads ID %h, the bench's ID is %h", case_dir, i, ops[i][31:0], ID_VALUE));
        finish_bench();
      end
      if (ops[i][63:56] == 8'h07 && ops[i][47:32] == ADDRESS_ID && (ops[i][31:0] !== 32'hffffffff ||
          ops[i + 1][31:0] !== ID_VALUE)) begin
        fail($sformatf("case %s op %0d reads ID %h under mask %h, the bench's ID is %h under mask ffffffff", case_dir, i,
                       ops[i + 1][31:0], ops[i][31:0], ID_VALUE));
        finish_bench();
      end
      if (ops[i][63:56] == 8'h03) begin
        if (case_symbols < MAX_SYMBOLS)
          case_code[case_symbols] = ops[i][5:0];
        case_symbols = case_symbols + 1;
      end
      if (ops[i][63:56] == 8'h02)
        case_has_descriptors = 1'b1;
    end
    if (case_symbols > MAX_SYMBOLS) begin
      fail($sformatf("case has %0d symbols, the bench holds %0d", case_symbols, MAX_SYMBOLS));
      finish_bench();
    end
    needed = case_symbols * BEATS;
    if (needed > 0 && (input_words[needed - 1] === WORD_FILL || expect_words[needed - 1] === WORD_FILL)) begin
      fail($sformatf("input.hex or expect.hex of %s holds fewer than %0d words", test_name, needed));
      finish_bench();
    end
    if (needed < MAX_WORDS && (input_words[needed] !== WORD_FILL || expect_words[needed] !== WORD_FILL)) begin
      fail($sformatf("input.hex or expect.hex of %s holds more than %0d words", test_name, needed));
      finish_bench();
    end
    $display("case %s: %0d symbols", test_name, case_symbols);
  endtask

  // ops interpreter
  task automatic run_ops();
    integer pc;
    integer symbol_count;
    reg [63:0] op;
    reg [63:0] compare;
    reg ended;
    reg done;
    reg [31:0] read_data;
    pc = 0;
    symbol_count = 0;
    ended = 1'b0;
    while (!ended) begin
      op = ops[pc];
      pc = pc + 1;
      if (verbose)
        $display("op %0d: %h at clk_core edge %0d", pc - 1, op, core_edge);
      case (op[63:56])
        8'h01: begin
          @(negedge clk_reg);
          reg_access(1'b1, op[47:32], op[31:0], 1'b0, read_data, done);
          if (!done)
            fail($sformatf("op %0d: register write did not complete", pc - 1));
        end
        8'h02: begin
          @(negedge clk_core);
          send_descriptor(op[47:0], stall, done);
        end
        8'h03: begin
          @(negedge clk_core);
          send_symbol(symbol_count, op[5:0], stall, done);
          symbol_count = symbol_count + 1;
        end
        8'h04: begin
          drain(op[31:0]);
        end
        8'h05: begin
          @(negedge clk_reg);
          reg_access(1'b0, op[47:32], 32'd0, 1'b0, read_data, done);
          if (op[47:32] == ADDRESS_ID && read_data !== ID_VALUE)
            fail($sformatf("op %0d: register %h read %h, expected %h", pc - 1, op[47:32], read_data, ID_VALUE));
          else if (op[47:32] != ADDRESS_ID && read_data !== op[31:0])
            fail($sformatf("op %0d: register %h read %h, expected %h", pc - 1, op[47:32], read_data, op[31:0]));
        end
        8'h06: begin
          wait_core_cycles(op[31:0]);
        end
        8'h07: begin
          compare = ops[pc];
          pc = pc + 1;
          if (compare[63:56] != 8'h00)
            fail($sformatf("op %0d: masked read is not followed by a data word", pc - 2));
          @(negedge clk_reg);
          reg_access(1'b0, op[47:32], 32'd0, 1'b0, read_data, done);
          if (op[47:32] == ADDRESS_ID && read_data !== ID_VALUE)
            fail($sformatf("op %0d: register %h read %h, expected %h", pc - 2, op[47:32], read_data, ID_VALUE));
          else if (op[47:32] != ADDRESS_ID && (read_data & op[31:0]) !== (compare[31:0] & op[31:0]))
            fail($sformatf("op %0d: register %h read %h, expected %h under mask %h", pc - 2, op[47:32], read_data, compare[31:0], op[31:0]));
        end
        8'h08: begin
          if (mark_count < MAX_MARKS) begin
            mark_symbol[mark_count] = {24'd0, op[7:0]};
            mark_count = mark_count + 1;
          end
        end
        8'h09: begin
          @(posedge clk_core);
          #(CORE_RESET_DELAY);
          pulse_core_reset(op[31:0]);
          @(negedge clk_core);
          while (core_blocked)
            @(negedge clk_core);
        end
        8'h0a: begin
          profile_sweep(op[47:32], op[31:0], 1'b1, {24'd0, op[55:48]}, $sformatf("op %0d", pc - 1));
        end
        8'hff: begin
          drain(64);
          ended = 1'b1;
        end
        OPS_FILL[63:56]: begin
          fail("ops.hex ends without an end op");
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("op %0d: unknown opcode %h", pc - 1, op[63:56]));
          ended = 1'b1;
        end
      endcase
    end
  endtask

  // reset pulses
  task automatic pulse_core_reset(input integer cycles);
    rst_core_n = 1'b0;
    core_reset_count = core_reset_count + 1;
    repeat (cycles) @(posedge clk_core);
    #(CORE_RESET_DELAY);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input integer cycles);
    rst_reg_n = 1'b0;
    reg_reset_count = reg_reset_count + 1;
    repeat (cycles) @(posedge clk_reg);
    #(REG_RESET_DELAY);
    rst_reg_n = 1'b1;
  endtask

  task automatic initial_reset(input integer core_cycles, input integer reg_cycles);
    fork
      pulse_core_reset(core_cycles);
      pulse_reg_reset(reg_cycles);
    join
  endtask

  // dmrs descriptor
  // The reserved bits are set, because the block must ignore them.
  function automatic [47:0] dmrs_descriptor(input integer key, input integer size);
    reg [47:0] descriptor;
    descriptor = 48'd0;
    descriptor[47:29] = 19'h5a5a5;
    descriptor[4:0] = key[5:1];
    descriptor[5] = 1'b0;
    descriptor[12:6] = size[6:0];
    descriptor[19:13] = 7'd0;
    descriptor[24:21] = 4'd0;
    descriptor[28:25] = 4'd1;
    dmrs_descriptor = descriptor;
  endfunction

  // spare descriptor key
  // The key is even, no case symbol uses it, and every case symbol sees it as a future key.
  function automatic integer spare_key();
    integer key;
    integer i;
    integer difference;
    reg fits;
    spare_key = -1;
    for (key = 38; key >= 0; key = key - 2) begin
      fits = 1'b1;
      for (i = 0; i < case_symbols; i = i + 1) begin
        difference = (key - (2 * case_code[i][4:0] + case_code[i][5]) + 40) % 40;
        if (difference < 1 || difference > 20)
          fits = 1'b0;
      end
      if (fits)
        spare_key = key;
    end
  endfunction

  // reset values
  task automatic check_reset_values(input string when);
    integer i;
    reg_read_checked(ADDRESS_ID, ID_VALUE, 32'hffffffff, when);
    reg_read_checked(ADDRESS_CONTROL, 32'd0, 32'hffffffff, when);
    reg_read_checked(ADDRESS_CELL, 32'd0, 32'hffffffff, when);
    reg_read_checked(ADDRESS_THRESHOLD, 32'd0, 32'hffffffff, when);
    reg_read_checked(ADDRESS_STATUS, 32'd0, 32'hffffffff, when);
    reg_read_checked(ADDRESS_SYMBOLS, 32'd0, 32'hffffffff, when);
    reg_read_checked(ADDRESS_TABLE, 32'd0, 32'hffffffff, when);
    for (i = 0; i < 16; i = i + 1)
      reg_read_checked(ADDRESS_ENTRY + i[15:0], 32'd0, 32'hffffffff, when);
    reg_read_checked(ADDRESS_PROFILE, 32'd0, 32'hffffffff, when);
    reg_read_checked(ADDRESS_PROFILE_LAST, 32'd0, 32'hffffffff, when);
  endtask

  // reset in mid-traffic
  // Every port gets an access in the first cycle after the reset ends. A core reset falls where the egress beat
  // count modulo 3 is egress_phase, so that the episodes catch the egress in each of its three rows.
  task automatic reset_episode(input reg hit_core, input reg hit_reg, input integer core_cycles, input integer reg_cycles,
                               input integer first_symbol, input integer egress_phase);
    integer next_symbol;
    integer symbols_after;
    integer symbols_before;
    integer key;
    reg [47:0] settled_descriptor;
    reg [47:0] pending_descriptor;
    reg [31:0] cell_value;
    reg [31:0] control_value;
    reg [31:0] threshold_done;
    reg [31:0] threshold_flight;
    reg flight_write;
    reg [31:0] read_data;
    reg [31:0] expected_entry;
    reg done;
    integer abandoned_before;
    integer resets;
    integer descriptor_resets;
    reg descriptors_done;
    reg reset_started;
    integer access;
    key = spare_key();
    if (key < 0) begin
      fail("no spare descriptor key for the reset episode");
      finish_bench();
    end
    settled_descriptor = dmrs_descriptor(key, 1);
    pending_descriptor = dmrs_descriptor(key, 1);
    pending_descriptor[28:25] = 4'd2;
    cell_value = 32'h0003_0123;
    control_value = 32'h0000_0003;
    threshold_done = 32'h0000_0400;

    // settings and one table entry before the reset
    reg_write_checked(ADDRESS_CELL, cell_value);
    reg_write_checked(ADDRESS_CONTROL, control_value);
    reg_write_checked(ADDRESS_THRESHOLD, threshold_done);
    @(negedge clk_core);
    send_descriptor(settled_descriptor, 0, done);
    reg_read_checked(ADDRESS_TABLE, 32'h0000_0001, 32'hffffffff, "before the reset");
    reg_read_checked(ADDRESS_ENTRY, {1'b1, 2'b00, settled_descriptor[28:0]}, 32'hffffffff, "before the reset");
    threshold_flight = threshold_done;
    flight_write = 1'b0;
    abandoned_before = abandoned_symbols;
    descriptors_done = 1'b0;
    reset_started = 1'b0;
    next_symbol = first_symbol;
    symbols_after = 0;
    symbols_before = 0;

    fork
      // symbols back to back
      begin
        @(negedge clk_core);
        while (symbols_after < 2) begin
          resets = core_reset_count;
          send_symbol(next_symbol % case_symbols, case_code[next_symbol % case_symbols], stall, done);
          next_symbol = next_symbol + 1;
          if (reset_started && done && resets == core_reset_count)
            symbols_after = symbols_after + 1;
          else if (done)
            symbols_before = symbols_before + 1;
          if (symbols_before > 8) begin
            fail("the reset episode never found ingest and egress busy together");
            finish_bench();
          end
        end
      end

      // invalid descriptors, then a valid one after a core reset
      begin
        if (hit_core) begin
          @(negedge clk_core);
          done = 1'b1;
          descriptor_resets = core_reset_count;
          while (done && descriptor_resets == core_reset_count)
            send_descriptor(dmrs_descriptor(key, 0), 0, done);
          send_descriptor(pending_descriptor, 0, done);
        end
        descriptors_done = 1'b1;
      end

      // register traffic
      begin
        access = 0;
        if (hit_reg) begin
          @(negedge clk_reg);
          done = 1'b1;
          while (done) begin
            if (access % 2 == 0) begin
              threshold_flight = 32'h0000_1000 + access;
              flight_write = 1'b1;
              reg_access(1'b1, ADDRESS_THRESHOLD, threshold_flight, 1'b0, read_data, done);
              if (done)
                threshold_done = threshold_flight;
            end else begin
              threshold_flight = threshold_done;
              flight_write = 1'b0;
              reg_access(1'b0, ADDRESS_THRESHOLD, 32'd0, 1'b0, read_data, done);
              if (done && read_data !== threshold_done)
                fail($sformatf("THRESHOLD read %h, expected %h", read_data, threshold_done));
            end
            access = access + 1;
          end
          reg_access(1'b0, ADDRESS_ID, 32'd0, 1'b1, read_data, done);
          if (!done || read_data !== ID_VALUE)
            fail($sformatf("first access after the register reset read ID %h", read_data));
        end else begin
          @(negedge clk_reg);
          while (!reset_started)
            @(negedge clk_reg);
          reg_access(1'b0, ADDRESS_THRESHOLD, 32'd0, 1'b1, read_data, done);
          if (!done || read_data !== 32'd0)
            fail($sformatf("first access after the core reset read THRESHOLD %h, expected 0", read_data));
        end
        while (!descriptors_done)
          @(negedge clk_reg);

        // what each reset clears and keeps
        if (hit_core) begin
          reg_read_checked(ADDRESS_CELL, 32'd0, 32'hffffffff, "after a core reset");
          reg_read_checked(ADDRESS_CONTROL, 32'd0, 32'hffffffff, "after a core reset");
          reg_read_checked(ADDRESS_STATUS, 32'd0, 32'hffffffff, "after a core reset");
          reg_read_checked(ADDRESS_TABLE, 32'h0000_0001, 32'hffffffff, "after a core reset");
          reg_read_checked(ADDRESS_ENTRY, {1'b1, 2'b00, pending_descriptor[28:0]}, 32'hffffffff, "after a core reset");
          @(negedge clk_reg);
          reg_access(1'b0, ADDRESS_THRESHOLD, 32'd0, 1'b0, read_data, done);
          if (read_data !== 32'd0 && !(hit_reg && flight_write && read_data === threshold_flight))
            fail($sformatf("THRESHOLD read %h after a core reset", read_data));
        end else begin
          reg_read_checked(ADDRESS_CELL, cell_value, 32'hffffffff, "after a register reset");
          reg_read_checked(ADDRESS_CONTROL, control_value, 32'hffffffff, "after a register reset");
          reg_read_checked(ADDRESS_TABLE, 32'h0000_0001, 32'hffffffff, "after a register reset");
          reg_read_checked(ADDRESS_ENTRY, {1'b1, 2'b00, settled_descriptor[28:0]}, 32'hffffffff, "after a register reset");
          @(negedge clk_reg);
          reg_access(1'b0, ADDRESS_THRESHOLD, 32'd0, 1'b0, read_data, done);
          if (read_data !== threshold_done && read_data !== threshold_flight)
            fail($sformatf("THRESHOLD read %h after a register reset, expected %h or %h", read_data, threshold_done, threshold_flight));
        end
        reg_write_checked(ADDRESS_THRESHOLD, 32'h0000_5555);
        reg_read_checked(ADDRESS_THRESHOLD, 32'h0000_5555, 32'hffffffff, "after a reset");

        // flush
        reg_write_checked(ADDRESS_CONTROL, 32'h0000_0100);
        reg_read_checked(ADDRESS_CONTROL, 32'd0, 32'hffffffff, "after a flush");
        reg_read_checked(ADDRESS_TABLE, 32'd0, 32'hffffffff, "after a flush");
        reg_write_checked(ADDRESS_THRESHOLD, 32'd0);

        // profile until the first symbol after a core reset ends
        if (hit_core)
          profile_sweep(ADDRESS_PROFILE_LAST, 32'd0, 1'b0, 0, "after a core reset");
      end

      // the reset, with ingest and egress both busy
      begin
        @(negedge clk_core);
        while (!(ingest_active && ingest_beat >= 600 && ingest_beat <= 2000 && egress_beat >= 1 && egress_beat <= BEATS - 2
                 && (!hit_reg || (reg_req === 1'b1 && reg_ack === 1'b0)) && (!hit_core || egress_beat % 3 == egress_phase)))
          @(negedge clk_core);
        if (hit_core) begin
          @(posedge clk_core);
          #(CORE_RESET_DELAY);
        end else begin
          @(posedge clk_reg);
          #(REG_RESET_DELAY);
        end
        reset_started = 1'b1;
        $display("reset episode: core %0d reg %0d at clk_core edge %0d, ingest beat %0d, egress beat %0d",
                 hit_core, hit_reg, core_edge, ingest_beat, egress_beat);
        fork
          if (hit_core) pulse_core_reset(core_cycles);
          if (hit_reg) pulse_reg_reset(reg_cycles);
        join
      end
    join
    drain(64);
    if (hit_core && abandoned_symbols == abandoned_before)
      fail("the core reset abandoned no symbol");
  endtask

  // PROFILE read cut off by a core reset
  // PROFILE reads go out back to back while symbols pass, until one is still unanswered well after an undisturbed one
  // would have been.  Only windowing holds a read that long, and it holds one for about 200 cycles, so the core reset
  // then comes while the read waits.  The port repeats the read after the reset, and it must return 0.  The search
  // gives up after 2000 reads, the time of several symbols.
  task automatic profile_wait_reset();
    integer normal;
    integer start;
    integer next_symbol;
    integer tries;
    integer resets;
    reg [31:0] read_data;
    reg done;
    reg sent;
    reg waiting;
    reg reads_done;

    // acknowledge time of an undisturbed read
    drain(16);
    @(negedge clk_reg);
    fork
      reg_access(1'b0, ADDRESS_PROFILE, 32'd0, 1'b0, read_data, done);
      begin
        @(posedge clk_core);
        while (reg_req !== 1'b1)
          @(posedge clk_core);
        start = core_edge;
        while (reg_ack !== 1'b1)
          @(posedge clk_core);
        normal = core_edge - start;
      end
    join
    $display("an undisturbed PROFILE read is acknowledged %0d clk_core cycles after its request", normal);

    waiting = 1'b0;
    reads_done = 1'b0;
    tries = 0;
    resets = core_reset_count;
    fork
      // symbols back to back, up to the first whole one after the reset
      begin
        @(negedge clk_core);
        next_symbol = 0;
        sent = 1'b0;
        while (!reads_done && !(sent && core_reset_count != resets)) begin
          send_symbol(next_symbol % case_symbols, case_code[next_symbol % case_symbols], 0, sent);
          next_symbol = next_symbol + 1;
        end
      end

      // reads until one waits, and the reset then
      begin
        while (!waiting && tries < 2000) begin
          @(negedge clk_reg);
          tries = tries + 1;
          fork
            reg_access(1'b0, ADDRESS_PROFILE, 32'd0, 1'b0, read_data, done);
            begin
              @(posedge clk_core);
              while (reg_req !== 1'b1)
                @(posedge clk_core);
              start = core_edge;
              while (reg_ack !== 1'b1 && core_edge - start < normal + PROFILE_WAIT_MARGIN)
                @(posedge clk_core);
              if (reg_ack !== 1'b1) begin
                waiting = 1'b1;
                $display("PROFILE read %0d still waits %0d clk_core cycles after its request, core reset at clk_core edge %0d",
                         tries, core_edge - start, core_edge);
                #(CORE_RESET_DELAY);
                pulse_core_reset(48);
              end
            end
          join
          if (waiting && (!done || read_data !== 32'd0))
            fail($sformatf("PROFILE read cut off by a core reset returned %h after the reset, expected 0", read_data));
        end
        if (!waiting)
          fail("no PROFILE read waited on windowing");
        else
          profile_sweep(ADDRESS_PROFILE, 32'd0, 1'b0, 0, "after a core reset that cut off a waiting read");
        reads_done = 1'b1;
      end
    join
    drain(64);
  endtask

  // resets in every cycle of a register transfer
  task automatic transfer_sweep();
    integer offset;
    integer write_kind;
    integer start;
    reg [31:0] earlier;
    reg [31:0] flight;
    reg [31:0] read_data;
    reg done;
    integer resets;

    // length of one undisturbed transfer
    @(negedge clk_reg);
    start = core_edge;
    resets = reg_edge;
    reg_access(1'b1, ADDRESS_THRESHOLD, 32'h0000_0001, 1'b0, read_data, done);
    transfer_core_cycles = core_edge - start;
    transfer_reg_cycles = reg_edge - resets;
    $display("one register write takes %0d clk_core or %0d clk_reg cycles", transfer_core_cycles, transfer_reg_cycles);

    // core reset
    for (write_kind = 0; write_kind < 2; write_kind = write_kind + 1) begin
      for (offset = 0; offset <= transfer_core_cycles + 4; offset = offset + 1) begin
        earlier = 32'h0001_0000 + offset;
        flight = 32'h0002_0000 + offset;
        reg_write_checked(ADDRESS_THRESHOLD, earlier);
        @(negedge clk_reg);
        fork
          begin
            reg_access(write_kind == 1, ADDRESS_THRESHOLD, flight, 1'b0, read_data, done);
            if (!done)
              fail($sformatf("core reset at offset %0d: register transfer did not complete", offset));
            else if (write_kind == 0 && read_data !== earlier && read_data !== 32'd0)
              fail($sformatf("core reset at offset %0d: THRESHOLD read %h, expected %h or 0", offset, read_data, earlier));
          end
          begin
            @(posedge clk_core);
            while (reg_req !== 1'b1)
              @(posedge clk_core);
            repeat (offset) @(posedge clk_core);
            #(CORE_RESET_DELAY);
            pulse_core_reset(CORE_RESET_MINIMUM);
          end
        join
        @(negedge clk_reg);
        reg_access(1'b0, ADDRESS_ID, 32'd0, 1'b1, read_data, done);
        if (read_data !== ID_VALUE)
          fail($sformatf("core reset at offset %0d: ID read %h", offset, read_data));
        @(negedge clk_reg);
        reg_access(1'b0, ADDRESS_THRESHOLD, 32'd0, 1'b1, read_data, done);
        if (read_data !== 32'd0 && !(write_kind == 1 && read_data === flight))
          fail($sformatf("core reset at offset %0d: THRESHOLD read %h after %s of %h", offset, read_data,
                         write_kind == 1 ? "a write" : "a read", flight));
      end
    end

    // register reset
    for (write_kind = 0; write_kind < 2; write_kind = write_kind + 1) begin
      for (offset = 0; offset <= transfer_reg_cycles + 2; offset = offset + 1) begin
        earlier = 32'h0003_0000 + offset;
        flight = 32'h0004_0000 + offset;
        reg_write_checked(ADDRESS_THRESHOLD, earlier);
        @(negedge clk_reg);
        resets = reg_reset_count;
        fork
          begin
            reg_access(write_kind == 1, ADDRESS_THRESHOLD, flight, 1'b0, read_data, done);
            if (done && write_kind == 0 && read_data !== earlier)
              fail($sformatf("register reset at offset %0d: THRESHOLD read %h, expected %h", offset, read_data, earlier));
            while (reg_reset_count == resets)
              @(negedge clk_reg);
            reg_access(1'b0, ADDRESS_ID, 32'd0, 1'b0, read_data, done);
            if (!done || read_data !== ID_VALUE)
              fail($sformatf("register reset at offset %0d: first access after it read ID %h", offset, read_data));
          end
          begin
            @(posedge clk_reg);
            while (reg_req !== 1'b1)
              @(posedge clk_reg);
            repeat (offset) @(posedge clk_reg);
            #(REG_RESET_DELAY);
            pulse_reg_reset(REG_RESET_MINIMUM);
          end
        join
        @(negedge clk_reg);
        reg_access(1'b0, ADDRESS_THRESHOLD, 32'd0, 1'b0, read_data, done);
        if (read_data !== earlier && !(write_kind == 1 && read_data === flight))
          fail($sformatf("register reset at offset %0d: THRESHOLD read %h, expected %h or the interrupted write's %h", offset, read_data, earlier, flight));
        reg_write_checked(ADDRESS_THRESHOLD, 32'h0000_0777);
        reg_read_checked(ADDRESS_THRESHOLD, 32'h0000_0777, 32'hffffffff, $sformatf("register reset at offset %0d", offset));
      end
    end
    reg_write_checked(ADDRESS_THRESHOLD, 32'd0);
  endtask

  // entry reads against the compaction
  // Each symbol's first beat starts the compaction of the user table, and an ENTRY read that meets it borrows the
  // table's read port. The reads go out at three offsets to the first beat, and the unbound entry must read back
  // unchanged.
  task automatic compaction_reads();
    integer offset;
    reg [47:0] descriptor;
    reg [31:0] read_data;
    reg done;
    descriptor = dmrs_descriptor(spare_key(), 1);
    @(negedge clk_core);
    send_descriptor(descriptor, 0, done);
    for (offset = 0; offset < 3; offset = offset + 1) begin
      drain(16);
      @(negedge clk_reg);
      fork
        begin
          reg_access(1'b0, ADDRESS_ENTRY, 32'd0, 1'b0, read_data, done);
          if (!done || read_data !== {1'b1, 2'b00, descriptor[28:0]})
            fail($sformatf("ENTRY 0 read %h during the compaction, expected %h", read_data, {1'b1, 2'b00, descriptor[28:0]}));
        end
        begin
          @(negedge clk_core);
          while (reg_req !== 1'b1)
            @(negedge clk_core);
          repeat (4 * offset)
            @(negedge clk_core);
          send_symbol(offset % case_symbols, case_code[offset % case_symbols], 0, done);
        end
      join
    end
    drain(64);
    reg_read_checked(ADDRESS_TABLE, 32'h0000_0001, 32'hffffffff, "after the compaction reads");
  endtask

  // main
  initial begin : main
    integer i;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    in_valid = 1'b0;
    in_data = 128'd0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_symbol = 6'd0;
    out_ready = 1'b0;
    desc_valid = 1'b0;
    desc_data = 48'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    core_period = period_from_plusargs();
    test_name = "";
    case_dir = "";
    reset_mode = "none";
    stall = 0;
    seed = 1;
    max_cycles = 4000000;
    idle_limit = 200000;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      if (test_name == "")
        test_name = case_dir;
    end else begin
      case_dir = case_folder(test_name);
    end
    if ($value$plusargs("reset=%s", reset_mode)) begin
    end
    if ($value$plusargs("stall=%d", stall)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
    end
    verbose = $test$plusargs("verbose");
    pause_enabled = stall > 0 && reset_mode == "none";

    queue_tail = 0;
    queue_head = 0;
    abandoned_symbols = 0;
    core_edge = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_blocked = 1'b0;
    core_acted = 1'b0;
    core_reset_count = 0;
    reg_edge = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_blocked = 1'b0;
    reg_acted = 1'b0;
    reg_reset_count = 0;
    ingest_beat = 0;
    ingest_active = 1'b0;
    egress_beat = 0;
    hold_pending = 1'b0;
    held_data = 128'd0;
    held_flags = 8'd0;
    ingest_random = 32'h9e3779b9 ^ seed;
    egress_random = 32'h85ebca6b ^ (seed * 7);
    desc_random = 32'hc2b2ae35 ^ (seed * 13);
    if (ingest_random == 0) ingest_random = 1;
    if (egress_random == 0) egress_random = 1;
    if (desc_random == 0) desc_random = 1;
    sampled_req = 1'b0;
    ack_previous = 1'b0;
    error_count = 0;
    finished = 1'b0;
    progress_count = 0;
    progress_seen = 0;
    idle_cycles = 0;
    mark_count = 0;
    for (i = 0; i < QUEUE; i = i + 1) begin
      queue_case[i] = 0;
      queue_code[i] = 6'd0;
      ingest_last_edge[i] = 0;
      egress_last_edge[i] = 0;
    end

    if (test_name == "") begin
      fail("no +test=<case> or +case_dir=<folder> given");
      finish_bench();
    end
    load_case();
    $display("run: test %s from %s reset %s stall %0d seed %0d clk_core %0.6f ns ID %h", test_name, case_dir, reset_mode,
             stall, seed, core_period, ID_VALUE);

    if (reset_mode == "none") begin
      initial_reset(48, 16);
      run_ops();
    end else begin
      if (case_has_descriptors || case_symbols == 0) begin
        fail("reset runs need a case with symbols and no descriptors");
        finish_bench();
      end
      if (reset_mode == "core") begin
        initial_reset(48, 16);
        reset_episode(1'b1, 1'b0, 48, 12, 0, 2);
        profile_wait_reset();
      end else if (reset_mode == "reg") begin
        initial_reset(48, 16);
        reset_episode(1'b0, 1'b1, 12, 12, 0, 0);
      end else if (reset_mode == "min") begin
        initial_reset(CORE_RESET_MINIMUM, REG_RESET_MINIMUM);
        check_reset_values("after the first reset");
        reset_episode(1'b1, 1'b0, CORE_RESET_MINIMUM, REG_RESET_MINIMUM, 0, 0);
        reset_episode(1'b0, 1'b1, CORE_RESET_MINIMUM, REG_RESET_MINIMUM, 1, 0);
        reset_episode(1'b1, 1'b1, CORE_RESET_MINIMUM, REG_RESET_MINIMUM, 2, 1);
      end else if (reset_mode == "transfer") begin
        initial_reset(48, 16);
        transfer_sweep();
        compaction_reads();
      end else begin
        fail({"unknown +reset=", reset_mode});
      end
    end
    finish_bench();
  end

endmodule
