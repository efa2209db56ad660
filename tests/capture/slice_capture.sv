// Pins of correlator slice 0 in the top-level workload
`timescale 1ns / 1ps

module slice_capture #(
    parameter LANES = 2,
    parameter LANE_BITS = 1
) (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 in_valid,
    input logic [15:0]          in_res_i,
    input logic [15:0]          in_res_q,
    input logic                 in_last,
    input logic                 in_flush,
    input logic [8:0]           in_bin,
    input logic                 in_win,
    input logic [12*LANES-1:0]  ref_i,
    input logic [12*LANES-1:0]  ref_q,
    input logic                 rd_en,
    input logic [8:0]           rd_bin,
    input logic [LANE_BITS-1:0] rd_lane,
    input logic [63:0]          rd_data
);

    // The bind reaches all four slices, and slice 0 writes
    logic active = 1'b0;

    initial begin
        string path;

        path = $sformatf("%m");
        for (int start = 0; start + 11 <= path.len(); start++)
            if (path.substr(start, start + 10) == ".u_slice_0.")
                active = 1'b1;
    end

    capture_group #(
        .WIDTH  (11 + LANE_BITS),
        .NAME   ("slice_workload/control"),
        .LAYOUT ("rst_n, rd_en, rd_bin, rd_lane")
    ) u_control (
        .clk    (clk),
        .active (active),
        .value  ({rst_n, rd_en, rd_bin, rd_lane})
    );

    capture_group #(
        .WIDTH  (13),
        .NAME   ("slice_workload/events"),
        .LAYOUT ("in_valid, in_last, in_flush, in_win, in_bin")
    ) u_events (
        .clk    (clk),
        .active (active),
        .value  ({in_valid, in_last, in_flush, in_win, in_bin})
    );

    capture_group #(
        .WIDTH  (32),
        .NAME   ("slice_workload/residual"),
        .LAYOUT ("in_res_i, in_res_q")
    ) u_residual (
        .clk    (clk),
        .active (active),
        .value  ({in_res_i, in_res_q})
    );

    capture_group #(
        .WIDTH  (24 * LANES),
        .NAME   ("slice_workload/reference"),
        .LAYOUT ("ref_i, ref_q")
    ) u_reference (
        .clk    (clk),
        .active (active),
        .value  ({ref_i, ref_q})
    );

    capture_group #(
        .WIDTH  (64),
        .NAME   ("slice_workload/rd_data"),
        .LAYOUT ("rd_data")
    ) u_rd_data (
        .clk    (clk),
        .active (active),
        .value  (rd_data)
    );

    capture_end #(
        .NAME ("slice_workload/run")
    ) u_end (
        .clk    (clk),
        .active (active)
    );

endmodule

bind igs_slice slice_capture #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
) u_capture (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_res_i (in_res_i),
    .in_res_q (in_res_q),
    .in_last  (in_last),
    .in_flush (in_flush),
    .in_bin   (in_bin),
    .in_win   (in_win),
    .ref_i    (ref_i),
    .ref_q    (ref_q),
    .rd_en    (rd_en),
    .rd_bin   (rd_bin),
    .rd_lane  (rd_lane),
    .rd_data  (rd_data)
);
