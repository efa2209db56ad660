// Window sequencer: strobe acceptance, window symbols and readout start.
// A strobe arms the engine, the next ds_sos opens the window, and the M-th
// ds_sos after it closes the window. Eight cycles later, once the estimator
// is neither reading out nor reporting, win_start goes out with B.
module igs_seq (
    input  wire       clk,
    input  wire       reset,

    input  wire       valid,
    input  wire       sos,
    input  wire       strobe,
    input  wire [7:0] sym_count,
    input  wire       enable,
    input  wire       gens_ready,
    input  wire       pattern_write,

    input  wire       close_last,
    input  wire       close_flush,
    input  wire       close_win,
    input  wire [8:0] close_bin,

    input  wire       st_clear_done,
    input  wire       st_readout,
    input  wire       st_report,

    output reg        core_busy,
    output reg        idle,
    output reg        armed,
    output reg        accum,
    output reg        done,
    output wire       win_now,
    output wire       win_next,
    output reg  [3:0] symbol,
    output wire [3:0] symbol_next,
    output reg        strobe_drop,
    output reg        win_start,
    output reg  [9:0] win_bins
);

    reg [7:0] symbols_left;
    reg [2:0] drain;
    reg [8:0] max_bin;
    reg       readout_wait;

    wire symbol_start = valid & sos;
    wire more = symbols_left != 8'd0;
    wire window_end = accum & symbol_start & ~more;

    // window flags for the subcarrier in the input register
    assign win_now = accum;
    assign win_next = armed | (accum & more);
    assign symbol_next = (accum & more) ? symbol + 4'd1 : 4'd0;

    // readout_wait covers the cycles between win_start and st_readout. A strobe
    // in the cycle of a pattern write is dropped, because the generator drops
    // its ready only on the next edge.
    wire readout_busy = readout_wait | st_readout;
    wire accept = strobe & enable & idle & ~readout_busy & gens_ready & ~pattern_write & sym_count != 8'd0;
    wire launch = done & drain == 3'd7 & ~readout_busy & ~st_report;

    // state
    always @(posedge clk) begin
        if (reset) begin
            core_busy <= 1'b1;
            idle <= 1'b0;
            armed <= 1'b0;
            accum <= 1'b0;
            done <= 1'b0;
            symbol <= 4'd0;
            readout_wait <= 1'b0;
            strobe_drop <= 1'b0;
            win_start <= 1'b0;
            win_bins <= 10'd0;
        end else begin
            if (core_busy & st_clear_done) begin
                core_busy <= 1'b0;
                idle <= 1'b1;
            end

            if (accept) begin
                idle <= 1'b0;
                armed <= 1'b1;
            end

            if (armed & symbol_start) begin
                armed <= 1'b0;
                accum <= 1'b1;
            end

            if (window_end) begin
                accum <= 1'b0;
                done <= 1'b1;
            end

            if (launch) begin
                done <= 1'b0;
                idle <= 1'b1;
            end

            if (symbol_start)
                symbol <= symbol_next;

            if (launch)
                readout_wait <= 1'b1;
            else if (st_readout)
                readout_wait <= 1'b0;

            strobe_drop <= strobe & ~accept;
            win_start <= launch;

            if (launch)
                win_bins <= {1'b0, max_bin} + 10'd1;
        end
    end

    // window length and drain
    always @(posedge clk) begin
        if (accept)
            symbols_left <= sym_count - 8'd1;
        else if (accum & symbol_start & more)
            symbols_left <= symbols_left - 8'd1;
    end

    always @(posedge clk) begin
        if (window_end)
            drain <= 3'd0;
        else if (drain != 3'd7)
            drain <= drain + 3'd1;
    end

    // largest bin closed in the window
    always @(posedge clk) begin
        if (accept)
            max_bin <= 9'd0;
        else if ((close_last | close_flush) & close_win & close_bin > max_bin)
            max_bin <= close_bin;
    end

endmodule
