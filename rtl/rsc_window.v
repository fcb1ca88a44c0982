module rsc_window #(
    parameter LANES = 4
) (
    input clock,
    input logic_reset,
    input test_enable,
    input window_start,
    input [2:0] window_antenna,
    input profile_set,
    input [31:0] slot_entry,
    input [7:0] slot_active,
    input [31:0] slot_taps,
    input [167:0] slot_scale,
    input [31:0] threshold,
    output reg window_done,
    input profile_read,
    input [7:0] profile_address,
    input [2:0] profile_tap,
    output reg profile_read_done,
    output reg [31:0] profile_read_data,
    output reg [2:0] window_read_lane,
    input [79:0] window_read_data,
    output reg window_write,
    output reg [2:0] window_write_lane,
    output reg [31:0] window_write_data
);

localparam integer FINAL_LANE = LANES - 1;
localparam [2:0] LAST_LANE = FINAL_LANE[2:0];
localparam [1:0] READ_IDLE = 2'd0;
localparam [1:0] READ_ISSUE = 2'd1;
localparam [1:0] READ_DATA = 2'd2;

// slot schedule
// One slot is read every third cycle and written back eight cycles later, so a lane is read
// again only after its ring has moved on (3 LANES > 8).
reg busy;
reg reading;
reg [1:0] phase;
reg [5:0] slot;
reg [2:0] setting_antenna;
reg setting_set;
reg [31:0] setting_threshold;

