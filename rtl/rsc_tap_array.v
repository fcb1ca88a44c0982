module rsc_tap_array #(
    parameter LANES = 4
) (
    input clock,
    input logic_reset,
    input test_enable,
    input pass_start,
    input pass_recon,
    output reg pass_done,
    input seq_valid,
    output seq_ready,
    input [7:0] seq_occupied,
    input [191:0] seq_phase,
    input [191:0] seq_ramp,
    input seq_last,
    input re_valid,
    output re_ready,
    input [31:0] re_data,
    input [31:0] slot_taps,
    output reg clean_valid,
    output reg [31:0] clean_data,
    input [2:0] clean_credit,
    input [2:0] window_read_lane,
    output [79:0] window_read_data,
    input window_write,
    input [2:0] window_write_lane,
    input [31:0] window_write_data
);

localparam integer STEPS = (64 + LANES - 1) / LANES;
localparam integer FINAL_STEP = STEPS - 1;
localparam [3:0] LAST_STEP = FINAL_STEP[3:0];
localparam HALF = (LANES + 1) / 2;
localparam integer LANE_COUNT = LANES;
localparam [7:0] SLOT_STRIDE = LANE_COUNT[7:0];
localparam integer GROUPS = (8 % LANES == 0) ? 1 : 2;

// pass control
reg recon;
reg accepting;
reg clearing;
reg [3:0] clear_count;
reg [4:0] credits;
reg credit_ok;
reg issue_free;
reg current_valid;
reg current_any;
reg current_last;
reg [3:0] step;

// Ready is the AND of flops and the partner's valid, so the neighbours see it early.
wire accept_ready = accepting & issue_free & credit_ok;
wire accept = accept_ready & seq_valid & re_valid;
wire issue_slot = current_valid & current_any;
wire issue_end = current_valid & (~current_any | (step == LAST_STEP));

assign seq_ready = accept_ready & re_valid;
assign re_ready = accept_ready & seq_valid;

