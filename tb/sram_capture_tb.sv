`timescale 1ns/1ps

// SRAM read captures under the gated macro clocks
// The bench's own checks no longer see a read taken a cycle late, since a gated macro keeps its read data until its
// next access.  This bench runs the top-level bench and checks each capture of macro read data itself: the macro
// must have been clocked at the edge just before, with ce_in high and we_in low.
module sram_capture_monitor (
    input core_clock,
    input macro_clock,
    input enable,
    input write,
    input capture
);

integer edges = 0;
integer seen = 0;
integer captures = 0;
integer errors = 0;
reg read_next = 1'b0;
reg read_done = 1'b0;

always @(posedge macro_clock) begin
    edges = edges + 1;
end

always @(negedge core_clock) begin
    read_done = read_next && edges == seen + 1;
    seen = edges;
    read_next = enable === 1'b1 && write === 1'b0;
    if (capture === 1'b1) begin
        captures = captures + 1;
        if (!read_done) begin
            errors = errors + 1;
            if (errors <= 5)
                $display("SRAM CAPTURE FAIL: %m takes read data at %0.3f ns without a read at the edge before",
                         $realtime);
            if (errors == 1)
                $error("read data taken without a read");
        end
    end
end

endmodule

module sram_capture_tb;

dibba_rsc_tb bench ();

sram_capture_monitor bank0_ram0 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank0_ram0.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank0_ram0.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank0_ram0.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[0].selected[0])
);

sram_capture_monitor bank0_ram1 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank0_ram1.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank0_ram1.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank0_ram1.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[0].selected[1])
);

sram_capture_monitor bank0_ram2 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank0_ram2.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank0_ram2.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank0_ram2.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[0].selected[2])
);

sram_capture_monitor bank0_ram3 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank0_ram3.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank0_ram3.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank0_ram3.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[1].selected[0])
);

sram_capture_monitor bank0_ram4 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank0_ram4.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank0_ram4.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank0_ram4.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[1].selected[1])
);

sram_capture_monitor bank1_ram0 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank1_ram0.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank1_ram0.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank1_ram0.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[2].selected[0])
);

sram_capture_monitor bank1_ram1 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank1_ram1.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank1_ram1.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank1_ram1.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[2].selected[1])
);

sram_capture_monitor bank1_ram2 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank1_ram2.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank1_ram2.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank1_ram2.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[2].selected[2])
);

sram_capture_monitor bank1_ram3 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank1_ram3.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank1_ram3.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank1_ram3.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[3].selected[0])
);

sram_capture_monitor bank1_ram4 (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_symbol_buffer.u_bank1_ram4.u_macro.clk),
    .enable(bench.dut.u_symbol_buffer.u_bank1_ram4.u_macro.ce_in),
    .write(bench.dut.u_symbol_buffer.u_bank1_ram4.u_macro.we_in),
    .capture(bench.dut.u_symbol_buffer.gen_column[3].selected[1])
);

sram_capture_monitor profile_ram (
    .core_clock(bench.clk_core),
    .macro_clock(bench.dut.u_window.u_profile_ram.u_macro.clk),
    .enable(bench.dut.u_window.u_profile_ram.u_macro.ce_in),
    .write(bench.dut.u_window.u_profile_ram.u_macro.we_in),
    .capture(bench.dut.u_window.read_state == bench.dut.u_window.READ_DATA)
);

// verdict
final begin
    $display("sram capture: captures %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, profile %0d",
             bank0_ram0.captures, bank0_ram1.captures, bank0_ram2.captures, bank0_ram3.captures, bank0_ram4.captures,
             bank1_ram0.captures, bank1_ram1.captures, bank1_ram2.captures, bank1_ram3.captures, bank1_ram4.captures,
             profile_ram.captures);
    if (bank0_ram0.errors + bank0_ram1.errors + bank0_ram2.errors + bank0_ram3.errors + bank0_ram4.errors
        + bank1_ram0.errors + bank1_ram1.errors + bank1_ram2.errors + bank1_ram3.errors + bank1_ram4.errors
        + profile_ram.errors != 0)
        $display("SRAM CAPTURE FAIL: read data taken without a read");
    else if (bank0_ram0.captures + bank1_ram0.captures == 0)
        $display("SRAM CAPTURE FAIL: no capture seen");
    else
        $display("SRAM CAPTURE PASS");
end

endmodule
