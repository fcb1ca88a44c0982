`timescale 1ns / 1ps

// SRAM wrapper with its clock gate, against a memory of its own
// Random accesses with idle runs, a first access straight after the start, enables that change while the clock is
// high, and runs in test mode.  The macro must see exactly one rising edge in each cycle that accesses it (every
// cycle in test mode) and none in any other, no edge may start or end away from the clock's own edges, and the word
// read must be the one last written.
module sram_gate_tb;

localparam real PERIOD = 0.9042;
localparam integer CYCLES = 20000;

reg clock = 1'b0;
reg test_enable = 1'b0;
reg enable = 1'b0;
reg write = 1'b0;
reg [7:0] address = 8'd0;
reg [255:0] write_data = 256'd0;
wire [255:0] read_data;

rsc_sram_256x256 dut (
    .clock(clock),
    .test_enable(test_enable),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
);

always #(PERIOD / 2) clock = ~clock;

reg [255:0] memory [0:255];
integer errors = 0;
integer edges = 0;
integer accesses = 0;
integer reads_checked = 0;
integer writes = 0;
integer test_cycles = 0;
integer cycle;
integer i;

// macro clock edges
// Both edges of the macro's clock must fall on edges of the wrapper's clock.
always @(posedge dut.u_macro.clk) begin
    edges = edges + 1;
    if (clock !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL %0t: macro clock rose while the clock was %b", $time, clock);
    end
end

always @(negedge dut.u_macro.clk) begin
    if (clock !== 1'b0) begin
        errors = errors + 1;
        $display("FAIL %0t: macro clock fell while the clock was %b", $time, clock);
    end
end

task automatic error(input string text);
    errors = errors + 1;
    $display("FAIL cycle %0d: %s", cycle, text);
endtask

// one cycle
// Each cycle starts just after a rising edge.  The inputs change a random time later, in the high phase now and then,
// and the edge count and the read data are checked just after the next rising edge.
integer edges_seen = 0;

task automatic step(input reg next_enable, input reg next_write, input reg [7:0] next_address, input reg next_test);
    reg [255:0] expected;
    reg read;
    real delay;
    begin
        delay = ($urandom % 2) ? 0.05 + ($urandom % 300) / 1000.0 : 0.48 + ($urandom % 300) / 1000.0;
        #(delay);
        enable = next_enable;
        write = next_write;
        address = next_address;
        write_data = {8{$urandom}};
        test_enable = next_test;
        read = next_enable & ~next_write;
        expected = memory[next_address];
        if (next_enable & next_write) begin
            memory[next_address] = write_data;
            writes = writes + 1;
        end
        @(posedge clock);
        #0.001;
        if (next_enable | next_test) begin
            if (edges != edges_seen + 1)
                error($sformatf("%0d macro edges at an access or in test mode", edges - edges_seen));
        end else if (edges != edges_seen)
            error($sformatf("%0d macro edges in a cycle without an access", edges - edges_seen));
        edges_seen = edges;
        if (read) begin
            if (read_data !== expected)
                error($sformatf("read data %h, expected %h", read_data, expected));
            reads_checked = reads_checked + 1;
        end
        if (next_enable)
            accesses = accesses + 1;
        if (next_test)
            test_cycles = test_cycles + 1;
        cycle = cycle + 1;
    end
endtask

initial begin
    cycle = 0;

    // a write at the first edge, then its read
    for (i = 0; i < 256; i = i + 1)
        memory[i] = 256'bx;
    repeat (3) @(posedge clock);
    #0.001;
    edges_seen = edges;
    step(1'b1, 1'b1, 8'd17, 1'b0);
    step(1'b1, 1'b0, 8'd17, 1'b0);
    step(1'b0, 1'b0, 8'd0, 1'b0);

    // every word written once
    for (i = 0; i < 256; i = i + 1)
        step(1'b1, 1'b1, i[7:0], 1'b0);

    // random accesses with idle runs
    while (cycle < CYCLES) begin
        case ($urandom % 8)
            0: repeat ($urandom % 40) step(1'b0, $urandom, $urandom, 1'b0);
            1: repeat (1 + $urandom % 12) step(1'b1, 1'b0, $urandom, 1'b0);
            2: step(1'b1, 1'b1, $urandom, 1'b0);
            3: repeat (1 + $urandom % 20) step($urandom, $urandom, $urandom, 1'b1);
            default: step($urandom % 4 == 0, $urandom, $urandom, 1'b0);
        endcase
    end
    step(1'b0, 1'b0, 8'd0, 1'b0);
    step(1'b0, 1'b0, 8'd0, 1'b0);

    $display("sram gate: %0d cycles, %0d accesses, %0d writes, %0d reads checked, %0d in test mode, %0d macro edges",
             cycle, accesses, writes, reads_checked, test_cycles, edges);
    if (errors != 0 || reads_checked < 1000 || test_cycles < 500 || edges >= cycle)
        $error("SRAM GATE FAIL: %0d errors", errors);
    else
        $display("SRAM GATE PASS");
    $finish;
end

endmodule
