module rsc_regen_divider (
    input clock,
    input logic_reset,
    input start,
    input [11:0] remainder_start,
    input [31:0] dividend,
    input [11:0] divisor,
    input [5:0] iterations,
    output busy,
    output [31:0] quotient,
    output [4:0] remainder
);

reg [11:0] partial;
reg [31:0] bits;
reg [11:0] divisor_held;
reg [5:0] count;

// one restoring step a cycle, dividend bits enter at the top and quotient bits at the bottom
wire [12:0] shifted = {partial, bits[31]};
wire [11:0] difference = shifted[11:0] - divisor_held;
wire fits = shifted >= {1'b0, divisor_held};

assign busy = count != 6'd0;
assign quotient = bits;
assign remainder = partial[4:0];

always @(posedge clock) begin
    if (logic_reset) begin
        count <= 6'd0;
    end else if (start) begin
        count <= iterations;
    end else if (busy) begin
        count <= count - 6'd1;
    end
end

always @(posedge clock) begin
    if (start) begin
        partial <= remainder_start;
        bits <= dividend;
        divisor_held <= divisor;
    end else if (busy) begin
        partial <= fits ? difference : shifted[11:0];
        bits <= {bits[30:0], fits};
    end
end

endmodule
