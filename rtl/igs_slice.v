// Correlator slice: pin registers, LANES correlator lanes and the readout
// of one lane word per request.
`include "igs_params.vh"

module igs_slice #(
    parameter LANES = `IGS_LANES,
    parameter LANE_BITS = (LANES > 2) ? 2 : 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]            scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]            scan_out,
    input  wire                  in_valid,
    input  wire [15:0]           in_res_i,
    input  wire [15:0]           in_res_q,
    input  wire                  in_last,
    input  wire                  in_flush,
    input  wire [8:0]            in_bin,
    input  wire                  in_win,
    input  wire [12*LANES-1:0]   ref_i,
    input  wire [12*LANES-1:0]   ref_q,
    input  wire                  rd_en,
    input  wire [8:0]            rd_bin,
    input  wire [LANE_BITS-1:0]  rd_lane,
    output reg  [63:0]           rd_data
);

    // Scan chains are stitched in the flow
    assign scan_out = 2'b00;

    // Reset
    reg rst;

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    // Stream pin registers (edge 3)
    reg                 in_valid_q;
    reg                 in_last_q;
    reg                 in_flush_q;
    reg                 in_win_q;
    reg [8:0]           in_bin_q;
    reg [15:0]          in_res_i_q;
    reg [15:0]          in_res_q_q;
    reg [12*LANES-1:0]  ref_i_q;
    reg [12*LANES-1:0]  ref_q_q;

    always @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
            in_last_q <= 1'b0;
            in_flush_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            in_last_q <= in_last;
            in_flush_q <= in_flush;
        end
    end

    always @(posedge clk) begin
        in_win_q <= in_win;
        in_bin_q <= in_bin;
        in_res_i_q <= in_res_i;
        in_res_q_q <= in_res_q;
        ref_i_q <= ref_i;
        ref_q_q <= ref_q;
    end

    // Readout pin registers (edge t)
    reg                  rd_en_q;
    reg [8:0]            rd_bin_q;
    reg [LANE_BITS-1:0]  rd_lane_q;

    always @(posedge clk) begin
        if (rst)
            rd_en_q <= 1'b0;
        else
            rd_en_q <= rd_en;
    end

    always @(posedge clk) begin
        rd_bin_q <= rd_bin;
        rd_lane_q <= rd_lane;
    end

    // Lanes
    wire [64*LANES-1:0] lane_words;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            igs_slice_lane u_lane (
                .clk      (clk),
                .rst      (rst),
                .scan_en  (scan_en),
                .in_valid (in_valid_q),
                .in_res_i (in_res_i_q),
                .in_res_q (in_res_q_q),
                .in_last  (in_last_q),
                .in_flush (in_flush_q),
                .in_bin   (in_bin_q),
                .in_win   (in_win_q),
                .ref_i    (ref_i_q[12*lane+11:12*lane]),
                .ref_q    (ref_q_q[12*lane+11:12*lane]),
                .rd_req   (rd_en_q & (rd_lane_q == lane)),
                .rd_bin   (rd_bin_q),
                .rd_word  (lane_words[64*lane+63:64*lane])
            );
        end
    endgenerate

    // Read data: the word is out of the bank one cycle after the request
    reg                  rd_pending;
    reg [LANE_BITS-1:0]  rd_lane_pending;

    always @(posedge clk) begin
        if (rst)
            rd_pending <= 1'b0;
        else
            rd_pending <= rd_en_q;
    end

    always @(posedge clk) begin
        rd_lane_pending <= rd_lane_q;
    end

    wire rd_data_clk;

    igs_clock_gate u_gate_rd_data (
        .clk       (clk),
        .enable    (rd_pending | rst),
        .scan_en   (scan_en),
        .gated_clk (rd_data_clk)
    );

    always @(posedge rd_data_clk) begin
        rd_data <= lane_words[64*rd_lane_pending +: 64];
    end

endmodule
