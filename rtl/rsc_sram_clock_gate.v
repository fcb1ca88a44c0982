module rsc_sram_clock_gate (
    input clock,
    input enable,
    input test_enable,
    output gated_clock
);

// The gate drives an SRAM's 25 fF clock pin, where an x2 gate's slew is more than twice the 60 ps limit at SS.
ICGx8DC_ASAP7_75t_R u_cell (
    .CLK(clock),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clock)
);

endmodule
