module rsc_reset_sync (
    input clock,
    input reset_n,
    output port_reset,
    output logic_reset
);

reg capture;
reg synchronized;
reg port_stage;
reg logic_stage;

// synchronizer
always @(posedge clock) begin
    capture <= ~reset_n;
    synchronized <= capture;
end

// The port stage rises first and falls last, so the port reset always covers the logic reset.
always @(posedge clock) begin
    port_stage <= synchronized | logic_stage;
    logic_stage <= synchronized & port_stage;
end

assign port_reset = port_stage;
assign logic_reset = logic_stage;

endmodule
