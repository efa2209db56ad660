// Registered copy of a one-bit flag
// Each copy sits in its own instance, so that synthesis keeps the copies that
// serve different places apart instead of merging them into one register.
module igs_flag_copy (
    input  wire clk,
    input  wire d,
    output reg  q
);

    always @(posedge clk) begin
        q <= d;
    end

endmodule
