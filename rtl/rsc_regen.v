module rsc_regen (
    input clock,
    input logic_reset,
    input test_enable,
    input [8:0] cell_id,
    input [4:0] delta_ss,
    input group_hop_en,
    input seq_hop_en,
    input setup_start,
    input [5:0] setup_symbol,
    input [7:0] setup_valid,
    input [8*29-1:0] setup_desc,
    output setup_busy,
    input params_swap,
    output [7:0] slot_active,
    output [8*4-1:0] slot_taps,
    output [8*21-1:0] slot_scale,
    output reg overlap,
    input pass_start,
    output reg seq_valid,
    input seq_ready,
    output reg [7:0] seq_occupied,
    output [8*24-1:0] seq_phase,
    output [8*24-1:0] seq_ramp,
    output reg seq_last
);

// slot setup into the setup bank
wire [7:0] record_write;
wire record_active;
wire record_kind;
wire [10:0] record_k0;
wire [10:0] record_k_end;
wire record_table;
wire [47:0] record_sequence;
wire [3:0] record_cs;
wire [21:0] record_ramp_step;
wire [3:0] record_taps;
wire [20:0] record_scale;
wire [7:0] bank_active;
wire [8*11-1:0] bank_k0;
wire [8*11-1:0] bank_k_end;
wire setup_overlap;

rsc_regen_setup u_setup (
    .clock(clock),
    .logic_reset(logic_reset),
    .test_enable(test_enable),
    .cell_id(cell_id),
    .delta_ss(delta_ss),
    .group_hop_en(group_hop_en),
    .seq_hop_en(seq_hop_en),
    .setup_start(setup_start),
    .setup_symbol(setup_symbol),
    .setup_valid(setup_valid),
    .setup_desc(setup_desc),
    .setup_busy(setup_busy),
    .record_write(record_write),
    .record_active(record_active),
    .record_kind(record_kind),
    .record_k0(record_k0),
    .record_k_end(record_k_end),
    .record_table(record_table),
    .record_sequence(record_sequence),
    .record_cs(record_cs),
    .record_ramp_step(record_ramp_step),
    .record_taps(record_taps),
    .record_scale(record_scale),
    .bank_active(bank_active),
    .bank_k0(bank_k0),
    .bank_k_end(bank_k_end),
    .overlap(setup_overlap)
);

always @(posedge clock) begin
    if (logic_reset) begin
        overlap <= 1'b0;
    end else if (params_swap) begin
        overlap <= setup_overlap;
    end
end

// bundle stream
reg [1:0] fill;
reg resume;
reg [10:0] bundle_index;
reg [10:0] probe_index;
reg [7:0] occupied_next;
wire [7:0] probe_occupied;
wire handshake = seq_valid & seq_ready;
wire advance_probe = handshake | (fill != 2'd0);
wire occupied_any = seq_occupied != 8'd0;

// probe_index runs two subcarriers ahead of bundle_index once the fill is done
always @(posedge clock) begin
    if (logic_reset) begin
        fill <= 2'd0;
    end else if (pass_start) begin
        fill <= 2'd2;
    end else if (fill != 2'd0) begin
        fill <= fill - 2'd1;
    end
end

always @(posedge clock) begin
    if (logic_reset | pass_start) begin
        probe_index <= 11'd0;
    end else if (advance_probe) begin
        probe_index <= probe_index + 11'd1;
    end
end

always @(posedge clock) begin
    if (logic_reset) begin
        seq_occupied <= 8'd0;
        occupied_next <= 8'd0;
    end else if (advance_probe) begin
        seq_occupied <= occupied_next;
        occupied_next <= probe_occupied;
    end
end

// an occupied bundle costs one cycle more, while its slots compute the new phase
always @(posedge clock) begin
    if (logic_reset | pass_start) begin
        seq_valid <= 1'b0;
        resume <= 1'b0;
    end else if (handshake) begin
        seq_valid <= ~seq_last & ~occupied_any;
        resume <= ~seq_last & occupied_any;
    end else begin
        seq_valid <= seq_valid | resume | (fill == 2'd1);
        resume <= 1'b0;
    end
end

always @(posedge clock) begin
    if (logic_reset | pass_start) begin
        bundle_index <= 11'd0;
        seq_last <= 1'b0;
    end else if (handshake) begin
        bundle_index <= bundle_index + 11'd1;
        seq_last <= bundle_index == 11'd1198;
    end
end

// slots
genvar slot;
generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : gen_slot
        rsc_regen_slot u_slot (
            .clock(clock),
            .logic_reset(logic_reset),
            .test_enable(test_enable),
            .record_write(record_write[slot]),
            .record_active(record_active),
            .record_kind(record_kind),
            .record_k0(record_k0),
            .record_k_end(record_k_end),
            .record_table(record_table),
            .record_sequence(record_sequence),
            .record_cs(record_cs),
            .record_ramp_step(record_ramp_step),
            .record_taps(record_taps),
            .record_scale(record_scale),
            .params_swap(params_swap),
            .pass_start(pass_start),
            .advance(handshake & seq_occupied[slot]),
            .probe_index(probe_index),
            .setup_active(bank_active[slot]),
            .setup_k0(bank_k0[11*slot +: 11]),
            .setup_k_end(bank_k_end[11*slot +: 11]),
            .slot_active(slot_active[slot]),
            .slot_taps(slot_taps[4*slot +: 4]),
            .slot_scale(slot_scale[21*slot +: 21]),
            .probe_occupied(probe_occupied[slot]),
            .phase(seq_phase[24*slot +: 24]),
            .ramp(seq_ramp[24*slot +: 24])
        );
    end
endgenerate

endmodule
