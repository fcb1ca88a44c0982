module rsc_tap_lane #(
    parameter LANES = 4,
    parameter LANE = 0
) (
    input clock,
    input logic_reset,
    input test_enable,
    input recon,
    input pipe_enable,
    input [23:0] select_phase,
    input [23:0] select_ramp,
    input [2:0] select_tap,
    input select_active,
    input select_exists,
    input [31:0] sample,
    input ring_clear,
    input ring_read,
    input ring_accumulate,
    input sum_step,
    input sum_first,
    input window_write,
    input [2:0] window_write_lane,
    input [31:0] window_write_data,
    output [79:0] ring_head,
    output [71:0] lane_sum
);

localparam integer SLOTS = (64 - LANE + LANES - 1) / LANES;
localparam integer RING_BITS = 80 * SLOTS;
localparam integer LANE_NUMBER = LANE;
localparam [2:0] LANE_INDEX = LANE_NUMBER[2:0];
localparam [35:0] SUM_SEED = (LANE == 0) ? 36'd16384 : 36'd0;

// clock gates
wire window_here = window_write & (window_write_lane == LANE_INDEX);
wire read_exists;
wire accumulate_exists;
wire ring_advance = ring_clear | window_here | (ring_read & read_exists) | (ring_accumulate & accumulate_exists);
wire pipe_clock;
wire ring_clock;
wire sum_clock;

rsc_clock_gate u_pipe_gate (
    .clock(clock),
    .enable(pipe_enable | logic_reset),
    .test_enable(test_enable),
    .gated_clock(pipe_clock)
);

rsc_clock_gate u_ring_gate (
    .clock(clock),
    .enable(ring_advance | logic_reset),
    .test_enable(test_enable),
    .gated_clock(ring_clock)
);

rsc_clock_gate u_sum_gate (
    .clock(clock),
    .enable(sum_step | logic_reset),
    .test_enable(test_enable),
    .gated_clock(sum_clock)
);

