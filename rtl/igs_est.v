`include "igs_params.vh"

// Estimator partition. It sums signal power, residual power and the used
// subcarrier count per bin over a window, and at window end reads every
// pattern's correlation sum from the slices, turns it into the INT and MC
// fields of the bin, and streams the report.
// LANES may be 1 or 2. Three lanes need 192 result bits a bin, more than the
// 256x128 result banks hold.
module igs_est #(
    parameter LANES = `IGS_LANES,
    parameter LANE_BITS = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]           scan_out,

    input  wire                 in_valid,
    input  wire [15:0]          in_res_i,
    input  wire [15:0]          in_res_q,
    input  wire [11:0]          in_dec_i,
    input  wire [11:0]          in_dec_q,
    input  wire                 in_last,
    input  wire                 in_flush,
    input  wire [8:0]           in_bin,
    input  wire                 in_win,

    output wire                 rd_en,
    output wire [8:0]           rd_bin,
    output wire [LANE_BITS-1:0] rd_lane,
    input  wire [255:0]         rd_data,

    input  wire                 win_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]           win_bins,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                 st_clear_done,
    output wire                 st_readout,
    output wire                 st_report,

    output wire                 rpt_valid,
    output wire [63:0]          rpt_data,
    output wire                 rpt_last,
    input  wire                 rpt_ready
);

    // Scan insertion connects the chains, the RTL leaves them open
    assign scan_out = 2'b00;

    // Pin registers
    reg        rst;
    reg        valid_q;
    reg        last_q;
    reg        flush_q;
    reg        win_q;
    reg [8:0]  bin_q;
    reg [15:0] res_i_q;
    reg [15:0] res_q_q;
    reg [11:0] dec_i_q;
    reg [11:0] dec_q_q;
    reg        win_start_q;
    reg [8:0]  win_bins_q;

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            last_q <= 1'b0;
            flush_q <= 1'b0;
            win_q <= 1'b0;
            win_start_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
            last_q <= in_last;
            flush_q <= in_flush;
            win_q <= in_win;
            win_start_q <= win_start;
        end
    end

    // B = 512 arrives with zero low bits and the readout takes B - 1 modulo
    // 512, so win_bins[9] is not needed.
    always @(posedge clk) begin
        bin_q <= in_bin;
        res_i_q <= in_res_i;
        res_q_q <= in_res_q;
        dec_i_q <= in_dec_i;
        dec_q_q <= in_dec_q;
        win_bins_q <= win_bins[8:0];
    end

    // Power sums
    wire [63:0] ev_inc;

    igs_est_power u_power (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .valid   (valid_q),
        .last    (last_q),
        .flush   (flush_q),
        .res_i   (res_i_q),
        .res_q   (res_q_q),
        .dec_i   (dec_i_q),
        .dec_q   (dec_q_q),
        .ev_inc  (ev_inc)
    );

    wire        power_req;
    wire [8:0]  power_bin;
    wire [63:0] power_rd_word;

    igs_accum #(
        .FIELDS (1)
    ) u_accum (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .ev_valid   ((last_q | flush_q) & win_q),
        .ev_bin     (bin_q),
        .ev_inc     (ev_inc),
        .rd_req     (power_req),
        .rd_bin     (power_bin),
        .rd_word    (power_rd_word),
        .clear_done (st_clear_done)
    );

    // Readout
    wire [63:0]         power_word;
    wire                pattern_valid;
    wire [63:0]         pattern;
    wire                word_done;
    wire [8:0]          write_bin;
    wire [8:0]          last_bin;
    wire                report_done;
    wire [64*LANES-1:0] result_word;

    igs_est_readout #(
        .LANES     (LANES),
        .LANE_BITS (LANE_BITS)
    ) u_readout (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .win_start     (win_start_q),
        .win_bins      (win_bins_q),
        .rd_en         (rd_en),
        .rd_bin        (rd_bin),
        .rd_lane       (rd_lane),
        .rd_data       (rd_data),
        .power_req     (power_req),
        .power_bin     (power_bin),
        .power_rd_word (power_rd_word),
        .power_word    (power_word),
        .pattern_valid (pattern_valid),
        .pattern       (pattern),
        .word_done     (word_done),
        .write_bin     (write_bin),
        .last_bin      (last_bin),
        .reading       (st_readout),
        .reporting     (st_report),
        .report_done   (report_done)
    );

    igs_est_math #(
        .LANES (LANES)
    ) u_math (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .reading       (st_readout),
        .pattern_valid (pattern_valid),
        .pattern       (pattern),
        .power_word    (power_word),
        .result_word   (result_word),
        .word_done     (word_done)
    );

    // Result banks and report
    igs_est_report #(
        .LANES     (LANES),
        .LANE_BITS (LANE_BITS)
    ) u_report (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .reporting   (st_report),
        .last_bin    (last_bin),
        .write_en    (word_done),
        .write_bin   (write_bin),
        .write_data  (result_word),
        .rpt_ready   (rpt_ready),
        .rpt_valid   (rpt_valid),
        .rpt_data    (rpt_data),
        .rpt_last    (rpt_last),
        .report_done (report_done)
    );

endmodule