wire issue = reading & (phase == 2'd0);

always @(posedge clock) begin
    if (logic_reset) begin
        reading <= 1'b0;
        phase <= 2'd0;
        slot <= 6'd0;
        window_read_lane <= 3'd0;
    end else if (window_start) begin
        reading <= 1'b1;
        phase <= 2'd0;
        slot <= 6'd0;
        window_read_lane <= 3'd0;
    end else if (reading) begin
        if (phase == 2'd2) begin
            phase <= 2'd0;
            slot <= slot + 6'd1;
            window_read_lane <= (window_read_lane == LAST_LANE) ? 3'd0 : window_read_lane + 3'd1;
            if (slot == 6'd63)
                reading <= 1'b0;
        end else begin
            phase <= phase + 2'd1;
        end
    end
end

always @(posedge clock) begin
    if (window_start) begin
        setting_antenna <= window_antenna;
        setting_set <= profile_set;
        setting_threshold <= threshold;
    end
end

// stage flags
reg multiply_first;
reg multiply_second;
reg multiply_third;
reg saturate_valid;
reg square_valid;
reg power_valid;
reg compare_valid;
reg finishing;

always @(posedge clock) begin
    if (logic_reset) begin
        multiply_first <= 1'b0;
        multiply_second <= 1'b0;
        multiply_third <= 1'b0;
        saturate_valid <= 1'b0;
        square_valid <= 1'b0;
        power_valid <= 1'b0;
        compare_valid <= 1'b0;
        window_write <= 1'b0;
    end else begin
        multiply_first <= issue;
        multiply_second <= multiply_first;
        multiply_third <= multiply_second;
        saturate_valid <= multiply_third;
        square_valid <= saturate_valid;
        power_valid <= square_valid;
        compare_valid <= power_valid;
        window_write <= compare_valid;
    end
end

// slot information, kept in three copies because up to three slots are in flight
wire [2:0] issue_user = slot[5:3];
wire [2:0] issue_tap = slot[2:0];
wire [3:0] issue_taps = slot_taps[4 * issue_user +: 4];
wire issue_keep = {1'b0, issue_tap} < issue_taps;

reg [5:0] multiply_slot;
reg [2:0] multiply_lane;
reg multiply_keep;
reg [5:0] tail_slot;
reg [2:0] tail_lane;
reg tail_keep;
reg [5:0] write_slot;
reg write_keep;

always @(posedge clock) begin
    if (issue) begin
        multiply_slot <= slot;
        multiply_lane <= window_read_lane;
        multiply_keep <= issue_keep;
    end
    if (multiply_third) begin
        tail_slot <= multiply_slot;
        tail_lane <= multiply_lane;
        tail_keep <= multiply_keep;
    end
    if (power_valid) begin
        write_slot <= tail_slot;
        write_keep <= tail_keep;
        window_write_lane <= tail_lane;
    end
end

// datapath clocks
wire read_clock;
wire scale_clock;
wire product_clock;
wire tap_clock;
wire square_clock;
wire power_clock;
wire write_clock;
wire profile_clock;

rsc_clock_gate u_read_gate (
    .clock(clock),
    .enable(issue | logic_reset),
    .test_enable(test_enable),
    .gated_clock(read_clock)
);

rsc_clock_gate u_scale_gate (
    .clock(clock),
    .enable(issue | multiply_first | multiply_second | logic_reset),
    .test_enable(test_enable),
    .gated_clock(scale_clock)
);

rsc_clock_gate u_product_gate (
    .clock(clock),
    .enable(multiply_first | multiply_second | multiply_third | logic_reset),
    .test_enable(test_enable),
    .gated_clock(product_clock)
);

rsc_clock_gate u_tap_gate (
    .clock(clock),
    .enable(saturate_valid | logic_reset),
    .test_enable(test_enable),
    .gated_clock(tap_clock)
);

rsc_clock_gate u_square_gate (
    .clock(clock),
    .enable(square_valid | logic_reset),
    .test_enable(test_enable),
    .gated_clock(square_clock)
);

rsc_clock_gate u_power_gate (
    .clock(clock),
    .enable(power_valid | logic_reset),
    .test_enable(test_enable),
    .gated_clock(power_clock)
);

rsc_clock_gate u_write_gate (
    .clock(clock),
    .enable(compare_valid | logic_reset),
    .test_enable(test_enable),
    .gated_clock(write_clock)
);

rsc_clock_gate u_profile_gate (
    .clock(clock),
    .enable(window_write | logic_reset),
    .test_enable(test_enable),
    .gated_clock(profile_clock)
);

// accumulators of the slot
reg [39:0] accumulator_i;
reg [39:0] accumulator_q;

always @(posedge read_clock) begin
    accumulator_i <= window_read_data[39:0];
    accumulator_q <= window_read_data[79:40];
end

// scale by R, seven bits a cycle from the top
// The product starts at 2^20, which becomes the rounding term 2^34 after the two later shifts.
reg [20:0] scale;

always @(posedge scale_clock) begin
    if (issue)
        scale <= slot_scale[21 * issue_user +: 21];
    else
        scale <= {scale[13:0], 7'd0};
end

wire signed [8:0] digit = {2'b00, scale[20:14]};
wire signed [39:0] multiplicand_i = accumulator_i;
wire signed [39:0] multiplicand_q = accumulator_q;
wire signed [47:0] partial_i = multiplicand_i * digit;
wire signed [47:0] partial_q = multiplicand_q * digit;

reg [61:0] product_i;
reg [61:0] product_q;

wire [61:0] product_base_i = multiply_first ? 62'd1048576 : {product_i[54:0], 7'd0};
wire [61:0] product_base_q = multiply_first ? 62'd1048576 : {product_q[54:0], 7'd0};

always @(posedge product_clock) begin
    product_i <= product_base_i + {{14{partial_i[47]}}, partial_i};
    product_q <= product_base_q + {{14{partial_q[47]}}, partial_q};
end

// saturation
wire fits_i = (product_i[61:50] == 12'h000) | (product_i[61:50] == 12'hfff);
wire fits_q = (product_q[61:50] == 12'h000) | (product_q[61:50] == 12'hfff);
wire [15:0] saturated_i = fits_i ? product_i[50:35] : (product_i[61] ? 16'h8000 : 16'h7fff);
wire [15:0] saturated_q = fits_q ? product_q[50:35] : (product_q[61] ? 16'h8000 : 16'h7fff);

reg [15:0] tap_i;
reg [15:0] tap_q;

always @(posedge tap_clock) begin
    tap_i <= saturated_i;
    tap_q <= saturated_q;
end

// tap power, squares in two halves
wire signed [15:0] signed_i = tap_i;
wire signed [15:0] signed_q = tap_q;
wire signed [7:0] upper_i = tap_i[15:8];
wire signed [7:0] upper_q = tap_q[15:8];
wire signed [8:0] lower_i = {1'b0, tap_i[7:0]};
wire signed [8:0] lower_q = {1'b0, tap_q[7:0]};
wire signed [23:0] square_high_i = signed_i * upper_i;
wire signed [23:0] square_low_i = signed_i * lower_i;
wire signed [23:0] square_high_q = signed_q * upper_q;
wire signed [23:0] square_low_q = signed_q * lower_q;

reg [23:0] square_high_i_r;
reg [23:0] square_low_i_r;
reg [23:0] square_high_q_r;
reg [23:0] square_low_q_r;

always @(posedge square_clock) begin
    square_high_i_r <= square_high_i;
    square_low_i_r <= square_low_i;
    square_high_q_r <= square_high_q;
    square_low_q_r <= square_low_q;
end

wire [31:0] power_sum = {square_high_i_r, 8'd0} + {{8{square_low_i_r[23]}}, square_low_i_r} + {square_high_q_r, 8'd0} + {{8{square_low_q_r[23]}}, square_low_q_r};

reg [31:0] power;

always @(posedge power_clock) begin
    power <= power_sum;
end

// threshold and tap count
wire kept = write_keep & (power >= setting_threshold);

always @(posedge write_clock) begin
    window_write_data <= kept ? {tap_q, tap_i} : 32'd0;
end

// profile word, tap t in bits 32t+31 to 32t
reg [255:0] profile_word;

always @(posedge profile_clock) begin
    profile_word <= {window_write_data, profile_word[255:32]};
end

// profile macro
wire [2:0] write_user = write_slot[5:3];
wire user_complete = window_write & (write_slot[2:0] == 3'd7);
reg [1:0] read_state;
reg ram_enable;
reg ram_write;
reg [7:0] ram_address;
wire [255:0] ram_read_data;

wire read_start = (read_state == READ_IDLE) & profile_read & ~busy;

always @(posedge clock) begin
    if (logic_reset) begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
        ram_address <= 8'd0;
    end else if (user_complete) begin
        ram_enable <= slot_active[write_user];
        ram_write <= 1'b1;
        ram_address <= {setting_set, slot_entry[4 * write_user +: 4], setting_antenna};
    end else if (read_start) begin
        ram_enable <= 1'b1;
        ram_write <= 1'b0;
        ram_address <= profile_address;
    end else begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
    end
end

rsc_sram_256x256 u_profile_ram (
    .clock(clock),
    .test_enable(test_enable),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(profile_word),
    .read_data(ram_read_data)
);

// completion
always @(posedge clock) begin
    if (logic_reset) begin
        busy <= 1'b0;
        finishing <= 1'b0;
        window_done <= 1'b0;
    end else begin
        finishing <= user_complete & (write_user == 3'd7);
        window_done <= finishing;
        if (window_start)
            busy <= 1'b1;
        else if (finishing)
            busy <= 1'b0;
    end
end

// profile register reads, only while windowing is idle
always @(posedge clock) begin
    if (logic_reset) begin
        read_state <= READ_IDLE;
        profile_read_done <= 1'b0;
    end else begin
        profile_read_done <= read_state == READ_DATA;
        if (read_start)
            read_state <= READ_ISSUE;
        else if (read_state != READ_IDLE)
            read_state <= read_state + 2'd1;
    end
end

always @(posedge clock) begin
    if (read_state == READ_DATA)
        profile_read_data <= ram_read_data[32 * profile_tap +: 32];
end

endmodule
