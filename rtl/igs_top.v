// Interference group sounding engine, top level
`include "igs_params.vh"

module igs_top (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ds_valid,
    input  wire [15:0] ds_res_i,
    input  wire [15:0] ds_res_q,
    input  wire [11:0] ds_dec_i,
    input  wire [11:0] ds_dec_q,
    input  wire [12:0] ds_index,
    input  wire        ds_sos,
    input  wire        ds_excl,

    input  wire        mac_win_start,
    input  wire [7:0]  mac_sym_count,

    output wire        rpt_valid,
    output wire [63:0] rpt_data,
    output wire        rpt_last,
    input  wire        rpt_ready,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [11:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,

    input  wire        scan_en,
    input  wire [12:0] scan_in,
    output wire [12:0] scan_out
);

    localparam LANES = `IGS_LANES;
    localparam PATTERNS = 4 * LANES;

    // resets
    // The core reset is registered once more, like the partitions do at
    // their pins, so the top leaves reset on the same edge as they do.
    wire core_rst_n;
    wire apb_rst_n;
    reg  core_reset;

    igs_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_rst_n)
    );

    igs_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .rst_out_n (apb_rst_n)
    );

    always @(posedge clk) begin
        core_reset <= ~core_rst_n;
    end

    // stream input and bin rule
    wire        core_busy;
    wire        valid;
    wire        sos;
    wire        strobe;
    wire [7:0]  sym_count;
    wire        win_now;
    wire        win_next;
    wire        subc_drop;
    wire        index_error;

    wire [3:0]  slice_valid;
    wire [63:0] slice_res_i;
    wire [63:0] slice_res_q;
    wire [3:0]  slice_last;
    wire [3:0]  slice_flush;
    wire [35:0] slice_bin;
    wire [3:0]  slice_win;

    wire        est_valid;
    wire [15:0] est_res_i;
    wire [15:0] est_res_q;
    wire [11:0] est_dec_i;
    wire [11:0] est_dec_q;
    wire        est_last;
    wire        est_flush;
    wire [8:0]  est_bin;
    wire        est_win;

    igs_input u_input (
        .clk           (clk),
        .reset         (core_reset),
        .core_busy     (core_busy),
        .ds_valid      (ds_valid),
        .ds_res_i      (ds_res_i),
        .ds_res_q      (ds_res_q),
        .ds_dec_i      (ds_dec_i),
        .ds_dec_q      (ds_dec_q),
        .ds_index      (ds_index),
        .ds_sos        (ds_sos),
        .ds_excl       (ds_excl),
        .mac_win_start (mac_win_start),
        .mac_sym_count (mac_sym_count),
        .valid         (valid),
        .sos           (sos),
        .strobe        (strobe),
        .sym_count     (sym_count),
        .win_now       (win_now),
        .win_next      (win_next),
        .subc_drop     (subc_drop),
        .index_error   (index_error),
        .slice_valid   (slice_valid),
        .slice_res_i   (slice_res_i),
        .slice_res_q   (slice_res_q),
        .slice_last    (slice_last),
        .slice_flush   (slice_flush),
        .slice_bin     (slice_bin),
        .slice_win     (slice_win),
        .est_valid     (est_valid),
        .est_res_i     (est_res_i),
        .est_res_q     (est_res_q),
        .est_dec_i     (est_dec_i),
        .est_dec_q     (est_dec_q),
        .est_last      (est_last),
        .est_flush     (est_flush),
        .est_bin       (est_bin),
        .est_win       (est_win)
    );

    // window sequencer
    wire       ctrl_enable;
    wire       gens_ready;
    wire [PATTERNS-1:0] pattern_write;
    wire       idle;
    wire       armed;
    wire       accum;
    wire       done;
    wire [3:0] symbol;
    wire [3:0] symbol_next;
    wire       strobe_drop;
    wire       win_start;
    wire [9:0] win_bins;
    wire       st_clear_done;
    wire       st_readout;
    wire       st_report;

    igs_seq u_seq (
        .clk           (clk),
        .reset         (core_reset),
        .valid         (valid),
        .sos           (sos),
        .strobe        (strobe),
        .sym_count     (sym_count),
        .enable        (ctrl_enable),
        .gens_ready    (gens_ready),
        .pattern_write (|pattern_write),
        .close_last    (est_last),
        .close_flush   (est_flush),
        .close_win     (est_win),
        .close_bin     (est_bin),
        .st_clear_done (st_clear_done),
        .st_readout    (st_readout),
        .st_report     (st_report),
        .core_busy     (core_busy),
        .idle          (idle),
        .armed         (armed),
        .accum         (accum),
        .done          (done),
        .win_now       (win_now),
        .win_next      (win_next),
        .symbol        (symbol),
        .symbol_next   (symbol_next),
        .strobe_drop   (strobe_drop),
        .win_start     (win_start),
        .win_bins      (win_bins)
    );

    // register file and APB bridge
    wire        request;
    wire        request_write;
    wire [11:0] request_addr;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire        response_error;
    wire [31:0] response_rdata;
    wire [12*PATTERNS-1:0] pat_root;
    wire [12*PATTERNS-1:0] pat_len;
    wire [23*PATTERNS-1:0] pat_scale;
    wire [16*PATTERNS-1:0] pat_cover;

    igs_regs u_regs (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .response_error (response_error),
        .response_rdata (response_rdata),
        .core_busy      (core_busy),
        .idle           (idle),
        .armed          (armed),
        .accum          (accum),
        .done           (done),
        .st_readout     (st_readout),
        .st_report      (st_report),
        .gens_ready     (gens_ready),
        .last_bins      (win_bins),
        .strobe_drop    (strobe_drop),
        .subc_drop      (subc_drop),
        .index_error    (index_error),
        .rpt_valid      (rpt_valid),
        .rpt_ready      (rpt_ready),
        .rpt_last       (rpt_last),
        .ctrl_enable    (ctrl_enable),
        .pat_root       (pat_root),
        .pat_len        (pat_len),
        .pat_scale      (pat_scale),
        .pat_cover      (pat_cover),
        .pattern_write  (pattern_write)
    );

    igs_apb_bridge u_apb_bridge (
        .pclk           (pclk),
        .reset          (~apb_rst_n),
        .apb_sel        (apb_sel),
        .apb_write      (apb_write),
        .apb_addr       (apb_addr),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .response_error (response_error),
        .response_rdata (response_rdata),
        .core_busy      (core_busy)
    );

    // reference generators, pattern 4l + k feeds lane l of slice k
    wire [PATTERNS-1:0] ready;
    wire [12*PATTERNS-1:0] ref_i;
    wire [12*PATTERNS-1:0] ref_q;

    genvar g;
    generate
        for (g = 0; g < PATTERNS; g = g + 1) begin : g_gen
            // Each generator takes its own copy of the edge 1 ds_sos register.
            // The shared one drove all eight through about 240 ps of buffers
            // and missed the cycle by 117 ps once the clock tree was built.
            wire sos_copy;

            igs_flag_copy u_sos (
                .clk (clk),
                .d   (ds_sos),
                .q   (sos_copy)
            );

            igs_zc_gen u_gen (
                .clk         (clk),
                .reset       (core_reset),
                .scan_en     (scan_en),
                .root        (pat_root[12*g+11:12*g]),
                .len         (pat_len[12*g+11:12*g]),
                .scale       (pat_scale[23*g+22:23*g]),
                .cover_code  (pat_cover[16*g+15:16*g]),
                .rebuild     (pattern_write[g]),
                .valid       (valid),
                .sos         (sos_copy),
                .symbol      (symbol),
                .symbol_next (symbol_next),
                .ready       (ready[g]),
                .ref_i       (ref_i[12*g+11:12*g]),
                .ref_q       (ref_q[12*g+11:12*g])
            );
        end
    endgenerate

    assign gens_ready = &ready;

    // partitions
    wire         rd_en;
    wire [8:0]   rd_bin;
    wire         rd_lane;
    wire [255:0] rd_data;

    wire [48*LANES-1:0] slice_ref_i;
    wire [48*LANES-1:0] slice_ref_q;

    genvar k;
    genvar l;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            for (l = 0; l < LANES; l = l + 1) begin : g_lane
                assign slice_ref_i[12*(LANES*k+l)+11:12*(LANES*k+l)] = ref_i[12*(4*l+k)+11:12*(4*l+k)];
                assign slice_ref_q[12*(LANES*k+l)+11:12*(LANES*k+l)] = ref_q[12*(4*l+k)+11:12*(4*l+k)];
            end
        end
    endgenerate

    igs_slice u_slice_0 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in[1:0]),
        .scan_out (scan_out[1:0]),
        .in_valid (slice_valid[0]),
        .in_res_i (slice_res_i[15:0]),
        .in_res_q (slice_res_q[15:0]),
        .in_last  (slice_last[0]),
        .in_flush (slice_flush[0]),
        .in_bin   (slice_bin[8:0]),
        .in_win   (slice_win[0]),
        .ref_i    (slice_ref_i[12*LANES-1:0]),
        .ref_q    (slice_ref_q[12*LANES-1:0]),
        .rd_en    (rd_en),
        .rd_bin   (rd_bin),
        .rd_lane  (rd_lane),
        .rd_data  (rd_data[63:0])
    );

    igs_slice u_slice_1 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in[3:2]),
        .scan_out (scan_out[3:2]),
        .in_valid (slice_valid[1]),
        .in_res_i (slice_res_i[31:16]),
        .in_res_q (slice_res_q[31:16]),
        .in_last  (slice_last[1]),
        .in_flush (slice_flush[1]),
        .in_bin   (slice_bin[17:9]),
        .in_win   (slice_win[1]),
        .ref_i    (slice_ref_i[24*LANES-1:12*LANES]),
        .ref_q    (slice_ref_q[24*LANES-1:12*LANES]),
        .rd_en    (rd_en),
        .rd_bin   (rd_bin),
        .rd_lane  (rd_lane),
        .rd_data  (rd_data[127:64])
    );

    igs_slice u_slice_2 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in[5:4]),
        .scan_out (scan_out[5:4]),
        .in_valid (slice_valid[2]),
        .in_res_i (slice_res_i[47:32]),
        .in_res_q (slice_res_q[47:32]),
        .in_last  (slice_last[2]),
        .in_flush (slice_flush[2]),
        .in_bin   (slice_bin[26:18]),
        .in_win   (slice_win[2]),
        .ref_i    (slice_ref_i[36*LANES-1:24*LANES]),
        .ref_q    (slice_ref_q[36*LANES-1:24*LANES]),
        .rd_en    (rd_en),
        .rd_bin   (rd_bin),
        .rd_lane  (rd_lane),
        .rd_data  (rd_data[191:128])
    );

    igs_slice u_slice_3 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in[7:6]),
        .scan_out (scan_out[7:6]),
        .in_valid (slice_valid[3]),
        .in_res_i (slice_res_i[63:48]),
        .in_res_q (slice_res_q[63:48]),
        .in_last  (slice_last[3]),
        .in_flush (slice_flush[3]),
        .in_bin   (slice_bin[35:27]),
        .in_win   (slice_win[3]),
        .ref_i    (slice_ref_i[48*LANES-1:36*LANES]),
        .ref_q    (slice_ref_q[48*LANES-1:36*LANES]),
        .rd_en    (rd_en),
        .rd_bin   (rd_bin),
        .rd_lane  (rd_lane),
        .rd_data  (rd_data[255:192])
    );

    igs_est u_est (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8]),
        .in_valid      (est_valid),
        .in_res_i      (est_res_i),
        .in_res_q      (est_res_q),
        .in_dec_i      (est_dec_i),
        .in_dec_q      (est_dec_q),
        .in_last       (est_last),
        .in_flush      (est_flush),
        .in_bin        (est_bin),
        .in_win        (est_win),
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

    // top-level chains are stitched by scan insertion
    assign scan_out[12:10] = 3'b000;

endmodule
