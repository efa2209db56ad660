// Metal revision, one tie cell per bit
// The cells are instantiated rather than left to synthesis, so that each bit
// keeps a cell of its own and can be changed by a metal edit alone.
module igs_revision (
    output wire [3:0] revision
);

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_bit
            TIELOx1_ASAP7_75t_R u_tie (
                .L (revision[n])
            );
        end
    endgenerate

endmodule
