`timescale 1ns / 1ps
`include "igs_params.vh"

// Unit testbench of the estimator partition
module tb_igs_est;

    localparam LANES = `IGS_LANES;
    localparam MAX_OPS = 65536;
    localparam MAX_WORDS = 8192;
    localparam MAX_READOUTS = 64;

    // Clock and pins
    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [15:0]  in_res_i = 16'd0;
    reg  [15:0]  in_res_q = 16'd0;
    reg  [11:0]  in_dec_i = 12'd0;
    reg  [11:0]  in_dec_q = 12'd0;
    reg          in_last = 1'b0;
    reg          in_flush = 1'b0;
    reg  [8:0]   in_bin = 9'd0;
    reg          in_win = 1'b0;
    reg  [255:0] rd_data = 256'd0;
    reg          win_start = 1'b0;
    reg  [9:0]   win_bins = 10'd0;
    reg          rpt_ready = 1'b0;
    wire         rd_en;
    wire [8:0]   rd_bin;
    wire [0:0]   rd_lane;
    wire         st_clear_done;
    wire         st_readout;
    wire         st_report;
    wire         rpt_valid;
    wire [63:0]  rpt_data;
    wire         rpt_last;
    wire [1:0]   scan_out;

    igs_est u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out),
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

    // Vectors
    reg [79:0]  ops [0:MAX_OPS-1];
    reg [255:0] slice_words [0:MAX_WORDS-1];
    reg [63:0]  power_words [0:MAX_WORDS-1];
    reg [64:0]  beats [0:MAX_WORDS-1];
    reg [31:0]  sizes [0:4];

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    // Readout bookkeeping, indexed by readout number
    integer readout = -1;
    integer bins_of [0:MAX_READOUTS-1];
    integer beat_base [0:MAX_READOUTS];
    integer power_base [0:MAX_READOUTS];

    // Slice model: request sampled at t0+1, answer driven from t0+3, and
    // noise on every other cycle so that a late or early sample shows
    reg       request_1;
    reg [8:0] request_bin_1;
    reg       request_lane_1;
    reg       request_2;
    reg [8:0] request_bin_2;
    reg       request_lane_2;
    integer   last_request = -10;
    integer   slice_index;

    always @(posedge clk) begin
        request_1 <= rd_en;
        request_bin_1 <= rd_bin;
        request_lane_1 <= rd_lane;
        request_2 <= request_1;
        request_bin_2 <= request_bin_1;
        request_lane_2 <= request_lane_1;
        if (request_2) begin
            slice_index = beat_base[readout] + request_bin_2 * LANES + request_lane_2;
            rd_data <= slice_words[slice_index];
        end else begin
            rd_data <= {$random, $random, $random, $random, $random, $random, $random, $random};
        end
        if (rd_en === 1'b1) begin
            if (cycle - last_request < 2)
                fail("slice requests closer than two cycles");
            if (!st_readout)
                fail("slice request outside RO_READ");
            if (rd_bin >= bins_of[readout])
                fail("slice request beyond B");
            last_request = cycle;
        end
    end

    // Own power words, checked where the readout captures them
    integer power_count = 0;

    always @(posedge clk) begin
        if (u_dut.u_readout.power_capture === 1'b1) begin
            if (u_dut.power_rd_word !== power_words[power_base[readout] + power_count]) begin
                fail("power word");
                $display("  readout %0d bin %0d: got %h expected %h", readout, power_count,
                         u_dut.power_rd_word, power_words[power_base[readout] + power_count]);
            end
            power_count = power_count + 1;
        end
    end

    // Sink: rpt_ready patterns
    integer ready_mode = 0;
    integer burst_left = 0;

    always @(posedge clk) begin
        case (ready_mode)
            0: rpt_ready <= 1'b1;
            1: rpt_ready <= $random & 1;
            2: rpt_ready <= (($random & 7) == 0);
            default: begin
                if (burst_left == 0) begin
                    burst_left = ($random & 15) + 1;
                    rpt_ready <= ~rpt_ready;
                end else begin
                    burst_left = burst_left - 1;
                end
            end
        endcase
    end

    // Report checker: every beat once and in order, held while it waits
    integer beat = 0;
    integer report_beats = 0;
    integer beats_total;
    reg     waiting = 1'b0;
    reg [64:0] waiting_beat;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            waiting <= 1'b0;
        end else begin
            if (waiting) begin
                if (rpt_valid !== 1'b1)
                    fail("rpt_valid fell before its beat was taken");
                else if ({rpt_last, rpt_data} !== waiting_beat)
                    fail("beat changed while waiting");
            end
            if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
                if (beat >= beats_total) begin
                    fail("beat after the last one");
                end else if ({rpt_last, rpt_data} !== beats[beat]) begin
                    fail("beat value");
                    $display("  beat %0d (readout %0d, bin %0d, lane %0d): got %b %h expected %b %h",
                             beat, readout, report_beats / LANES, report_beats % LANES,
                             rpt_last, rpt_data, beats[beat][64], beats[beat][63:0]);
                end
                beat = beat + 1;
                report_beats = report_beats + 1;
            end
            waiting <= (rpt_valid === 1'b1) && (rpt_ready !== 1'b1);
            waiting_beat <= {rpt_last, rpt_data};
        end
    end

    // Nothing is shown in reset or while the banks are cleared. The
    // partition registers rst_n at its pin, so rpt_valid falls on the edge
    // after the registered reset rises.
    reg reset_held = 1'b0;

    always @(posedge clk) begin
        reset_held <= (u_dut.rst === 1'b1);
        if (cycle > 1 && rpt_valid !== 1'b0 && (reset_held || (u_dut.rst !== 1'b1 && st_clear_done !== 1'b1)))
            fail("rpt_valid in reset or clearing");
    end

    // Phase timing
    integer read_start;
    integer read_cycles;
    integer report_start;
    integer report_cycles;
    reg     read_seen = 1'b0;
    reg     report_seen = 1'b0;

    always @(posedge clk) begin
        if (win_start === 1'b1)
            read_start = cycle;
        if (st_readout === 1'b1)
            read_seen <= 1'b1;
        if (read_seen && st_readout === 1'b0 && rst_n === 1'b1) begin
            read_seen <= 1'b0;
            read_cycles = cycle - read_start;
            $display("readout %0d: B %0d, RO_READ %0d cycles", readout, bins_of[readout], read_cycles);
            if (read_cycles < 2 * LANES * bins_of[readout] || read_cycles > 12 * bins_of[readout] + 64) begin
                fail("RO_READ length");
                $display("  B %0d: %0d cycles", bins_of[readout], read_cycles);
            end
        end
        if (st_report === 1'b1 && !report_seen) begin
            report_seen <= 1'b1;
            report_start = cycle;
        end
        if (report_seen && st_report === 1'b0) begin
            report_seen <= 1'b0;
            report_cycles = cycle - report_start;
            $display("readout %0d: RO_REPORT %0d cycles, %0d beats, sink mode %0d", readout, report_cycles,
                     report_beats, ready_mode);
            if (ready_mode == 0 && rst_n === 1'b1 && report_cycles > LANES * bins_of[readout] + 16) begin
                fail("RO_REPORT length with rpt_ready held");
                $display("  B %0d: %0d cycles", bins_of[readout], report_cycles);
            end
        end
    end

    // Driver
    integer op_index;
    integer op_count;
    integer wait_cycles;
    integer clear_cycles;
    integer reset_length;
    integer reset_after;
    reg [79:0] op;

    task wait_cleared;
        begin
            clear_cycles = 0;
            while (st_clear_done !== 1'b1) begin
                @(posedge clk);
                clear_cycles = clear_cycles + 1;
            end
            if (clear_cycles < 256 || clear_cycles > 260)
                fail("clearing length");
            $display("cleared %0d cycles after reset release", clear_cycles);
        end
    endtask

    initial begin
        $readmemh("ops.hex", ops);
        $readmemh("slice.hex", slice_words);
        $readmemh("power.hex", power_words);
        $readmemh("beats.hex", beats);
        $readmemh("sizes.hex", sizes);
        op_count = sizes[0];
        beats_total = sizes[3];
        beat_base[0] = 0;
        power_base[0] = 0;

        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        wait_cleared;

        for (op_index = 0; op_index < op_count; op_index = op_index + 1) begin
            op = ops[op_index];
            case (op[79:76])
                4'd0: begin
                    in_valid <= op[68];
                    in_last <= op[67];
                    in_flush <= op[66];
                    in_win <= op[65];
                    in_bin <= op[64:56];
                    in_res_i <= op[55:40];
                    in_res_q <= op[39:24];
                    in_dec_i <= op[23:12];
                    in_dec_q <= op[11:0];
                    @(posedge clk);
                end
                4'd1: begin
                    in_valid <= 1'b0;
                    in_last <= 1'b0;
                    in_flush <= 1'b0;
                    while (st_readout !== 1'b0 || st_report !== 1'b0)
                        @(posedge clk);
                    @(posedge clk);
                    readout = readout + 1;
                    bins_of[readout] = op[9:0];
                    beat_base[readout + 1] = beat_base[readout] + LANES * op[9:0];
                    power_base[readout + 1] = power_base[readout] + op[9:0];
                    beat = beat_base[readout];
                    report_beats = 0;
                    power_count = 0;
                    ready_mode = op[13:12];
                    win_start <= 1'b1;
                    win_bins <= op[9:0];
                    @(posedge clk);
                    win_start <= 1'b0;
                    win_bins <= $random;
                    wait_cycles = 0;
                    while (st_report !== 1'b1 && wait_cycles < 20000) begin
                        @(posedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    if (power_count != bins_of[readout])
                        fail("power word count");
                end
                4'd2: begin
                    reset_length = op[7:0];
                    reset_after = op[23:12];
                    in_valid <= 1'b0;
                    in_last <= 1'b0;
                    in_flush <= 1'b0;
                    while (st_report === 1'b1 && report_beats < reset_after)
                        @(posedge clk);
                    rst_n <= 1'b0;
                    repeat (2) @(posedge clk);
                    #0.1;
                    if (rpt_valid !== 1'b0)
                        fail("rpt_valid after reset reached the partition");
                    repeat (reset_length - 2) @(posedge clk);
                    rst_n <= 1'b1;
                    if (readout >= 0)
                        beat = beat_base[readout + 1];
                    wait_cleared;
                end
                default: begin
                    in_valid <= 1'b0;
                    wait_cycles = 0;
                    while ((st_readout !== 1'b0 || st_report !== 1'b0) && wait_cycles < 50000) begin
                        @(posedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    repeat (10) @(posedge clk);
                    op_index = op_count;
                end
            endcase
        end

        if (beat != beats_total)
            fail("not every beat was reported");
        if (readout + 1 != sizes[4])
            fail("readout count");
        if (errors == 0) begin
            $display("PASS igs_est: %0d readouts, %0d beats, %0d cycles", readout + 1, beat, cycle);
        end else begin
            $display("FAIL igs_est: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL igs_est: timeout");
        $finish;
    end

endmodule