always @(posedge clock) begin
    if (logic_reset) begin
        recon <= 1'b0;
        accepting <= 1'b0;
        clearing <= 1'b0;
        clear_count <= 4'd0;
    end else if (pass_start) begin
        recon <= pass_recon;
        accepting <= pass_recon;
        clearing <= ~pass_recon;
        clear_count <= LAST_STEP;
    end else begin
        if (clearing & (clear_count == 4'd0))
            accepting <= 1'b1;
        else if (accept & seq_last)
            accepting <= 1'b0;
        if (clear_count == 4'd0)
            clearing <= 1'b0;
        else
            clear_count <= clear_count - 4'd1;
    end
end

// credits of the egress queue
wire recon_next = pass_start ? pass_recon : recon;
wire [4:0] credits_next = credits - {4'd0, accept & recon} + {2'd0, clean_credit};

always @(posedge clock) begin
    if (logic_reset) begin
        credits <= 5'd16;
        credit_ok <= 1'b1;
    end else begin
        credits <= credits_next;
        credit_ok <= ~recon_next | (credits_next != 5'd0);
    end
end

// subcarrier in issue
always @(posedge clock) begin
    if (logic_reset) begin
        current_valid <= 1'b0;
        current_any <= 1'b0;
        current_last <= 1'b0;
        step <= 4'd0;
        issue_free <= 1'b1;
    end else if (accept) begin
        current_valid <= 1'b1;
        current_any <= |seq_occupied;
        current_last <= seq_last;
        step <= 4'd0;
        issue_free <= ~(|seq_occupied);
    end else if (issue_end) begin
        current_valid <= 1'b0;
        issue_free <= 1'b1;
    end else if (issue_slot) begin
        step <= step + 4'd1;
        issue_free <= step == LAST_STEP - 4'd1;
    end
end

wire bundle_clock;

rsc_clock_gate u_bundle_gate (
    .clock(clock),
    .enable(accept | logic_reset),
    .test_enable(test_enable),
    .gated_clock(bundle_clock)
);

reg [7:0] current_occupied;
reg [191:0] current_phase;
reg [191:0] current_ramp;
reg [31:0] current_sample;

always @(posedge bundle_clock) begin
    current_occupied <= seq_occupied;
    current_phase <= seq_phase;
    current_ramp <= seq_ramp;
    current_sample <= re_data;
end

// stage flags
reg [5:1] slot_valid;
reg [5:1] slot_first;
reg [8:1] token_valid;
reg [8:1] token_any;
reg [8:1] token_last;
reg [8:1] token_recon;

always @(posedge clock) begin
    if (logic_reset) begin
        slot_valid <= 5'd0;
        slot_first <= 5'd0;
        token_valid <= 8'd0;
        token_any <= 8'd0;
        token_last <= 8'd0;
        token_recon <= 8'd0;
    end else begin
        slot_valid <= {slot_valid[4:1], issue_slot};
        slot_first <= {slot_first[4:1], step == 4'd0};
        token_valid <= {token_valid[7:1], issue_end};
        token_any <= {token_any[7:1], current_any};
        token_last <= {token_last[7:1], current_last};
        token_recon <= {token_recon[7:1], recon};
    end
end

// sample line
wire line_enable = issue_slot | issue_end | slot_valid[1] | (|token_valid[7:1]);
wire line_clock;

rsc_clock_gate u_line_gate (
    .clock(clock),
    .enable(line_enable | logic_reset),
    .test_enable(test_enable),
    .gated_clock(line_clock)
);

reg [255:0] sample_line;

always @(posedge line_clock) begin
    sample_line <= {sample_line[223:0], current_sample};
end

wire [31:0] slot_sample = sample_line[63:32];
wire [31:0] token_sample = sample_line[255:224];

// slot selection
// Each lane gets only the phase and ramp of its own slot. The slots of one step belong to one user when LANES
// divides 8 and to two neighbouring users otherwise, so one or two selections are registered here for all lanes.
wire select_clock;

rsc_clock_gate u_select_gate (
    .clock(clock),
    .enable(issue_slot | logic_reset),
    .test_enable(test_enable),
    .gated_clock(select_clock)
);

wire [7:0] step_slot = SLOT_STRIDE * {4'd0, step};
wire [2:0] step_user = step_slot[5:3];

reg [24*GROUPS-1:0] select_phase;
reg [24*GROUPS-1:0] select_ramp;

genvar group;
generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
        localparam integer GROUP_NUMBER = group;
        localparam [3:0] USER_OFFSET = GROUP_NUMBER[3:0];

        wire [3:0] user = {1'b0, step_user} + USER_OFFSET;
        wire taken = ~user[3] & current_occupied[user[2:0]];

        // The regenerator leaves the phases of unoccupied users unset, so they are cleared here to keep them out of
        // the products.
        always @(posedge select_clock) begin
            select_phase[24 * group +: 24] <= taken ? current_phase[24 * user[2:0] +: 24] : 24'd0;
            select_ramp[24 * group +: 24] <= taken ? current_ramp[24 * user[2:0] +: 24] : 24'd0;
        end
    end
endgenerate

// lanes
wire pipe_enable = issue_slot | (|slot_valid[4:1]);
wire ring_read = recon & slot_valid[2];
wire ring_accumulate = ~recon & slot_valid[5];
wire sum_step = recon & slot_valid[5];
wire [80*LANES-1:0] ring_heads;
wire [72*LANES-1:0] lane_sums;

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
        localparam integer LANE_NUMBER = lane;
        localparam [7:0] LANE_SLOT = LANE_NUMBER[7:0];

        wire [7:0] slot = step_slot + LANE_SLOT;
        wire [2:0] user = slot[5:3];
        wire exists = slot < 8'd64;
        wire [3:0] user_taps = slot_taps[4 * user +: 4];

        reg [2:0] select_tap;
        reg select_active;
        reg select_exists;

        always @(posedge select_clock) begin
            select_tap <= slot[2:0];
            select_active <= exists & current_occupied[user] & ({1'b0, slot[2:0]} < user_taps);
            select_exists <= exists;
        end

        wire [23:0] lane_phase;
        wire [23:0] lane_ramp;

        if (GROUPS == 1) begin : gen_shared
            assign lane_phase = select_phase;
            assign lane_ramp = select_ramp;
        end else begin : gen_straddle
            reg select_later;

            always @(posedge select_clock) begin
                select_later <= slot[6:3] != {1'b0, step_user};
            end

            assign lane_phase = select_later ? select_phase[47:24] : select_phase[23:0];
            assign lane_ramp = select_later ? select_ramp[47:24] : select_ramp[23:0];
        end

        rsc_tap_lane #(
            .LANES(LANES),
            .LANE(lane)
        ) u_lane (
            .clock(clock),
            .logic_reset(logic_reset),
            .test_enable(test_enable),
            .recon(recon),
            .pipe_enable(pipe_enable),
            .select_phase(lane_phase),
            .select_ramp(lane_ramp),
            .select_tap(select_tap),
            .select_active(select_active),
            .select_exists(select_exists),
            .sample(slot_sample),
            .ring_clear(clearing),
            .ring_read(ring_read),
            .ring_accumulate(ring_accumulate),
            .sum_step(sum_step),
            .sum_first(slot_first[5]),
            .window_write(window_write),
            .window_write_lane(window_write_lane),
            .window_write_data(window_write_data),
            .ring_head(ring_heads[80*lane +: 80]),
            .lane_sum(lane_sums[72*lane +: 72])
        );
    end
endgenerate

// window access
wire [80*8-1:0] heads_padded = {{80*(8-LANES){1'b0}}, ring_heads};

assign window_read_data = heads_padded[80*window_read_lane +: 80];

// sum across lanes, first level
reg [37:0] group_low_i;
reg [37:0] group_low_q;
reg [37:0] group_high_i;
reg [37:0] group_high_q;
integer k;

always @(*) begin
    group_low_i = 38'd0;
    group_low_q = 38'd0;
    group_high_i = 38'd0;
    group_high_q = 38'd0;
    for (k = 0; k < LANES; k = k + 1) begin
        if (k < HALF) begin
            group_low_i = group_low_i + {{2{lane_sums[72*k+35]}}, lane_sums[72*k +: 36]};
            group_low_q = group_low_q + {{2{lane_sums[72*k+71]}}, lane_sums[72*k+36 +: 36]};
        end else begin
            group_high_i = group_high_i + {{2{lane_sums[72*k+35]}}, lane_sums[72*k +: 36]};
            group_high_q = group_high_q + {{2{lane_sums[72*k+71]}}, lane_sums[72*k+36 +: 36]};
        end
    end
end

wire group_clock;
wire total_clock;
wire output_clock;

rsc_clock_gate u_group_gate (
    .clock(clock),
    .enable((token_valid[6] & token_any[6]) | logic_reset),
    .test_enable(test_enable),
    .gated_clock(group_clock)
);

rsc_clock_gate u_total_gate (
    .clock(clock),
    .enable((token_valid[7] & token_any[7]) | logic_reset),
    .test_enable(test_enable),
    .gated_clock(total_clock)
);

rsc_clock_gate u_output_gate (
    .clock(clock),
    .enable((token_valid[8] & token_recon[8]) | logic_reset),
    .test_enable(test_enable),
    .gated_clock(output_clock)
);

reg [37:0] sum_low_i;
reg [37:0] sum_low_q;
reg [37:0] sum_high_i;
reg [37:0] sum_high_q;

always @(posedge group_clock) begin
    sum_low_i <= group_low_i;
    sum_low_q <= group_low_q;
    sum_high_i <= group_high_i;
    sum_high_q <= group_high_q;
end

// sum across lanes, second level
// Lane 0 seeds its sum with 2^14, so the rounded reconstruction is the total shifted right by 15.
/* verilator lint_off UNUSEDSIGNAL */
wire [37:0] total_i = sum_low_i + sum_high_i;
wire [37:0] total_q = sum_low_q + sum_high_q;
/* verilator lint_on UNUSEDSIGNAL */

reg [22:0] reconstruction_i;
reg [22:0] reconstruction_q;

always @(posedge total_clock) begin
    reconstruction_i <= total_i[37:15];
    reconstruction_q <= total_q[37:15];
end

// subtraction
wire [23:0] difference_i = {{8{token_sample[15]}}, token_sample[15:0]} - {reconstruction_i[22], reconstruction_i};
wire [23:0] difference_q = {{8{token_sample[31]}}, token_sample[31:16]} - {reconstruction_q[22], reconstruction_q};
wire fits_i = (difference_i[23:15] == 9'h000) | (difference_i[23:15] == 9'h1ff);
wire fits_q = (difference_q[23:15] == 9'h000) | (difference_q[23:15] == 9'h1ff);
wire [15:0] cleaned_i = fits_i ? difference_i[15:0] : (difference_i[23] ? 16'h8000 : 16'h7fff);
wire [15:0] cleaned_q = fits_q ? difference_q[15:0] : (difference_q[23] ? 16'h8000 : 16'h7fff);

always @(posedge output_clock) begin
    clean_data <= token_any[8] ? {cleaned_q, cleaned_i} : token_sample;
end

always @(posedge clock) begin
    if (logic_reset) begin
        clean_valid <= 1'b0;
        pass_done <= 1'b0;
    end else begin
        clean_valid <= token_valid[8] & token_recon[8];
        pass_done <= (token_valid[5] & token_last[5] & ~token_recon[5]) | (token_valid[8] & token_last[8] & token_recon[8]);
    end
end

endmodule
