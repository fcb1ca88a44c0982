module rsc_symbol_buffer (
    input clock,
    input logic_reset,
    input test_enable,
    input write_valid,
    input write_bank,
    input [10:0] write_word,
    input write_half,
    input [127:0] write_data,
    input read_start,
    input read_bank,
    input [2:0] read_antenna,
    output re_valid,
    input re_ready,
    output [31:0] re_data
);

localparam [10:0] ANTENNA_RES = 11'd1200;
localparam [2:0] QUEUE_DEPTH = 3'd5;

reg source_bank;
reg [10:0] issue_word;
reg [2:0] issue_index;
reg [10:0] res_left;
reg streaming;
reg [2:0] outstanding;
reg issued;
reg reading;
reg captured;
reg [4:0] queue_write;
reg [4:0] queue_read;
reg [4:0] queue_full;
reg output_valid;
reg [31:0] output_data;
wire [9:0] macro_enable;
wire [9:0] macro_write;
wire [79:0] macro_address;
wire [2559:0] macro_write_data;
wire [2559:0] macro_data;
wire [127:0] column_data;
wire [159:0] queue_data;

// macro decode, bank 0 in bits 4:0 and bank 1 in bits 9:5
wire [4:0] write_macro;
wire [4:0] read_macro;
wire [9:0] write_hit;
wire [9:0] read_hit;

assign write_macro[0] = write_word[10:8] == 3'd0;
assign write_macro[1] = write_word[10:8] == 3'd1;
assign write_macro[2] = write_word[10:8] == 3'd2;
assign write_macro[3] = write_word[10:8] == 3'd3;
assign write_macro[4] = write_word[10:8] == 3'd4;

assign read_macro[0] = issue_word[10:8] == 3'd0;
assign read_macro[1] = issue_word[10:8] == 3'd1;
assign read_macro[2] = issue_word[10:8] == 3'd2;
assign read_macro[3] = issue_word[10:8] == 3'd3;
assign read_macro[4] = issue_word[10:8] == 3'd4;

wire issue = streaming & (outstanding != QUEUE_DEPTH);

assign write_hit[4:0] = {5{write_valid & ~write_bank}} & write_macro;
assign write_hit[9:5] = {5{write_valid & write_bank}} & write_macro;
assign read_hit[4:0] = {5{issue & ~source_bank}} & read_macro;
assign read_hit[9:5] = {5{issue & source_bank}} & read_macro;

// columns
// Column c holds bank c/2, macros 0-2 for even c and 3-4 for odd c, so gen_column[0] to gen_column[3] are columns A
// to D.  Every macro input comes from a register here, and only the selected RE leaves the column.
genvar c;
generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
        localparam FIRST = 5 * (c / 2) + 3 * (c % 2);
        localparam COUNT = 3 - c % 2;

        wire [COUNT-1:0] column_write_hit = write_hit[FIRST +: COUNT];
        wire [COUNT-1:0] column_read_hit = read_hit[FIRST +: COUNT];
        wire hit = |column_write_hit;
        wire store = hit & write_half;
        wire low_clock;
        wire high_clock;
        reg [127:0] low_data;
        reg [127:0] high_data;
        reg [7:0] address;
        reg write;
        reg [COUNT-1:0] enable;
        reg [COUNT-1:0] selected;
        reg [2:0] read_index;
        reg [2:0] select_index;
        reg [31:0] re;
        reg [31:0] read_data;
        integer m;
        integer k;

        // write data, one half a beat
        rsc_clock_gate u_low_gate (
            .clock(clock),
            .enable((hit & ~write_half) | logic_reset),
            .test_enable(test_enable),
            .gated_clock(low_clock)
        );

        rsc_clock_gate u_high_gate (
            .clock(clock),
            .enable(store | logic_reset),
            .test_enable(test_enable),
            .gated_clock(high_clock)
        );

        always @(posedge low_clock) begin
            low_data <= write_data;
        end

        always @(posedge high_clock) begin
            high_data <= write_data;
        end

        // macro controls
        // The address takes the read counter whenever the column is not written, because the macro ignores it while
        // ce_in is low.
        always @(posedge clock) begin
            if (store)
                address <= write_word[7:0];
            else
                address <= issue_word[7:0];
        end

        always @(posedge clock) begin
            if (logic_reset) begin
                write <= 1'b0;
                enable <= {COUNT{1'b0}};
                selected <= {COUNT{1'b0}};
            end else begin
                write <= store;
                enable <= (column_write_hit & {COUNT{write_half}}) | column_read_hit;
                selected <= enable & {COUNT{~write}};
            end
        end

        // read select
        // The macro's read data is valid only in the cycle after its read, so every RE is read on its own and taken
        // from the word in that cycle.  A column that did not read gives zero.
        always @(posedge clock) begin
            read_index <= issue_index;
            select_index <= read_index;
        end

        wire [7:0] select_re = 8'd1 << select_index;

        always @(*) begin
            re = 32'd0;
            for (m = 0; m < COUNT; m = m + 1)
                for (k = 0; k < 8; k = k + 1)
                    re = re | (macro_data[256*(FIRST+m)+32*k +: 32] & {32{selected[m] & select_re[k]}});
        end

        always @(posedge clock) begin
            read_data <= re;
        end

        assign macro_enable[FIRST +: COUNT] = enable;
        assign macro_write[FIRST +: COUNT] = {COUNT{write}};
        assign macro_address[8*FIRST +: 8*COUNT] = {COUNT{address}};
        assign macro_write_data[256*FIRST +: 256*COUNT] = {COUNT{high_data, low_data}};
        assign column_data[32*c +: 32] = read_data;
    end
endgenerate

// macros
rsc_sram_256x256 u_bank0_ram0 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(macro_address[7:0]),
    .write_data(macro_write_data[255:0]),
    .read_data(macro_data[255:0])
);

rsc_sram_256x256 u_bank0_ram1 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[15:8]),
    .write_data(macro_write_data[511:256]),
    .read_data(macro_data[511:256])
);

rsc_sram_256x256 u_bank0_ram2 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[2]),
    .write(macro_write[2]),
    .address(macro_address[23:16]),
    .write_data(macro_write_data[767:512]),
    .read_data(macro_data[767:512])
);

