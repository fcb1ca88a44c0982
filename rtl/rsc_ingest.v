module rsc_ingest (
    input clock,
    input port_reset,
    input logic_reset,
    input in_valid,
    output in_ready,
    input [127:0] in_data,
    input in_first,
    input in_last,
    input [5:0] in_symbol,
    input [1:0] bank_free,
    output symbol_start,
    output start_bank,
    output [5:0] start_symbol,
    output symbol_stored,
    output stored_bank,
    output framing_error,
    output write_valid,
    output write_bank,
    output [10:0] write_word,
    output write_half,
    output [127:0] write_data
);

localparam [11:0] LAST_BEAT = 12'd2399;

reg ready;
reg receiving;
reg [11:0] beat;
reg uncounted;
reg bank;
reg [127:0] beat_data;
reg beat_valid;
reg [10:0] word;
reg half;
reg start_pulse;
reg [5:0] symbol;
reg stored_pulse;
reg error_pulse;

// beat decode
// The counter adds each accepted beat one edge later, so in_valid reaches it only as a select.
wire [11:0] beats = beat + {11'd0, uncounted};
wire at_last = beats == LAST_BEAT;
wire accept = in_valid & ready;
wire opening = accept & ~receiving & in_first;
wire continuing = accept & receiving;
wire closing = continuing & at_last;
wire receiving_next = (receiving & ~closing) | opening;
wire misframed = (continuing & (in_first | (in_last ^ at_last))) | (opening & in_last);

// ready and symbol state
always @(posedge clock) begin
    if (port_reset)
        ready <= 1'b0;
    else
        ready <= receiving_next | bank_free[0] | bank_free[1];
end

always @(posedge clock) begin
    if (logic_reset) begin
        receiving <= 1'b0;
        beat <= 12'd0;
        uncounted <= 1'b0;
        bank <= 1'b0;
    end else begin
        receiving <= receiving_next;
        uncounted <= opening | continuing;
        if (opening) begin
            beat <= 12'd0;
            bank <= ~bank_free[0];
        end else begin
            beat <= beats;
        end
    end
end

// events
always @(posedge clock) begin
    if (logic_reset) begin
        start_pulse <= 1'b0;
        stored_pulse <= 1'b0;
        error_pulse <= 1'b0;
    end else begin
        start_pulse <= opening;
        stored_pulse <= closing;
        error_pulse <= misframed;
    end
end

always @(posedge clock) begin
    if (opening)
        symbol <= in_symbol;
end

// beat out
// Every beat is captured without an enable, so in_data reaches a flop directly.  The column registers of the symbol
// buffer pair the two halves of a word.
always @(posedge clock) begin
    beat_data <= in_data;
end

always @(posedge clock) begin
    if (logic_reset)
        beat_valid <= 1'b0;
    else
        beat_valid <= opening | continuing;
end

always @(posedge clock) begin
    if (opening) begin
        word <= 11'd0;
        half <= 1'b0;
    end else if (continuing) begin
        word <= beats[11:1];
        half <= beats[0];
    end
end

assign in_ready = ready;
assign symbol_start = start_pulse;
assign start_bank = bank;
assign start_symbol = symbol;
assign symbol_stored = stored_pulse;
assign stored_bank = bank;
assign framing_error = error_pulse;
assign write_valid = beat_valid;
assign write_bank = bank;
assign write_word = word;
assign write_half = half;
assign write_data = beat_data;

endmodule
