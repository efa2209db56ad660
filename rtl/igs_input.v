// Stream input: west-edge input registers, bin rule and the partition copies.
// Used subcarriers are counted eight to a bin from each ds_sos. A bin closes
// with its eighth used subcarrier (last) or on the next ds_sos (flush), and
// the close carries the window flag latched at the bin's first used
// subcarrier. The edge 2 registers are repeated once per partition.
module igs_input (
    input  wire        clk,
    input  wire        reset,
    input  wire        core_busy,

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

    output reg         valid,
    output reg         sos,
    output reg         strobe,
    output reg  [7:0]  sym_count,
    input  wire        win_now,
    input  wire        win_next,
    output reg         subc_drop,
    output reg         index_error,

    output wire [3:0]  slice_valid,
    output wire [63:0] slice_res_i,
    output wire [63:0] slice_res_q,
    output wire [3:0]  slice_last,
    output wire [3:0]  slice_flush,
    output wire [35:0] slice_bin,
    output wire [3:0]  slice_win,

    output wire        est_valid,
    output wire [15:0] est_res_i,
    output wire [15:0] est_res_q,
    output wire [11:0] est_dec_i,
    output wire [11:0] est_dec_q,
    output wire        est_last,
    output wire        est_flush,
    output wire [8:0]  est_bin,
    output wire        est_win
);

    // edge 1 input register
    reg        excl;
    reg [15:0] res_i;
    reg [15:0] res_q;
    reg [11:0] dec_i;
    reg [11:0] dec_q;
    reg [12:0] index;

    always @(posedge clk) begin
        if (reset) begin
            valid <= 1'b0;
            strobe <= 1'b0;
        end else begin
            valid <= ds_valid & ~core_busy;
            strobe <= mac_win_start;
        end
    end

    always @(posedge clk) begin
        sos <= ds_sos;
        excl <= ds_excl;
        res_i <= ds_res_i;
        res_q <= ds_res_q;
        dec_i <= ds_dec_i;
        dec_q <= ds_dec_q;
        index <= ds_index;
        sym_count <= mac_sym_count;
    end

    // bin rule
    // bin[9] marks bins 512 and above, whose subcarriers are dropped.
    reg [9:0] bin;
    reg [2:0] position;
    reg       bin_window;

    wire used = valid & ~excl;
    wire symbol_start = valid & sos;
    wire beyond = bin[9];
    wire take = used & (sos | ~beyond);
    wire last = used & ~sos & ~beyond & position == 3'd7;
    wire flush = symbol_start & position != 3'd0;
    wire drop = used & ~sos & beyond;
    wire first_of_bin = take & (sos | position == 3'd0);
    wire window_flag = sos ? win_next : win_now;

    always @(posedge clk) begin
        if (reset) begin
            bin <= 10'd0;
            position <= 3'd0;
        end else if (symbol_start) begin
            bin <= 10'd0;
            position <= {2'b00, used};
        end else if (used & ~beyond) begin
            position <= position + 3'd1;
            if (position == 3'd7)
                bin <= bin + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (first_of_bin)
            bin_window <= window_flag;
    end

    // index check
    reg        index_known;
    reg [12:0] index_expected;

    always @(posedge clk) begin
        if (reset)
            index_known <= 1'b0;
        else if (valid & sos)
            index_known <= 1'b1;
    end

    always @(posedge clk) begin
        if (valid)
            index_expected <= index + 13'd1;
    end

    // events
    always @(posedge clk) begin
        subc_drop <= drop;
        index_error <= valid & ~sos & index_known & index != index_expected;
    end

    // edge 2 copies, one per partition
    // The copies are kept apart so that each can be placed at its own
    // partition's pins.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            (* keep *) reg        copy_valid;
            (* keep *) reg [15:0] copy_res_i;
            (* keep *) reg [15:0] copy_res_q;
            (* keep *) reg        copy_last;
            (* keep *) reg        copy_flush;
            (* keep *) reg [8:0]  copy_bin;
            (* keep *) reg        copy_win;

            always @(posedge clk) begin
                copy_valid <= take;
                copy_res_i <= res_i;
                copy_res_q <= res_q;
                copy_last <= last;
                copy_flush <= flush;
                copy_bin <= bin[8:0];
                copy_win <= bin_window;
            end

            assign slice_valid[k] = copy_valid;
            assign slice_res_i[16*k+15:16*k] = copy_res_i;
            assign slice_res_q[16*k+15:16*k] = copy_res_q;
            assign slice_last[k] = copy_last;
            assign slice_flush[k] = copy_flush;
            assign slice_bin[9*k+8:9*k] = copy_bin;
            assign slice_win[k] = copy_win;
        end
    endgenerate

    (* keep *) reg        copy_valid;
    (* keep *) reg [15:0] copy_res_i;
    (* keep *) reg [15:0] copy_res_q;
    (* keep *) reg [11:0] copy_dec_i;
    (* keep *) reg [11:0] copy_dec_q;
    (* keep *) reg        copy_last;
    (* keep *) reg        copy_flush;
    (* keep *) reg [8:0]  copy_bin;
    (* keep *) reg        copy_win;

    always @(posedge clk) begin
        copy_valid <= take;
        copy_res_i <= res_i;
        copy_res_q <= res_q;
        copy_dec_i <= dec_i;
        copy_dec_q <= dec_q;
        copy_last <= last;
        copy_flush <= flush;
        copy_bin <= bin[8:0];
        copy_win <= bin_window;
    end

    assign est_valid = copy_valid;
    assign est_res_i = copy_res_i;
    assign est_res_q = copy_res_q;
    assign est_dec_i = copy_dec_i;
    assign est_dec_q = copy_dec_q;
    assign est_last = copy_last;
    assign est_flush = copy_flush;
    assign est_bin = copy_bin;
    assign est_win = copy_win;

endmodule
