module rsc_regen_setup (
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
    output [7:0] record_write,
    output record_active,
    output record_kind,
    output [10:0] record_k0,
    output [10:0] record_k_end,
    output record_table,
    output [47:0] record_sequence,
    output [3:0] record_cs,
    output [21:0] record_ramp_step,
    output [3:0] record_taps,
    output [20:0] record_scale,
    input [7:0] bank_active,
    input [8*11-1:0] bank_k0,
    input [8*11-1:0] bank_k_end,
    output overlap
);

localparam STATE_IDLE = 4'd0;
localparam STATE_CELL = 4'd1;
localparam STATE_PUSCH = 4'd2;
localparam STATE_GOLD = 4'd3;
localparam STATE_HOP = 4'd4;
localparam STATE_LOAD = 4'd5;
localparam STATE_SPAN = 4'd6;
localparam STATE_SPAN_MULTIPLY = 4'd7;
localparam STATE_GRID = 4'd8;
localparam STATE_ROOT_MULTIPLY = 4'd9;
localparam STATE_ROOT_DIVIDE = 4'd10;
localparam STATE_D_DIVIDE = 4'd11;
localparam STATE_G_DIVIDE = 4'd12;
localparam STATE_R_DIVIDE = 4'd13;
localparam STATE_WRITE = 4'd14;

reg [3:0] state;

// descriptor capture
wire capture_enable = setup_start | logic_reset;
wire capture_clock;

rsc_clock_gate u_capture_gate (
    .clock(clock),
    .enable(capture_enable),
    .test_enable(test_enable),
    .gated_clock(capture_clock)
);

reg [8:0] cell_held;
reg [4:0] delta_held;
reg group_hop;
reg sequence_hop;
reg kind;
reg [4:0] slot_number;
reg [7:0] valid_held;
reg [8*7-1:0] size_held;
reg [8*7-1:0] first_prb_held;
reg [7:0] comb_held;
reg [8*4-1:0] cs_held;
reg [8*4-1:0] span_held;

integer slot;

always @(posedge capture_clock) begin
    cell_held <= cell_id;
    delta_held <= delta_ss;
    group_hop <= group_hop_en;
    sequence_hop <= seq_hop_en;
    kind <= setup_symbol[5];
    slot_number <= setup_symbol[4:0];
    valid_held <= setup_valid;
    for (slot = 0; slot < 8; slot = slot + 1) begin
        size_held[7*slot +: 7] <= setup_desc[29*slot+6 +: 7];
        first_prb_held[7*slot +: 7] <= setup_desc[29*slot+13 +: 7];
        comb_held[slot] <= setup_desc[29*slot+20];
        cs_held[4*slot +: 4] <= setup_desc[29*slot+21 +: 4];
        span_held[4*slot +: 4] <= setup_desc[29*slot+25 +: 4];
    end
end

// engine runs only from setup_start to the last record
wire engine_enable = setup_start | setup_busy | logic_reset;
wire engine_clock;

rsc_clock_gate u_engine_gate (
    .clock(clock),
    .enable(engine_enable),
    .test_enable(test_enable),
    .gated_clock(engine_clock)
);

assign setup_busy = state != STATE_IDLE;

// shared divider
reg issued;
reg [11:0] divide_remainder_start;
reg [31:0] divide_dividend;
reg [11:0] divide_divisor;
reg [5:0] divide_iterations;
wire divide_busy;
wire [31:0] divide_quotient;
wire [4:0] divide_remainder;

wire divide_state = (state == STATE_CELL) | (state == STATE_PUSCH) | (state == STATE_HOP) | (state == STATE_ROOT_DIVIDE) | (state == STATE_D_DIVIDE) | (state == STATE_G_DIVIDE) | (state == STATE_R_DIVIDE);
wire divide_start = divide_state & ~issued & ~setup_start;
wire divide_done = divide_state & issued & ~divide_busy;

rsc_regen_divider u_divider (
    .clock(engine_clock),
    .logic_reset(logic_reset),
    .start(divide_start),
    .remainder_start(divide_remainder_start),
    .dividend(divide_dividend),
    .divisor(divide_divisor),
    .iterations(divide_iterations),
    .busy(divide_busy),
    .quotient(divide_quotient),
    .remainder(divide_remainder)
);

always @(posedge engine_clock) begin
    if (logic_reset | setup_start) begin
        issued <= 1'b0;
    end else if (divide_start) begin
        issued <= 1'b1;
    end else if (divide_done) begin
        issued <= 1'b0;
    end
