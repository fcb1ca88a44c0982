// One fakeram7_256x256 with its own clock gate.  The macro is clocked only on cycles that read or write it, since its
// view charges every clock edge whether ce_in is high or not.  The gate's enable is ce_in itself, so every access
// gets its edge, and the test enable holds the gate open in test mode.
module rsc_sram_256x256 (
    input clock,
    input test_enable,
    input enable,
    input write,
    input [7:0] address,
    input [255:0] write_data,
    output [255:0] read_data
);

wire macro_clock;

rsc_sram_clock_gate u_gate (
    .clock(clock),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clock(macro_clock)
);

fakeram7_256x256 u_macro (
    .clk(macro_clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
);

endmodule
