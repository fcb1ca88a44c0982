module fakeram7_256x256 (
    output reg [255:0] rd_out,
    input [7:0] addr_in,
    input we_in,
    input [255:0] wd_in,
    input clk,
    input ce_in
);

reg [255:0] memory [0:255];

// whole-word write
always @(posedge clk) begin
    if (ce_in & we_in)
        memory[addr_in] <= wd_in;
end

// Read data is unknown after every cycle that is not a read, so a capture in the wrong cycle shows.
always @(posedge clk) begin
    if (ce_in & ~we_in)
        rd_out <= memory[addr_in];
    else
        rd_out <= {256{1'bx}};
end

endmodule
