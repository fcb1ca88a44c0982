module rsc_egress (
    input clock,
    input port_reset,
    input logic_reset,
    input clean_valid,
    input [31:0] clean_data,
    output [2:0] clean_credit,
    input symbol_begin,
    input [5:0] symbol_id,
    output out_valid,
    input out_ready,
    output [127:0] out_data,
    output out_first,
    output out_last,
    output [5:0] out_symbol,
    output symbol_sent
);

localparam [11:0] LAST_BEAT = 12'd2399;

reg [1:0] write_row;
reg [1:0] write_lane;
reg [1:0] read_row;
reg [1:0] rows_complete;
reg [11:0] beat;
reg [5:0] next_symbol;
reg valid;
reg [127:0] data;
reg first;
reg last;
reg [5:0] symbol;
reg [2:0] credit;
reg sent;
wire [383:0] row_data;

// The three rows and the output beat hold the 16 REs that the tap array's credits cover, and the credits of a beat
// return when the port takes it.  A beat is loaded only into an empty output register, which keeps out_ready off the
// wide enable and still drains two REs a cycle against at most one arriving.
wire taken = valid & out_ready;
wire load = (rows_complete != 2'd0) & ~valid;
wire row_done = clean_valid & (write_lane == 2'd3);

// rows
genvar r;
generate
    for (r = 0; r < 3; r = r + 1) begin : gen_row
        reg [127:0] row;

        always @(posedge clock) begin
            if (clean_valid & (write_row == r)) begin
                case (write_lane)
                    2'd0: row[31:0] <= clean_data;
                    2'd1: row[63:32] <= clean_data;
                    2'd2: row[95:64] <= clean_data;
                    default: row[127:96] <= clean_data;
                endcase
            end
        end

        assign row_data[128*r +: 128] = row;
    end
endgenerate

always @(posedge clock) begin
    if (logic_reset) begin
        write_row <= 2'd0;
        write_lane <= 2'd0;
        read_row <= 2'd0;
        rows_complete <= 2'd0;
    end else begin
        if (clean_valid)
            write_lane <= write_lane + 2'd1;
        if (row_done)
            write_row <= (write_row == 2'd2) ? 2'd0 : write_row + 2'd1;
        if (load)
            read_row <= (read_row == 2'd2) ? 2'd0 : read_row + 2'd1;
        rows_complete <= rows_complete + {1'b0, row_done} - {1'b0, load};
    end
end

// framing
always @(posedge clock) begin
    if (logic_reset) begin
        beat <= 12'd0;
        next_symbol <= 6'd0;
    end else begin
        if (load)
            beat <= (beat == LAST_BEAT) ? 12'd0 : beat + 12'd1;
        if (symbol_begin)
            next_symbol <= symbol_id;
    end
end

// output beat
wire [127:0] head = (read_row == 2'd0) ? row_data[127:0] : (read_row == 2'd1) ? row_data[255:128] : row_data[383:256];

always @(posedge clock) begin
    if (port_reset) begin
        valid <= 1'b0;
        data <= 128'd0;
        first <= 1'b0;
        last <= 1'b0;
        symbol <= 6'd0;
    end else if (load) begin
        valid <= 1'b1;
        data <= head;
        first <= beat == 12'd0;
        last <= beat == LAST_BEAT;
        if (beat == 12'd0)
            symbol <= next_symbol;
    end else if (taken) begin
        valid <= 1'b0;
    end
end

// credits and events
always @(posedge clock) begin
    if (logic_reset) begin
        credit <= 3'd0;
        sent <= 1'b0;
    end else begin
        credit <= {taken, 2'b00};
        sent <= taken & last;
    end
end

assign clean_credit = credit;
assign out_valid = valid;
assign out_data = data;
assign out_first = first;
assign out_last = last;
assign out_symbol = symbol;
assign symbol_sent = sent;

endmodule