// tap phase
wire [23:0] ramp_once = select_tap[0] ? select_ramp : 24'd0;
wire [23:0] ramp_twice = select_tap[1] ? {select_ramp[22:0], 1'b0} : 24'd0;
wire [23:0] ramp_four = select_tap[2] ? {select_ramp[21:0], 2'b00} : 24'd0;
/* verilator lint_off UNUSEDSIGNAL */
wire [23:0] rounded_phase = select_phase + 24'd8192 - ramp_once - ramp_twice - ramp_four;
/* verilator lint_on UNUSEDSIGNAL */

reg [9:0] table_index;
reg index_active;
reg index_exists;

always @(posedge pipe_clock) begin
    table_index <= rounded_phase[23:14];
    index_active <= select_active;
    index_exists <= select_exists;
end

// twiddle
wire [14:0] table_cosine;
wire [14:0] table_sine;

rsc_twiddle_rom u_twiddle_rom (
    .offset(table_index[7:0]),
    .cosine(table_cosine),
    .sine(table_sine)
);

wire [1:0] quadrant = table_index[9:8];

reg [14:0] magnitude_i;
reg [14:0] magnitude_q;
reg negative_i;
reg negative_q;
reg twiddle_exists;

always @(posedge pipe_clock) begin
    magnitude_i <= quadrant[0] ? table_sine : table_cosine;
    magnitude_q <= quadrant[0] ? table_cosine : table_sine;
    negative_i <= quadrant[1] ^ quadrant[0];
    negative_q <= quadrant[1];
    twiddle_exists <= index_exists;
end

// multiplier operand, the sample or the tap h
// An inactive slot multiplies zero, so the negated terms below also sum to zero.
wire [31:0] operand_source = recon ? {ring_head[55:40], ring_head[15:0]} : sample;

reg [31:0] operand;

always @(posedge pipe_clock) begin
    operand <= index_active ? operand_source : 32'd0;
end

assign read_exists = index_exists;

// multiplier, partial products
wire signed [15:0] operand_i = operand[15:0];
wire signed [15:0] operand_q = operand[31:16];
wire signed [8:0] low_i = {1'b0, magnitude_i[7:0]};
wire signed [7:0] high_i = {1'b0, magnitude_i[14:8]};
wire signed [8:0] low_q = {1'b0, magnitude_q[7:0]};
wire signed [7:0] high_q = {1'b0, magnitude_q[14:8]};
wire signed [23:0] ii_low = operand_i * low_i;
wire signed [22:0] ii_high = operand_i * high_i;
wire signed [23:0] qq_low = operand_q * low_q;
wire signed [22:0] qq_high = operand_q * high_q;
wire signed [23:0] qi_low = operand_q * low_i;
wire signed [22:0] qi_high = operand_q * high_i;
wire signed [23:0] iq_low = operand_i * low_q;
wire signed [22:0] iq_high = operand_i * high_q;

reg [23:0] ii_low_r;
reg [22:0] ii_high_r;
reg [23:0] qq_low_r;
reg [22:0] qq_high_r;
reg [23:0] qi_low_r;
reg [22:0] qi_high_r;
reg [23:0] iq_low_r;
reg [22:0] iq_high_r;
reg negate_ii;
reg negate_qq;
reg negate_qi;
reg negate_iq;
reg product_exists;

always @(posedge pipe_clock) begin
    ii_low_r <= ii_low;
    ii_high_r <= ii_high;
    qq_low_r <= qq_low;
    qq_high_r <= qq_high;
    qi_low_r <= qi_low;
    qi_high_r <= qi_high;
    iq_low_r <= iq_low;
    iq_high_r <= iq_high;
    negate_ii <= negative_i;
    negate_qq <= negative_q ^ recon;
    negate_qi <= negative_i;
    negate_iq <= ~(negative_q ^ recon);
    product_exists <= twiddle_exists;
end

// multiplier, signed sums
// Each negated term is its complement plus one, and the ones of a pair of terms add up to 2.
wire [32:0] ii_high_term = {{2{ii_high_r[22]}}, ii_high_r, 8'd0} ^ {33{negate_ii}};
wire [32:0] ii_low_term = {{9{ii_low_r[23]}}, ii_low_r} ^ {33{negate_ii}};
wire [32:0] qq_high_term = {{2{qq_high_r[22]}}, qq_high_r, 8'd0} ^ {33{negate_qq}};
wire [32:0] qq_low_term = {{9{qq_low_r[23]}}, qq_low_r} ^ {33{negate_qq}};
wire [32:0] qi_high_term = {{2{qi_high_r[22]}}, qi_high_r, 8'd0} ^ {33{negate_qi}};
wire [32:0] qi_low_term = {{9{qi_low_r[23]}}, qi_low_r} ^ {33{negate_qi}};
wire [32:0] iq_high_term = {{2{iq_high_r[22]}}, iq_high_r, 8'd0} ^ {33{negate_iq}};
wire [32:0] iq_low_term = {{9{iq_low_r[23]}}, iq_low_r} ^ {33{negate_iq}};
wire [32:0] correction_i = {30'd0, negate_ii & negate_qq, negate_ii ^ negate_qq, 1'b0};
wire [32:0] correction_q = {30'd0, negate_qi & negate_iq, negate_qi ^ negate_iq, 1'b0};
wire [32:0] sum_i = ii_high_term + ii_low_term + qq_high_term + qq_low_term + correction_i;
wire [32:0] sum_q = qi_high_term + qi_low_term + iq_high_term + iq_low_term + correction_q;

reg [32:0] product_i;
reg [32:0] product_q;
reg accumulate_exists_r;

always @(posedge pipe_clock) begin
    product_i <= sum_i;
    product_q <= sum_q;
    accumulate_exists_r <= product_exists;
end

assign accumulate_exists = accumulate_exists_r;

// accumulator ring
reg [RING_BITS-1:0] ring;
reg [79:0] ring_tail;

assign ring_head = ring[79:0];

wire [39:0] head_i = ring[39:0];
wire [39:0] head_q = ring[79:40];
wire [39:0] accumulated_i = head_i + {{11{product_i[32]}}, product_i[32:4]};
wire [39:0] accumulated_q = head_q + {{11{product_q[32]}}, product_q[32:4]};
wire [39:0] written_i = {{24{window_write_data[15]}}, window_write_data[15:0]};
wire [39:0] written_q = {{24{window_write_data[31]}}, window_write_data[31:16]};

always @(*) begin
    if (ring_clear)
        ring_tail = 80'd0;
    else if (window_here)
        ring_tail = {written_q, written_i};
    else if (recon)
        ring_tail = ring[79:0];
    else
        ring_tail = {accumulated_q, accumulated_i};
end

always @(posedge ring_clock) begin
    ring <= {ring_tail, ring[RING_BITS-1:80]};
end

// lane sum, the one-cycle loop
reg [35:0] lane_sum_i;
reg [35:0] lane_sum_q;

wire [35:0] sum_base_i = sum_first ? SUM_SEED : lane_sum_i;
wire [35:0] sum_base_q = sum_first ? SUM_SEED : lane_sum_q;

always @(posedge sum_clock) begin
    lane_sum_i <= sum_base_i + {{3{product_i[32]}}, product_i};
    lane_sum_q <= sum_base_q + {{3{product_q[32]}}, product_q};
end

assign lane_sum = {lane_sum_q, lane_sum_i};

endmodule
