// Pins of the estimator in the top-level workload
`timescale 1ns / 1ps

module est_capture #(
    parameter LANE_BITS = 1
) (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 in_valid,
    input logic [15:0]          in_res_i,
    input logic [15:0]          in_res_q,
    input logic [11:0]          in_dec_i,
    input logic [11:0]          in_dec_q,
    input logic                 in_last,
    input logic                 in_flush,
    input logic [8:0]           in_bin,
    input logic                 in_win,
    input logic                 rd_en,
    input logic [8:0]           rd_bin,
    input logic [LANE_BITS-1:0] rd_lane,
    input logic [255:0]         rd_data,
    input logic                 win_start,
    input logic [9:0]           win_bins,
    input logic                 st_clear_done,
    input logic                 st_readout,
    input logic                 st_report,
    input logic                 rpt_valid,
    input logic [63:0]          rpt_data,
    input logic                 rpt_last,
    input logic                 rpt_ready
);

    logic active = 1'b1;

    capture_group #(
        .WIDTH  (13),
        .NAME   ("est_workload/control"),
        .LAYOUT ("rst_n, win_start, win_bins, rpt_ready")
    ) u_control (
        .clk    (clk),
        .active (active),
        .value  ({rst_n, win_start, win_bins, rpt_ready})
    );

    // Kept for comparison with slice 0, whose copy goes into the cases
    capture_group #(
        .WIDTH  (13),
        .NAME   ("est_workload/events"),
        .LAYOUT ("in_valid, in_last, in_flush, in_win, in_bin")
    ) u_events (
        .clk    (clk),
        .active (active),
        .value  ({in_valid, in_last, in_flush, in_win, in_bin})
    );

    capture_group #(
        .WIDTH  (32),
        .NAME   ("est_workload/residual"),
        .LAYOUT ("in_res_i, in_res_q")
    ) u_residual (
        .clk    (clk),
        .active (active),
        .value  ({in_res_i, in_res_q})
    );

    capture_group #(
        .WIDTH  (24),
        .NAME   ("est_workload/decided"),
        .LAYOUT ("in_dec_i, in_dec_q")
    ) u_decided (
        .clk    (clk),
        .active (active),
        .value  ({in_dec_i, in_dec_q})
    );

    capture_group #(
        .WIDTH  (256),
        .NAME   ("est_workload/rd_data"),
        .LAYOUT ("rd_data")
    ) u_rd_data (
        .clk    (clk),
        .active (active),
        .value  (rd_data)
    );

    capture_group #(
        .WIDTH  (15 + LANE_BITS),
        .NAME   ("est_workload/status"),
        .LAYOUT ("rd_en, rd_bin, rd_lane, st_clear_done, st_readout, st_report, rpt_valid, rpt_last")
    ) u_status (
        .clk    (clk),
        .active (active),
        .value  ({rd_en, rd_bin, rd_lane, st_clear_done, st_readout, st_report, rpt_valid, rpt_last})
    );

    capture_group #(
        .WIDTH  (64),
        .NAME   ("est_workload/rpt_data"),
        .LAYOUT ("rpt_data")
    ) u_rpt_data (
        .clk    (clk),
        .active (active),
        .value  (rpt_data)
    );

    capture_end #(
        .NAME ("est_workload/run")
    ) u_end (
        .clk    (clk),
        .active (active)
    );

endmodule

bind igs_est est_capture #(
    .LANE_BITS (LANE_BITS)
) u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_res_i      (in_res_i),
    .in_res_q      (in_res_q),
    .in_dec_i      (in_dec_i),
    .in_dec_q      (in_dec_q),
    .in_last       (in_last),
    .in_flush      (in_flush),
    .in_bin        (in_bin),
    .in_win        (in_win),
    .rd_en         (rd_en),
    .rd_bin        (rd_bin),
    .rd_lane       (rd_lane),
    .rd_data       (rd_data),
    .win_start     (win_start),
    .win_bins      (win_bins),
    .st_clear_done (st_clear_done),
    .st_readout    (st_readout),
    .st_report     (st_report),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .rpt_ready     (rpt_ready)
);
