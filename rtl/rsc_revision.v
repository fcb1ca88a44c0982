module rsc_revision #(
    parameter [7:0] REVISION = 8'h01
) (
    output [7:0] revision
);

// Each bit has a tie-high and a tie-low cell of its own and is wired to one of them, so that a change of the metal
// layers alone sets the bit. Synthesis keeps both and sees them only through their pins.
genvar i;
generate
    for (i = 0; i < 8; i = i + 1) begin : rev_bit
        wire high;
        wire low;
        (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
        (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));
        assign revision[i] = REVISION[i] ? high : low;
    end
endgenerate

endmodule
