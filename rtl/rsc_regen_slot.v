module rsc_regen_slot (
    input clock,
    input logic_reset,
    input test_enable,
    input record_write,
    input record_active,
    input record_kind,
    input [10:0] record_k0,
    input [10:0] record_k_end,
    input record_table,
    input [47:0] record_sequence,
    input [3:0] record_cs,
    input [21:0] record_ramp_step,
    input [3:0] record_taps,
    input [20:0] record_scale,
    input params_swap,
    input pass_start,
    input advance,
    input [10:0] probe_index,
    output reg setup_active,
    output reg [10:0] setup_k0,
    output reg [10:0] setup_k_end,
    output reg slot_active,
    output reg [3:0] slot_taps,
    output reg [20:0] slot_scale,
    output probe_occupied,
    output reg [23:0] phase,
    output reg [23:0] ramp
);

// setup bank
wire setup_enable = record_write | logic_reset;
wire setup_clock;

rsc_clock_gate u_setup_gate (
    .clock(clock),
    .enable(setup_enable),
    .test_enable(test_enable),
    .gated_clock(setup_clock)
);

reg setup_kind;
reg setup_table;
reg [47:0] setup_sequence;
reg [3:0] setup_cs;
reg [21:0] setup_ramp_step;
reg [3:0] setup_taps;
reg [20:0] setup_scale;

always @(posedge setup_clock) begin
    if (logic_reset) begin
        setup_active <= 1'b0;
        setup_taps <= 4'd0;
    end else begin
        setup_active <= record_active;
        setup_taps <= record_taps;
    end
end

always @(posedge setup_clock) begin
    setup_kind <= record_kind;
    setup_k0 <= record_k0;
    setup_k_end <= record_k_end;
    setup_table <= record_table;
    setup_sequence <= record_sequence;
    setup_cs <= record_cs;
    setup_ramp_step <= record_ramp_step;
    setup_scale <= record_scale;
end

// active bank
wire active_enable = params_swap | logic_reset;
wire active_clock;

rsc_clock_gate u_active_gate (
    .clock(clock),
    .enable(active_enable),
    .test_enable(test_enable),
    .gated_clock(active_clock)
);

reg active_kind;
reg [10:0] active_k0;
reg [10:0] active_k_end;
reg active_table;
reg [47:0] active_sequence;
reg [3:0] active_cs;
reg [21:0] active_ramp_step;

always @(posedge active_clock) begin
    if (logic_reset) begin
        slot_active <= 1'b0;
        slot_taps <= 4'd0;
    end else begin
        slot_active <= setup_active;
        slot_taps <= setup_taps;
    end
end

always @(posedge active_clock) begin
    active_kind <= setup_kind;
    active_k0 <= setup_k0;
    active_k_end <= setup_k_end;
    active_table <= setup_table;
    active_sequence <= setup_sequence;
    active_cs <= setup_cs;
    active_ramp_step <= setup_ramp_step;
    slot_scale <= setup_scale;
end

// occupancy of the probed subcarrier
assign probe_occupied = slot_active & (probe_index >= active_k0) & (probe_index < active_k_end) & (~active_kind | (probe_index[0] == active_k0[0]));

// recursions, advanced once for each occupied subcarrier
wire recursion_enable = pass_start | advance | logic_reset;
wire recursion_clock;

rsc_clock_gate u_recursion_gate (
    .clock(clock),
    .enable(recursion_enable),
    .test_enable(test_enable),
    .gated_clock(recursion_clock)
);

reg [31:0] zc_phase;
reg [31:0] zc_step;
reg [23:0] shift_phase;
reg [10:0] index;
wire [23:0] shift_step;
wire [31:0] d = active_sequence[31:0];
wire [10:0] n_zc = active_sequence[42:32];
wire [10:0] index_next = index + 11'd1;
wire restart = pass_start | (~active_table & (index_next == n_zc));

rsc_regen_shift_rom u_shift_rom (
    .kind(active_kind),
    .cs(active_cs),
    .step(shift_step)
);

always @(posedge recursion_clock) begin
    zc_phase <= restart ? 32'd0 : zc_phase - zc_step;
    zc_step <= restart ? d : zc_step + d;
    index <= restart ? 11'd0 : index_next;
    shift_phase <= pass_start ? 24'd0 : shift_phase + shift_step;
    ramp <= pass_start ? 24'd0 : ramp + {2'd0, active_ramp_step};
end

// phase of the new index, one cycle after each step
reg settle;
wire phase_enable = settle | logic_reset;
wire phase_clock;

rsc_clock_gate u_phase_gate (
    .clock(clock),
    .enable(phase_enable),
    .test_enable(test_enable),
    .gated_clock(phase_clock)
);

always @(posedge clock) begin
    if (logic_reset) begin
        settle <= 1'b0;
    end else begin
        settle <= pass_start | advance;
    end
end

wire [63:0] row = {16'd0, active_sequence};
wire [1:0] phi_code = row[{index[4:0], 1'b0} +: 2];
wire [23:0] base = active_table ? {phi_code, 1'b1, 21'd0} : zc_phase[31:8];

always @(posedge phase_clock) begin
    phase <= base + shift_phase;
end

endmodule
