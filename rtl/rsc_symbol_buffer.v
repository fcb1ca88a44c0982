module rsc_symbol_buffer (
    input clock,
    input logic_reset,
    input test_enable,
    input write_valid,
    input write_bank,
    input [10:0] write_word,
    input [255:0] write_data,
    input read_start,
    input read_bank,
    input [2:0] read_antenna,
    output re_valid,
    input re_ready,
    output [31:0] re_data
);

localparam [7:0] ANTENNA_WORDS = 8'd150;

reg source_bank;
reg [10:0] issue_word;
reg [7:0] words_left;
reg [1:0] slots_used;
reg issue_slot;
reg [9:0] macro_enable;
reg [9:0] select_issued;
reg slot_issued;
reg [9:0] select_reading;
reg slot_reading;
reg output_slot;
reg [2:0] re_index;
reg output_valid;
reg [31:0] output_data;
wire [1:0] slot_full;
wire [511:0] slot_data;

// macro decode, bank 0 in bits 4:0 and bank 1 in bits 9:5
wire [4:0] write_macro;
wire [4:0] read_macro;
wire [9:0] write_hit;
wire [9:0] read_hit;
wire [3:0] write_column;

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

wire issue = (words_left != 8'd0) & ~slots_used[1];

assign write_hit[4:0] = {5{write_valid & ~write_bank}} & write_macro;
assign write_hit[9:5] = {5{write_valid & write_bank}} & write_macro;
assign read_hit[4:0] = {5{issue & ~source_bank}} & read_macro;
assign read_hit[9:5] = {5{issue & source_bank}} & read_macro;

// columns A to D: bank 0 macros 0-2 and 3-4, bank 1 macros 0-2 and 3-4
assign write_column[0] = |write_hit[2:0];
assign write_column[1] = |write_hit[4:3];
assign write_column[2] = |write_hit[7:5];
assign write_column[3] = |write_hit[9:8];

// column registers
wire [1023:0] column_data;
wire [31:0] column_address;
wire [3:0] column_write;

genvar c;
generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
        wire data_clock;
        reg [255:0] data;
        reg [7:0] address;
        reg write;

        rsc_clock_gate u_data_gate (
            .clock(clock),
            .enable(write_column[c] | logic_reset),
            .test_enable(test_enable),
            .gated_clock(data_clock)
        );

        always @(posedge data_clock) begin
            data <= write_data;
        end

        // The address takes the read counter whenever the column is not written, because the macro ignores it while
        // ce_in is low.
        always @(posedge clock) begin
            if (write_column[c])
                address <= write_word[7:0];
            else
                address <= issue_word[7:0];
        end

        always @(posedge clock) begin
            if (logic_reset)
                write <= 1'b0;
            else
                write <= write_column[c];
        end

        assign column_data[256*c +: 256] = data;
        assign column_address[8*c +: 8] = address;
        assign column_write[c] = write;
    end
endgenerate

always @(posedge clock) begin
    if (logic_reset)
        macro_enable <= 10'd0;
    else
        macro_enable <= write_hit | read_hit;
end

// macros
wire [2559:0] macro_data;

rsc_sram_256x256 u_bank0_ram0 (
    .clock(clock),
    .enable(macro_enable[0]),
    .write(column_write[0]),
    .address(column_address[7:0]),
    .write_data(column_data[255:0]),
    .read_data(macro_data[255:0])
);

rsc_sram_256x256 u_bank0_ram1 (
    .clock(clock),
    .enable(macro_enable[1]),
    .write(column_write[0]),
    .address(column_address[7:0]),
    .write_data(column_data[255:0]),
    .read_data(macro_data[511:256])
);

rsc_sram_256x256 u_bank0_ram2 (
    .clock(clock),
    .enable(macro_enable[2]),
    .write(column_write[0]),
    .address(column_address[7:0]),
    .write_data(column_data[255:0]),
    .read_data(macro_data[767:512])
);

rsc_sram_256x256 u_bank0_ram3 (
    .clock(clock),
    .enable(macro_enable[3]),
    .write(column_write[1]),
    .address(column_address[15:8]),
    .write_data(column_data[511:256]),
    .read_data(macro_data[1023:768])
);

rsc_sram_256x256 u_bank0_ram4 (
    .clock(clock),
    .enable(macro_enable[4]),
    .write(column_write[1]),
    .address(column_address[15:8]),
    .write_data(column_data[511:256]),
    .read_data(macro_data[1279:1024])
);

rsc_sram_256x256 u_bank1_ram0 (
    .clock(clock),
    .enable(macro_enable[5]),
    .write(column_write[2]),
    .address(column_address[23:16]),
    .write_data(column_data[767:512]),
    .read_data(macro_data[1535:1280])
);

rsc_sram_256x256 u_bank1_ram1 (
    .clock(clock),
    .enable(macro_enable[6]),
    .write(column_write[2]),
    .address(column_address[23:16]),
    .write_data(column_data[767:512]),
    .read_data(macro_data[1791:1536])
);

rsc_sram_256x256 u_bank1_ram2 (
    .clock(clock),
    .enable(macro_enable[7]),
    .write(column_write[2]),
    .address(column_address[23:16]),
    .write_data(column_data[767:512]),
    .read_data(macro_data[2047:1792])
);

rsc_sram_256x256 u_bank1_ram3 (
    .clock(clock),
    .enable(macro_enable[8]),
    .write(column_write[3]),
    .address(column_address[31:24]),
    .write_data(column_data[1023:768]),
    .read_data(macro_data[2303:2048])
);

rsc_sram_256x256 u_bank1_ram4 (
    .clock(clock),
    .enable(macro_enable[9]),
    .write(column_write[3]),
    .address(column_address[31:24]),
    .write_data(column_data[1023:768]),
    .read_data(macro_data[2559:2304])
);

// read issue
// Two word slots are shared between reads in flight and words held, so a read is issued only while one is unclaimed.
wire [10:0] antenna_base = {8'd0, read_antenna} * 11'd150;
wire load = slot_full[output_slot] & (~output_valid | re_ready);
wire release_slot = load & (re_index == 3'd7);

always @(posedge clock) begin
    if (read_start) begin
        source_bank <= read_bank;
        issue_word <= antenna_base;
    end else if (issue) begin
        issue_word <= issue_word + 11'd1;
    end
end

always @(posedge clock) begin
    if (logic_reset) begin
        words_left <= 8'd0;
        slots_used <= 2'd0;
        issue_slot <= 1'b0;
    end else begin
        if (read_start)
            words_left <= ANTENNA_WORDS;
        else if (issue)
            words_left <= words_left - 8'd1;
        slots_used <= slots_used + {1'b0, issue} - {1'b0, release_slot};
        issue_slot <= issue_slot ^ issue;
    end
end

// read pipeline
always @(posedge clock) begin
    if (logic_reset) begin
        select_issued <= 10'd0;
        select_reading <= 10'd0;
    end else begin
        select_issued <= read_hit;
        select_reading <= select_issued;
    end
end

always @(posedge clock) begin
    slot_issued <= issue_slot;
    slot_reading <= slot_issued;
end

// column mux
wire [2815:0] merge;
wire reading = |select_reading;

assign merge[255:0] = 256'd0;

genvar m;
generate
    for (m = 0; m < 10; m = m + 1) begin : gen_merge
        assign merge[256*(m+1) +: 256] = merge[256*m +: 256] | (macro_data[256*m +: 256] & {256{select_reading[m]}});
    end
endgenerate

// word slots
genvar s;
generate
    for (s = 0; s < 2; s = s + 1) begin : gen_slot
        wire word_clock;
        reg [255:0] word;
        reg full;

        rsc_clock_gate u_word_gate (
            .clock(clock),
            .enable((reading & (slot_reading == s)) | logic_reset),
            .test_enable(test_enable),
            .gated_clock(word_clock)
        );

        always @(posedge word_clock) begin
            word <= merge[2815:2560];
        end

        always @(posedge clock) begin
            if (logic_reset)
                full <= 1'b0;
            else if (reading & (slot_reading == s))
                full <= 1'b1;
            else if (release_slot & (output_slot == s))
                full <= 1'b0;
        end

        assign slot_data[256*s +: 256] = word;
        assign slot_full[s] = full;
    end
endgenerate

// re output
wire [255:0] output_word = output_slot ? slot_data[511:256] : slot_data[255:0];

always @(posedge clock) begin
    if (logic_reset) begin
        output_slot <= 1'b0;
        re_index <= 3'd0;
        output_valid <= 1'b0;
    end else begin
        output_slot <= output_slot ^ release_slot;
        if (load) begin
            re_index <= re_index + 3'd1;
            output_valid <= 1'b1;
        end else if (re_ready) begin
            output_valid <= 1'b0;
        end
    end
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
    output_data <= output_word[32*re_index +: 32];
end

assign re_valid = output_valid;
assign re_data = output_data;

endmodule
