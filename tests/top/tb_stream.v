// Bin rule and window sequencer of igs_top against a cycle model of the rules
`timescale 1ns / 1ps

module tb_stream;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    always #0.5 clk = ~clk;
    always #5.0015 pclk = ~pclk;

    integer errors = 0;
    integer checks = 0;
    integer seed = 11;

    reg        rst_n = 1'b0;
    reg        presetn = 1'b0;
    reg        ds_valid = 1'b0;
    reg [15:0] ds_res_i = 16'd0;
    reg [15:0] ds_res_q = 16'd0;
    reg [11:0] ds_dec_i = 12'd0;
    reg [11:0] ds_dec_q = 12'd0;
    reg [12:0] ds_index = 13'd0;
    reg        ds_sos = 1'b0;
    reg        ds_excl = 1'b0;
    reg        mac_win_start = 1'b0;
    reg [7:0]  mac_sym_count = 8'd0;
    reg        rpt_ready = 1'b1;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        rpt_last;
    wire [12:0] scan_out;

    `include "apb_master.vh"

    igs_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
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
        .rpt_valid     (rpt_valid),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .rpt_ready     (rpt_ready),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_sel       (apb_sel),
        .apb_enable    (apb_enable),
        .apb_write     (apb_write),
        .apb_addr      (apb_addr),
        .apb_wdata     (apb_wdata),
        .apb_rdata     (apb_rdata),
        .apb_ready     (apb_ready),
        .apb_slverr    (apb_slverr),
        .scan_en       (1'b0),
        .scan_in       (13'd0),
        .scan_out      (scan_out)
    );

    // model of the rules, one step per clk edge
    localparam CLEAR = 0;
    localparam IDLE = 1;
    localparam ARMED = 2;
    localparam ACCUM = 3;
    localparam DONE = 4;

    reg        e1_valid = 1'b0;
    reg        e1_sos = 1'b0;
    reg        e1_excl = 1'b0;
    reg [15:0] e1_res_i;
    reg [15:0] e1_res_q;
    reg [11:0] e1_dec_i;
    reg [11:0] e1_dec_q;
    reg [12:0] e1_index;
    reg        e1_strobe = 1'b0;
    reg [7:0]  e1_count;

    integer m_state = CLEAR;
    integer m_left = 0;
    integer m_drain = 0;
    integer m_max_bin = 0;
    reg     m_readout_wait = 1'b0;
    integer m_bin = 0;
    integer m_pos = 0;
    reg     m_bin_window = 1'b0;
    reg     m_index_known = 1'b0;
    integer m_index_next = 0;
    integer m_strobe_drops = 0;
    integer m_subc_drops = 0;
    integer m_index_errors = 0;

    reg        x_valid = 1'b0;
    reg        x_last = 1'b0;
    reg        x_flush = 1'b0;
    reg [8:0]  x_bin;
    reg        x_win;
    reg [15:0] x_res_i;
    reg [15:0] x_res_q;
    reg [11:0] x_dec_i;
    reg [11:0] x_dec_q;
    reg        x_win_start = 1'b0;
    reg [9:0]  x_win_bins;

    // coverage
    integer strobes_in [0:12];
    integer opening_flushes = 0;
    integer closing_flushes = 0;
    integer windows_started = 0;
    integer index_k;

    initial begin
        for (index_k = 0; index_k < 13; index_k = index_k + 1)
            strobes_in[index_k] = 0;
    end

    reg     used;
    reg     start;
    reg     win_flag;
    reg     accept;
    reg     readout_busy;
    integer strobe_case;

    always @(posedge clk) begin
        if (dut.core_reset) begin
            m_state <= CLEAR;
            m_bin <= 0;
            m_pos <= 0;
            m_readout_wait <= 1'b0;
            m_index_known <= 1'b0;
            m_strobe_drops <= 0;
            m_subc_drops <= 0;
            m_index_errors <= 0;
            x_valid <= 1'b0;
            x_last <= 1'b0;
            x_flush <= 1'b0;
            x_win_start <= 1'b0;
            e1_valid <= 1'b0;
            e1_strobe <= 1'b0;
        end else begin
            used = e1_valid & ~e1_excl;
            start = e1_valid & e1_sos;
            win_flag = e1_sos ? (m_state == ARMED || (m_state == ACCUM && m_left > 0)) : m_state == ACCUM;

            // bin rule
            x_valid <= used && (e1_sos || m_bin < 512);
            x_last <= used && !e1_sos && m_bin < 512 && m_pos == 7;
            x_flush <= start && m_pos != 0;
            x_bin <= m_bin;
            x_win <= m_bin_window;
            x_res_i <= e1_res_i;
            x_res_q <= e1_res_q;
            x_dec_i <= e1_dec_i;
            x_dec_q <= e1_dec_q;
            if (((used && !e1_sos && m_bin < 512 && m_pos == 7) || (start && m_pos != 0)) && m_bin_window && m_bin > m_max_bin)
                m_max_bin <= m_bin;
            if (start && m_pos != 0 && m_state == ARMED)
                opening_flushes = opening_flushes + 1;
            if (start && m_pos != 0 && m_state == ACCUM && m_left == 0)
                closing_flushes = closing_flushes + 1;
            if (start) begin
                m_bin <= 0;
                m_pos <= used ? 1 : 0;
                if (used)
                    m_bin_window <= win_flag;
            end else if (used && m_bin < 512) begin
                if (m_pos == 0)
                    m_bin_window <= win_flag;
                m_pos <= (m_pos + 1) % 8;
                if (m_pos == 7)
                    m_bin <= m_bin + 1;
            end else if (used) begin
                m_subc_drops <= m_subc_drops + 1;
            end

            // index check
            if (e1_valid && !e1_sos && m_index_known && e1_index != m_index_next)
                m_index_errors <= m_index_errors + 1;
            if (e1_valid) begin
                m_index_known <= 1'b1;
                m_index_next <= (e1_index + 1) % 8192;
            end

            // strobes
            readout_busy = m_readout_wait || dut.st_readout;
            accept = e1_strobe && dut.ctrl_enable && m_state == IDLE && !readout_busy && dut.gens_ready &&
                     !(|dut.pattern_write) && e1_count != 0;
            if (e1_strobe) begin
                if (m_state != IDLE)
                    strobe_case = m_state == CLEAR ? 0 : (m_state == ARMED ? 1 : (m_state == ACCUM ? 2 : 3));
                else if (!dut.ctrl_enable)
                    strobe_case = 4;
                else if (e1_count == 0)
                    strobe_case = 5;
                else if (m_readout_wait)
                    strobe_case = 6;
                else if (dut.st_readout)
                    strobe_case = 7;
                else if (!dut.gens_ready)
                    strobe_case = 8;
                else if (|dut.pattern_write)
                    strobe_case = 9;
                else if (dut.st_report)
                    strobe_case = 10;
                else
                    strobe_case = 11;
                strobes_in[strobe_case] = strobes_in[strobe_case] + 1;
                if (!accept)
                    m_strobe_drops <= m_strobe_drops + 1;
            end

            // window sequence
            x_win_start <= 1'b0;
            if (m_readout_wait && dut.st_readout)
                m_readout_wait <= 1'b0;
            case (m_state)
                CLEAR: begin
                    if (dut.st_clear_done)
                        m_state <= IDLE;
                end
                IDLE: begin
                    if (accept) begin
                        m_state <= ARMED;
                        m_left <= e1_count - 1;
                        m_max_bin <= 0;
                    end
                end
                ARMED: begin
                    if (start)
                        m_state <= ACCUM;
                end
                ACCUM: begin
                    if (start) begin
                        if (m_left == 0) begin
                            m_state <= DONE;
                            m_drain <= 0;
                        end else begin
                            m_left <= m_left - 1;
                        end
                    end
                end
                default: begin
                    if (m_drain < 7)
                        m_drain <= m_drain + 1;
                    else if (!readout_busy && !dut.st_report) begin
                        m_state <= IDLE;
                        m_readout_wait <= 1'b1;
                        x_win_start <= 1'b1;
                        x_win_bins <= m_max_bin + 1;
                        windows_started = windows_started + 1;
                    end
                end
            endcase

            // edge 1 register
            e1_valid <= ds_valid && m_state != CLEAR;
            e1_sos <= ds_sos;
            e1_excl <= ds_excl;
            e1_res_i <= ds_res_i;
            e1_res_q <= ds_res_q;
            e1_dec_i <= ds_dec_i;
            e1_dec_q <= ds_dec_q;
            e1_index <= ds_index;
            e1_strobe <= mac_win_start;
            e1_count <= mac_sym_count;
        end
    end

    // compare after every edge
    integer state_now;
    integer mismatches = 0;

    task mismatch(input [8*32-1:0] what);
        begin
            errors = errors + 1;
            mismatches = mismatches + 1;
            if (mismatches < 12)
                $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    always @(negedge clk) begin
        if (!dut.core_reset && rst_n) begin
            checks = checks + 1;
            state_now = dut.u_seq.core_busy ? CLEAR : dut.u_seq.idle ? IDLE : dut.u_seq.armed ? ARMED :
                        dut.u_seq.accum ? ACCUM : dut.u_seq.done ? DONE : 9;
            if (state_now != m_state)
                mismatch("sequencer state");
            if (dut.u_est.in_valid !== x_valid || dut.u_est.in_last !== x_last || dut.u_est.in_flush !== x_flush)
                mismatch("close events");
            if ((x_last || x_flush) && (dut.u_est.in_bin !== x_bin || dut.u_est.in_win !== x_win))
                mismatch("close bin or window flag");
            if (x_valid && (dut.u_est.in_res_i !== x_res_i || dut.u_est.in_res_q !== x_res_q ||
                            dut.u_est.in_dec_i !== x_dec_i || dut.u_est.in_dec_q !== x_dec_q))
                mismatch("stream data");
            if (dut.win_start !== x_win_start || (x_win_start && dut.win_bins !== x_win_bins))
                mismatch("win_start or win_bins");
            for (index_k = 0; index_k < 4; index_k = index_k + 1) begin
                if (dut.slice_valid[index_k] !== dut.est_valid || dut.slice_last[index_k] !== dut.est_last ||
                    dut.slice_flush[index_k] !== dut.est_flush || dut.slice_win[index_k] !== dut.est_win ||
                    dut.slice_bin[9*index_k+:9] !== dut.est_bin || dut.slice_res_i[16*index_k+:16] !== dut.est_res_i ||
                    dut.slice_res_q[16*index_k+:16] !== dut.est_res_q)
                    mismatch("partition copies differ");
            end
        end
    end

    // reference routing: lane l of slice k carries pattern 4l + k
    always @(negedge clk) begin
        if (dut.u_slice_0.ref_i !== {dut.g_gen[4].u_gen.ref_i, dut.g_gen[0].u_gen.ref_i} ||
            dut.u_slice_1.ref_q !== {dut.g_gen[5].u_gen.ref_q, dut.g_gen[1].u_gen.ref_q} ||
            dut.u_slice_2.ref_i !== {dut.g_gen[6].u_gen.ref_i, dut.g_gen[2].u_gen.ref_i} ||
            dut.u_slice_3.ref_q !== {dut.g_gen[7].u_gen.ref_q, dut.g_gen[3].u_gen.ref_q})
            mismatch("reference routing");
    end

    // stream source
    // Fields other than ds_valid are random in idle cycles.
    integer symbol_length = 20;
    integer excl_percent = 20;
    integer gap_percent = 20;
    integer bad_index_percent = 0;
    reg     stream_on = 1'b0;
    integer position = 0;
    integer next_index = 0;
    integer index_value;

    always @(negedge clk) begin
        if (!stream_on) begin
            ds_valid <= 1'b0;
        end else if (({$random(seed)} % 100) < gap_percent) begin
            ds_valid <= 1'b0;
            ds_sos <= $random(seed);
            ds_excl <= $random(seed);
            ds_index <= $random(seed);
        end else begin
            ds_valid <= 1'b1;
            ds_sos <= position == 0;
            ds_excl <= ({$random(seed)} % 100) < excl_percent;
            ds_res_i <= $random(seed);
            ds_res_q <= $random(seed);
            ds_dec_i <= $random(seed);
            ds_dec_q <= $random(seed);
            index_value = position == 0 ? {$random(seed)} % 8192 : next_index;
            if (({$random(seed)} % 1000) < bad_index_percent * 10)
                index_value = {$random(seed)} % 8192;
            ds_index <= index_value;
            next_index = (index_value + 1) % 8192;
            position = position + 1 >= symbol_length ? 0 : position + 1;
        end
    end

    // strobe source
    integer strobe_percent = 0;

    always @(negedge clk) begin
        if (({$random(seed)} % 1000) < strobe_percent) begin
            mac_win_start <= 1'b1;
            mac_sym_count <= ({$random(seed)} % 8) == 0 ? 8'd0 : 1 + ({$random(seed)} % 4);
        end else begin
            mac_win_start <= 1'b0;
            mac_sym_count <= $random(seed);
        end
    end

    // report sink with stalls
    always @(negedge clk) begin
        rpt_ready <= ({$random(seed)} % 4) != 0;
    end

    task counter_check(input [11:0] addr, input integer expected, input [8*16-1:0] name);
        begin
            apb_read(addr);
            checks = checks + 1;
            if (apb_result !== expected) begin
                errors = errors + 1;
                $display("FAIL %0s read %0d, expected %0d", name, apb_result, expected);
            end else begin
                $display("PASS %0s = %0d", name, expected);
            end
        end
    endtask

    integer step;
    integer length_pick;

    initial begin
        position = 0;
        repeat (20) @(negedge clk);
        presetn = 1'b1;
        rst_n = 1'b1;

        // strobes while clearing
        repeat (5) @(negedge clk);
        force mac_win_start = 1'b1;
        force mac_sym_count = 8'd2;
        @(negedge clk);
        release mac_win_start;
        release mac_sym_count;
        wait (dut.st_clear_done === 1'b1);
        repeat (4) @(posedge pclk);
        apb_write_expect(12'h004, 32'd1, 1'b0);

        // random stream with random strobes
        stream_on = 1'b1;
        strobe_percent = 8;
        for (step = 0; step < 400; step = step + 1) begin
            length_pick = {$random(seed)} % 10;
            symbol_length = length_pick < 3 ? 1 + ({$random(seed)} % 3) : (length_pick < 8 ? 1 + ({$random(seed)} % 60) : 1 + ({$random(seed)} % 900));
            dut.u_est.readout_delay = 1 + ({$random(seed)} % 4);
            dut.u_est.readout_extra = {$random(seed)} % 40;
            repeat (40 + ({$random(seed)} % 200)) @(negedge clk);
            if (step % 25 == 7) begin
                @(posedge pclk);
                apb_write_word(12'h100 + 16 * ({$random(seed)} % 8), 1 + ({$random(seed)} % 100));
            end
            if (step % 50 == 20)
                apb_write_word(12'h004, 32'd0);
            if (step % 50 == 30)
                apb_write_word(12'h004, 32'd1);
        end

        // strobe in the cycle of a pattern write, and while the generator rebuilds
        strobe_percent = 0;
        symbol_length = 50;
        wait (m_state == IDLE && !m_readout_wait && !dut.st_readout);
        @(posedge pclk);
        fork
            apb_write_word(12'h10c, 32'h0000_5a5a);
            begin
                wait (dut.u_regs.u_sync_request.stage1 === 1'b1);
                @(negedge clk);
                force mac_win_start = 1'b1;
                force mac_sym_count = 8'd1;
                @(negedge clk);
                release mac_win_start;
                release mac_sym_count;
                repeat (10) @(negedge clk);
                force mac_win_start = 1'b1;
                @(negedge clk);
                release mac_win_start;
            end
        join
        repeat (400) @(negedge clk);

        // long symbols: bins beyond 511 are dropped
        strobe_percent = 0;
        symbol_length = 4400;
        excl_percent = 5;
        gap_percent = 5;
        repeat (20000) @(negedge clk);

        // index errors
        symbol_length = 30;
        bad_index_percent = 3;
        repeat (3000) @(negedge clk);
        stream_on = 1'b0;
        repeat (40) @(negedge clk);
        wait (dut.u_est.st_report === 1'b0 && dut.u_est.st_readout === 1'b0);
        repeat (20) @(negedge clk);

        counter_check(12'h00c, m_strobe_drops, "STROBE_DROPS");
        counter_check(12'h010, m_subc_drops, "SUBC_DROPS");
        counter_check(12'h014, m_index_errors, "INDEX_ERRORS");

        $display("strobes by state: clear %0d armed %0d accum %0d done %0d", strobes_in[0], strobes_in[1],
                 strobes_in[2], strobes_in[3]);
        $display("strobes in idle: disabled %0d zero count %0d before readout %0d readout %0d", strobes_in[4],
                 strobes_in[5], strobes_in[6], strobes_in[7]);
        $display("strobes in idle: generator rebuilding %0d pattern write %0d report %0d accepted plain %0d",
                 strobes_in[8], strobes_in[9], strobes_in[10], strobes_in[11]);
        $display("windows %0d, opening flushes %0d, closing flushes %0d", windows_started, opening_flushes,
                 closing_flushes);
        if (opening_flushes == 0 || closing_flushes == 0) begin
            errors = errors + 1;
            $display("FAIL window edges with partial bins were not covered");
        end
        for (index_k = 0; index_k < 12; index_k = index_k + 1) begin
            if (strobes_in[index_k] == 0) begin
                errors = errors + 1;
                $display("FAIL no strobe covered case %0d", index_k);
            end
        end
        if (mismatches == 0)
            $display("PASS cycle model: bin rule, closes, window flags, sequencer, copies (%0d cycles)", checks);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS tb_stream");
        else
            $display("FAIL tb_stream");
        $finish;
    end

endmodule
