// 256 x 128 single-port SRAM
module igs_sram_256x128 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    // The macro draws its clock power on every edge, whatever ce_in is, so
    // its clock runs only in cycles with an access.
    wire ram_clk;

    igs_clock_gate u_gate_ram (
        .clk       (clk),
        .enable    (ce),
        .scan_en   (scan_en),
        .gated_clk (ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