end

// gold sequences x1 and x2, eight steps a cycle
reg [30:0] x1;
reg [30:0] x2;
reg [7:0] gold_count;
wire [30:0] x1_next = {x1[10:3] ^ x1[7:0], x1[30:8]};
wire [30:0] x2_next = {x2[10:3] ^ x2[9:2] ^ x2[8:1] ^ x2[7:0], x2[30:8]};
wire [7:0] gold_window = x1[7:0] ^ x2[7:0];

reg [4:0] cell_quotient;
reg [4:0] cell_remainder;
reg [4:0] pusch_remainder;
reg [4:0] group;
reg sequence_bit;

// start at n = 1600 + 8 j, so that the window holds c(8 ns) or c(ns)
wire [4:0] gold_offset = group_hop ? slot_number : {3'd0, slot_number[4:3]};
wire [9:0] gold_init = group_hop ? {5'd0, cell_quotient} : {cell_quotient, divide_remainder};
wire [9:0] pusch_sum = {1'b0, cell_held} + {5'd0, delta_held};
wire [4:0] group_hop_value = group_hop ? divide_remainder : 5'd0;
wire [4:0] shift_value = kind ? cell_remainder : pusch_remainder;
wire [5:0] group_sum = {1'b0, group_hop_value} + {1'b0, shift_value};

// working record of one slot
reg [2:0] slot_index;
reg working_active;
reg [10:0] working_m;
reg [10:0] working_k0;
reg [10:0] working_k_end;
reg [6:0] working_blocks;
reg [3:0] working_cs;
reg [3:0] working_span;
reg [10:0] working_n_zc;
reg [3:0] working_taps;
reg [7:0] working_s;
reg [10:0] working_q;
reg [31:0] working_d;
reg [21:0] working_g;
reg [20:0] working_r;

wire [6:0] size_select = size_held[7*slot_index +: 7];
wire [6:0] first_prb_select = first_prb_held[7*slot_index +: 7];
wire comb_select = comb_held[slot_index];
wire [10:0] dmrs_m = {1'b0, size_select, 3'd0} + {2'd0, size_select, 2'd0};
wire [10:0] srs_m = {1'b0, size_select[5:0], 4'd0} + {2'd0, size_select[5:0], 3'd0};
wire [10:0] k0_value = {1'b0, first_prb_select, 3'd0} + {2'd0, first_prb_select, 2'd0} + {10'd0, kind & comb_select};

wire zadoff_chu = working_blocks >= 7'd3;
wire long_table = working_blocks == 7'd2;
wire hopping_length = working_blocks >= 7'd6;
wire sequence_shift = sequence_bit & hopping_length;
wire [10:0] k_span = kind ? {working_m[9:0], 1'b0} : working_m;
wire [10:0] n_zc_value;
wire [47:0] phi_row;

rsc_regen_nzc_rom u_nzc_rom (
    .blocks(working_blocks),
    .n_zc(n_zc_value)
);

rsc_regen_phi_rom u_phi_rom (
    .address({long_table, group}),
    .row(phi_row)
);

// shift-add multiplier for W and N_ZC (u + 1)
reg [15:0] product;
reg [4:0] multiplier;
reg [10:0] multiplicand;
reg [2:0] multiply_count;
wire [10:0] window_multiplicand = kind ? {4'd0, working_blocks} + {5'd0, working_blocks[6:1]} : {4'd0, working_blocks};
wire [10:0] window = product[10:0];
wire wide_window = window >= 11'd8;
wire [16:0] root_product = {product, 1'b0};

// overlap of slot_index with the slots written before it
reg compare_pending;
reg [2:0] compare_slot;
reg fetched_valid;
reg fetched_active;
reg [10:0] fetched_k0;
reg [10:0] fetched_k_end;
reg overlap_found;
wire sets_meet = (working_k0 < fetched_k_end) & (fetched_k0 < working_k_end) & (~kind | (working_k0[0] == fetched_k0[0]));
wire same_set = (working_k0 == fetched_k0) & (working_k_end == fetched_k_end);

// divider operands; the dividend bits above the quotient enter as the starting remainder, which is
// below the divisor, so each division runs only as many steps as its quotient has bits
always @(*) begin
    case (state)
        STATE_CELL: begin
            divide_remainder_start = {8'd0, cell_held[8:5]};
            divide_dividend = {cell_held[4:0], 27'd0};
            divide_divisor = 12'd30;
            divide_iterations = 6'd5;
        end
        STATE_PUSCH: begin
            divide_remainder_start = {7'd0, pusch_sum[9:5]};
            divide_dividend = {pusch_sum[4:0], 27'd0};
            divide_divisor = 12'd30;
            divide_iterations = 6'd5;
        end
        STATE_HOP: begin
            divide_remainder_start = {8'd0, gold_window[7:4]};
            divide_dividend = {gold_window[3:0], 28'd0};
            divide_divisor = 12'd30;
            divide_iterations = 6'd4;
        end
        STATE_ROOT_DIVIDE: begin
            divide_remainder_start = {7'd0, root_product[16:12]};
            divide_dividend = {root_product[11:0], 20'd0};
            divide_divisor = 12'd31;
            divide_iterations = 6'd12;
        end
        STATE_D_DIVIDE: begin
            divide_remainder_start = {working_q, 1'b0};
            divide_dividend = {21'd0, working_n_zc};
            divide_divisor = {working_n_zc, 1'b0};
            divide_iterations = 6'd32;
        end
        STATE_G_DIVIDE: begin
            divide_remainder_start = {1'b0, working_s, 3'd0};
            divide_dividend = {11'd0, working_m, 10'd0};
            divide_divisor = {working_m, 1'b0};
            divide_iterations = 6'd22;
        end
        // STATE_R_DIVIDE
        default: begin
            divide_remainder_start = 12'd16;
            divide_dividend = {10'd0, working_m, 11'd0};
            divide_divisor = {working_m, 1'b0};
            divide_iterations = 6'd21;
        end
    endcase
end

// sequencing
always @(posedge engine_clock) begin
    if (logic_reset) begin
        state <= STATE_IDLE;
    end else if (setup_start) begin
        state <= STATE_CELL;
    end else begin
        case (state)
            STATE_CELL: begin
                if (divide_done) begin
                    state <= STATE_PUSCH;
                end
            end
            STATE_PUSCH: begin
                if (divide_done) begin
                    state <= STATE_GOLD;
                end
            end
            STATE_GOLD: begin
                if (gold_count == 8'd1) begin
                    state <= STATE_HOP;
                end
            end
            STATE_HOP: begin
                if (divide_done) begin
                    state <= STATE_LOAD;
                end
            end
            STATE_LOAD: begin
                state <= valid_held[slot_index] ? STATE_SPAN : STATE_WRITE;
            end
            STATE_SPAN: begin
                state <= STATE_SPAN_MULTIPLY;
            end
            STATE_SPAN_MULTIPLY: begin
                if (multiply_count == 3'd1) begin
                    state <= STATE_GRID;
                end
            end
            STATE_GRID: begin
                state <= zadoff_chu ? STATE_ROOT_MULTIPLY : STATE_G_DIVIDE;
            end
            STATE_ROOT_MULTIPLY: begin
                if (multiply_count == 3'd1) begin
                    state <= STATE_ROOT_DIVIDE;
                end
            end
            STATE_ROOT_DIVIDE: begin
                if (divide_done) begin
                    state <= STATE_D_DIVIDE;
                end
            end
            STATE_D_DIVIDE: begin
                if (divide_done) begin
                    state <= STATE_G_DIVIDE;
                end
            end
            STATE_G_DIVIDE: begin
                if (divide_done) begin
                    state <= STATE_R_DIVIDE;
                end
            end
            STATE_R_DIVIDE: begin
                if (divide_done) begin
                    state <= STATE_WRITE;
                end
            end
            STATE_WRITE: begin
                state <= (slot_index == 3'd7) ? STATE_IDLE : STATE_LOAD;
            end
            default: begin
                state <= STATE_IDLE;
            end
        endcase
    end
end

always @(posedge engine_clock) begin
    if (setup_start) begin
        slot_index <= 3'd0;
    end else if (state == STATE_WRITE) begin
        slot_index <= slot_index + 3'd1;
    end
end

// cell values, gold sequence, u and v
always @(posedge engine_clock) begin
    if (state == STATE_CELL & divide_done) begin
        cell_quotient <= divide_quotient[4:0];
        cell_remainder <= divide_remainder;
    end
    if (state == STATE_PUSCH & divide_done) begin
        pusch_remainder <= divide_remainder;
        x1 <= 31'd1;
        x2 <= {21'd0, gold_init};
        gold_count <= 8'd200 + {3'd0, gold_offset};
    end
    if (state == STATE_GOLD) begin
        x1 <= x1_next;
        x2 <= x2_next;
        gold_count <= gold_count - 8'd1;
    end
    if (state == STATE_HOP) begin
        sequence_bit <= ~group_hop & sequence_hop & gold_window[slot_number[2:0]];
    end
    if (state == STATE_HOP & divide_done) begin
        group <= (group_sum >= 6'd30) ? group_sum[4:0] - 5'd30 : group_sum[4:0];
    end
end

// slot geometry and tap grid
always @(posedge engine_clock) begin
    if (state == STATE_LOAD) begin
        working_active <= valid_held[slot_index];
        working_m <= kind ? srs_m : dmrs_m;
        working_k0 <= k0_value;
        working_blocks <= kind ? {size_select[5:0], 1'b0} : size_select;
        working_cs <= cs_held[4*slot_index +: 4];
        working_span <= span_held[4*slot_index +: 4];
    end
    if (state == STATE_SPAN) begin
        working_k_end <= working_k0 + k_span;
        working_n_zc <= n_zc_value;
    end
    if (state == STATE_GRID) begin
        working_taps <= wide_window ? 4'd8 : window[3:0];
        working_s <= wide_window ? window[10:3] : 8'd1;
    end
    // with t = floor(2 qbar), floor(qbar + 1/2) + v (-1)^t is t >> 1 plus one when exactly one of t[0] and v is set
    if (state == STATE_ROOT_DIVIDE & divide_done) begin
        working_q <= divide_quotient[11:1] + {10'd0, divide_quotient[0] ^ sequence_shift};
    end
    if (state == STATE_D_DIVIDE & divide_done) begin
        working_d <= divide_quotient;
    end
    if (state == STATE_G_DIVIDE & divide_done) begin
        working_g <= divide_quotient[21:0];
    end
    if (state == STATE_R_DIVIDE & divide_done) begin
        working_r <= divide_quotient[20:0];
    end
end

always @(posedge engine_clock) begin
    if (state == STATE_SPAN) begin
        product <= 16'd0;
        multiplier <= {1'b0, working_span};
        multiplicand <= window_multiplicand;
        multiply_count <= 3'd5;
    end else if (state == STATE_GRID) begin
        product <= 16'd0;
        multiplier <= group + 5'd1;
        multiplicand <= working_n_zc;
        multiply_count <= 3'd5;
    end else if (multiply_count != 3'd0) begin
        product <= {product[14:0], 1'b0} + (multiplier[4] ? {5'd0, multiplicand} : 16'd0);
        multiplier <= {multiplier[3:0], 1'b0};
        multiply_count <= multiply_count - 3'd1;
    end
end

// the comparisons end within 8 cycles of STATE_GRID, long before STATE_WRITE, which therefore never waits
always @(posedge engine_clock) begin
    if (logic_reset | setup_start) begin
        compare_pending <= 1'b0;
        fetched_valid <= 1'b0;
        overlap_found <= 1'b0;
    end else begin
        if (state == STATE_GRID) begin
            compare_pending <= slot_index != 3'd0;
        end else if (compare_pending) begin
            compare_pending <= compare_slot + 3'd1 != slot_index;
        end
        fetched_valid <= compare_pending;
        if (fetched_valid & fetched_active & sets_meet & ~same_set) begin
            overlap_found <= 1'b1;
        end
    end
end

always @(posedge engine_clock) begin
    if (state == STATE_GRID) begin
        compare_slot <= 3'd0;
    end else if (compare_pending) begin
        compare_slot <= compare_slot + 3'd1;
    end
    fetched_active <= bank_active[compare_slot];
    fetched_k0 <= bank_k0[11*compare_slot +: 11];
    fetched_k_end <= bank_k_end[11*compare_slot +: 11];
end

// record of slot_index
assign record_write = (state == STATE_WRITE) ? 8'd1 << slot_index : 8'd0;

assign record_active = working_active;
assign record_kind = kind;
assign record_k0 = working_k0;
assign record_k_end = working_k_end;
assign record_table = ~zadoff_chu;
assign record_sequence = zadoff_chu ? {5'd0, working_n_zc, working_d} : phi_row;
assign record_cs = working_cs;
assign record_ramp_step = working_g;
assign record_taps = working_active ? working_taps : 4'd0;
assign record_scale = working_r;
assign overlap = overlap_found;

endmodule