rsc_sram_256x256 u_bank0_ram3 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[3]),
    .write(macro_write[3]),
    .address(macro_address[31:24]),
    .write_data(macro_write_data[1023:768]),
    .read_data(macro_data[1023:768])
);

rsc_sram_256x256 u_bank0_ram4 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[4]),
    .write(macro_write[4]),
    .address(macro_address[39:32]),
    .write_data(macro_write_data[1279:1024]),
    .read_data(macro_data[1279:1024])
);

rsc_sram_256x256 u_bank1_ram0 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[5]),
    .write(macro_write[5]),
    .address(macro_address[47:40]),
    .write_data(macro_write_data[1535:1280]),
    .read_data(macro_data[1535:1280])
);

rsc_sram_256x256 u_bank1_ram1 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[6]),
    .write(macro_write[6]),
    .address(macro_address[55:48]),
    .write_data(macro_write_data[1791:1536]),
    .read_data(macro_data[1791:1536])
);

rsc_sram_256x256 u_bank1_ram2 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[7]),
    .write(macro_write[7]),
    .address(macro_address[63:56]),
    .write_data(macro_write_data[2047:1792]),
    .read_data(macro_data[2047:1792])
);

rsc_sram_256x256 u_bank1_ram3 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[8]),
    .write(macro_write[8]),
    .address(macro_address[71:64]),
    .write_data(macro_write_data[2303:2048]),
    .read_data(macro_data[2303:2048])
);

rsc_sram_256x256 u_bank1_ram4 (
    .clock(clock),
    .test_enable(test_enable),
    .enable(macro_enable[9]),
    .write(macro_write[9]),
    .address(macro_address[79:72]),
    .write_data(macro_write_data[2559:2304]),
    .read_data(macro_data[2559:2304])
);

// read issue
// One RE is read a cycle while the REs in flight and queued stay below the queue depth.  An RE is written to the queue
// at the fourth edge after its issue and counted free when it moves to the output register, at the fifth edge at the
// earliest, so five entries keep one RE a cycle.
wire [10:0] antenna_base = {8'd0, read_antenna} * 11'd150;
wire head_valid = |(queue_full & queue_read);
wire load = head_valid & (~output_valid | re_ready);

always @(posedge clock) begin
    if (read_start)
        source_bank <= read_bank;
end

always @(posedge clock) begin
    if (logic_reset) begin
        issue_word <= 11'd0;
        issue_index <= 3'd0;
        res_left <= 11'd0;
        streaming <= 1'b0;
        outstanding <= 3'd0;
    end else begin
        if (read_start) begin
            issue_word <= antenna_base;
            issue_index <= 3'd0;
            res_left <= ANTENNA_RES;
            streaming <= 1'b1;
        end else if (issue) begin
            {issue_word, issue_index} <= {issue_word, issue_index} + 14'd1;
            res_left <= res_left - 11'd1;
            streaming <= res_left != 11'd1;
        end
        outstanding <= outstanding + {2'd0, issue} - {2'd0, load};
    end
end

// read pipeline
always @(posedge clock) begin
    if (logic_reset) begin
        issued <= 1'b0;
        reading <= 1'b0;
        captured <= 1'b0;
    end else begin
        issued <= issue;
        reading <= issued;
        captured <= reading;
    end
end

// re queue
wire [31:0] arriving = column_data[31:0] | column_data[63:32] | column_data[95:64] | column_data[127:96];

genvar e;
generate
    for (e = 0; e < 5; e = e + 1) begin : gen_entry
        wire entry_clock;
        reg [31:0] data;

        rsc_clock_gate u_entry_gate (
            .clock(clock),
            .enable((captured & queue_write[e]) | logic_reset),
            .test_enable(test_enable),
            .gated_clock(entry_clock)
        );

        always @(posedge entry_clock) begin
            data <= arriving;
        end

        assign queue_data[32*e +: 32] = data & {32{queue_read[e]}};
    end
endgenerate

always @(posedge clock) begin
    if (logic_reset) begin
        queue_write <= 5'b00001;
        queue_read <= 5'b00001;
        queue_full <= 5'd0;
    end else begin
        if (captured)
            queue_write <= {queue_write[3:0], queue_write[4]};
        if (load)
            queue_read <= {queue_read[3:0], queue_read[4]};
        queue_full <= (queue_full | (queue_write & {5{captured}})) & ~(queue_read & {5{load}});
    end
end

// re output
wire [31:0] head = queue_data[31:0] | queue_data[63:32] | queue_data[95:64] | queue_data[127:96] | queue_data[159:128];

always @(posedge clock) begin
    if (logic_reset)
        output_valid <= 1'b0;
    else if (load)
        output_valid <= 1'b1;
    else if (re_ready)
        output_valid <= 1'b0;
end

// The tap array's re_ready may arrive late, so it reaches the data register only through a clock gate.
wire output_clock;

rsc_clock_gate u_output_gate (
    .clock(clock),
    .enable(load | logic_reset),
    .test_enable(test_enable),
    .gated_clock(output_clock)
);

always @(posedge output_clock) begin
    output_data <= head;
end

assign re_valid = output_valid;
assign re_data = output_data;

endmodule
