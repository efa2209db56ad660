// Slice test: bin-rule stream through igs_slice, readout against a model
`include "igs_params.vh"

module tb_slice;

    localparam int LANES = `IGS_LANES;
    localparam int RING = 16;

    bit                 clk;
    logic               rst_n;
    logic               in_valid;
    logic [15:0]        in_res_i;
    logic [15:0]        in_res_q;
    logic               in_last;
    logic               in_flush;
    logic [8:0]         in_bin;
    logic               in_win;
    logic [12*LANES-1:0] ref_i;
    logic [12*LANES-1:0] ref_q;
    logic               rd_en;
    logic [8:0]         rd_bin;
    logic [0:0]         rd_lane;
    wire  [63:0]        rd_data;
    wire  [1:0]         scan_out;

    igs_slice dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (1'b0),
        .scan_in  (2'b00),
        .scan_out (scan_out),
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

    always #1 clk = ~clk;

    // Pin values for the next edge, set at the falling edge before it
    logic               next_rst_n;
    logic               next_valid;
    logic [15:0]        next_res_i;
    logic [15:0]        next_res_q;
    logic               next_last;
    logic               next_flush;
    logic [8:0]         next_bin;
    logic               next_win;
    logic [12*LANES-1:0] next_ref_i;
    logic [12*LANES-1:0] next_ref_q;
    logic               next_rd_en;
    logic [8:0]         next_rd_bin;
    logic [0:0]         next_rd_lane;

    int cycle;
    int errors;
    int words_checked;
    int nonzero_checked;
    int closes;

    always @(posedge clk) begin
        cycle++;
        rst_n <= next_rst_n;
        in_valid <= next_valid;
        in_res_i <= next_res_i;
        in_res_q <= next_res_q;
        in_last <= next_last;
        in_flush <= next_flush;
        in_bin <= next_bin;
        in_win <= next_win;
        ref_i <= next_ref_i;
        ref_q <= next_ref_q;
        rd_en <= next_rd_en;
        rd_bin <= next_rd_bin;
        rd_lane <= next_rd_lane;
    end

    task automatic tick();
        @(negedge clk);
    endtask

    task automatic idle();
        next_valid = 1'b0;
        next_last = 1'b0;
        next_flush = 1'b0;
        next_rd_en = 1'b0;
        next_res_i = 16'($urandom);
        next_res_q = 16'($urandom);
        next_bin = 9'($urandom);
        next_win = 1'($urandom);
        next_rd_bin = 9'($urandom);
        next_rd_lane = 1'($urandom);
    endtask

    // Model: exact sums per lane and bin
    longint sum_i [LANES][512];
    longint sum_q [LANES][512];
    longint presum_i [LANES];
    longint presum_q [LANES];

    // Bin rule state
    int used;
    bit window;
    bit bin_window;

    function automatic longint scaled(longint x);
        return (x + 64) >>> 7;
    endfunction

    // One valid subcarrier: apply the bin rule, drive the pins, update
    // the model
    task automatic subcarrier(bit sos, bit excluded, logic [15:0] res_i, logic [15:0] res_q,
                              logic [12*LANES-1:0] refs_i, logic [12*LANES-1:0] refs_q, bit sym_window);
        bit close;
        bit last;
        bit flush;
        logic [8:0] close_bin;
        bit close_window;
        bit used_here;
        idle();
        close = 1'b0;
        last = 1'b0;
        flush = 1'b0;
        close_bin = 9'd0;
        close_window = 1'b0;
        if (sos) begin
            if (used % 8 != 0 && used / 8 < 512) begin
                flush = 1'b1;
                close_bin = 9'(used / 8);
                close_window = bin_window;
                for (int l = 0; l < LANES; l++) begin
                    if (close_window) begin
                        sum_i[l][close_bin] += presum_i[l];
                        sum_q[l][close_bin] += presum_q[l];
                    end
                end
            end
            for (int l = 0; l < LANES; l++) begin
                presum_i[l] = 0;
                presum_q[l] = 0;
            end
            used = 0;
            window = sym_window;
        end
        used_here = !excluded && used / 8 < 512;
        if (!excluded) begin
            if (used % 8 == 0)
                bin_window = window;
            if (used_here) begin
                for (int l = 0; l < LANES; l++) begin
                    longint ri;
                    longint rq;
                    longint ci;
                    longint cq;
                    ri = longint'($signed(res_i));
                    rq = longint'($signed(res_q));
                    ci = longint'($signed(refs_i[12*l +: 12]));
                    cq = longint'($signed(refs_q[12*l +: 12]));
                    presum_i[l] += scaled(ri * ci + rq * cq);
                    presum_q[l] += scaled(rq * ci - ri * cq);
                end
                if (used % 8 == 7) begin
                    last = 1'b1;
                    close_bin = 9'(used / 8);
                    close_window = bin_window;
                    for (int l = 0; l < LANES; l++) begin
                        if (close_window) begin
                            sum_i[l][close_bin] += presum_i[l];
                            sum_q[l][close_bin] += presum_q[l];
                        end
                        presum_i[l] = 0;
                        presum_q[l] = 0;
                    end
                end
            end
            used++;
        end
        if ((last || flush) && close_window)
            closes++;
        next_valid = used_here;
        next_res_i = res_i;
        next_res_q = res_q;
        next_ref_i = refs_i;
        next_ref_q = refs_q;
        next_last = last;
        next_flush = flush;
        if (last || flush) begin
            next_bin = close_bin;
            next_win = close_window;
        end
        tick();
    endtask

    function automatic logic [11:0] random_ref();
        int v;
        v = int'($urandom % 4095) - 2047;
        return 12'(v);
    endfunction

    task automatic random_stream(int length);
        int remaining;
        bit sym_window;
        remaining = 0;
        sym_window = 1'b0;
        for (int n = 0; n < length; n++) begin
            bit sos;
            logic [12*LANES-1:0] refs_i;
            logic [12*LANES-1:0] refs_q;
            if ($urandom % 100 < 8) begin
                idle();
                tick();
                continue;
            end
            sos = remaining == 0;
            if (sos) begin
                int r;
                r = $urandom % 100;
                if (r < 50)
                    remaining = 1 + $urandom % 10;
                else if (r < 90)
                    remaining = 11 + $urandom % 60;
                else
                    remaining = 71 + $urandom % 400;
                sym_window = ($urandom % 100) < 80;
            end
            remaining--;
            for (int l = 0; l < LANES; l++) begin
                refs_i[12*l +: 12] = random_ref();
                refs_q[12*l +: 12] = random_ref();
            end
            subcarrier(sos, ($urandom % 100) < 15, 16'($urandom), 16'($urandom), refs_i, refs_q, sym_window);
        end
    endtask

    // Expected rd_data by edge
    bit          exp_valid [RING];
    logic [63:0] exp_word [RING];

    always @(negedge clk) begin : monitor
        int n;
        n = cycle % RING;
        if (exp_valid[n]) begin
            if (rd_data !== exp_word[n]) begin
                $display("ERROR: cycle %0d rd_data %h, expected %h", cycle, rd_data, exp_word[n]);
                errors++;
            end else begin
                words_checked++;
                if (exp_word[n] != 64'd0)
                    nonzero_checked++;
            end
            exp_valid[n] = 1'b0;
        end
        if (scan_out !== 2'b00) begin
            $display("ERROR: scan_out %b", scan_out);
            errors++;
        end
        if (errors > 20) begin
            $display("FAIL: tb_slice, too many errors");
            $finish;
        end
    end

    // Read every bin of every lane, one request every second cycle. The word
    // of a request on the pins at edge t0 is in rd_data from edge t0+3.
    task automatic readout();
        idle();
        repeat (12) tick();
        for (int b = 0; b < 512; b++) begin
            for (int l = 0; l < LANES; l++) begin
                logic [31:0] word_i;
                logic [31:0] word_q;
                if (sum_i[l][b] > 64'sh7fffffff || sum_i[l][b] < -64'sh80000000
                    || sum_q[l][b] > 64'sh7fffffff || sum_q[l][b] < -64'sh80000000) begin
                    $display("ERROR: lane %0d bin %0d sum out of 32-bit range", l, b);
                    errors++;
                end
                word_i = 32'(sum_i[l][b]);
                word_q = 32'(sum_q[l][b]);
                idle();
                next_rd_en = 1'b1;
                next_rd_bin = 9'(b);
                next_rd_lane = 1'(l);
                exp_valid[(cycle + 4) % RING] = 1'b1;
                exp_word[(cycle + 4) % RING] = {word_q, word_i};
                sum_i[l][b] = 0;
                sum_q[l][b] = 0;
                tick();
                idle();
                tick();
            end
        end
        repeat (6) tick();
    endtask

    task automatic reset_slice(int length);
        idle();
        next_rst_n = 1'b0;
        repeat (length) tick();
        next_rst_n = 1'b1;
        for (int l = 0; l < LANES; l++) begin
            presum_i[l] = 0;
            presum_q[l] = 0;
            for (int b = 0; b < 512; b++) begin
                sum_i[l][b] = 0;
                sum_q[l][b] = 0;
            end
        end
        used = 0;
        // The clearing runs for 256 cycles after the registered reset falls
        repeat (260) tick();
    endtask

    // Longest window at full scale: 255 symbols of 16 used subcarriers,
    // residual -32768 on both rails, lane 0 reference +2047 and lane 1
    // -2047, so every product is -1,048,064 or +1,048,064
    task automatic full_scale();
        logic [12*LANES-1:0] refs_i;
        logic [12*LANES-1:0] refs_q;
        for (int l = 0; l < LANES; l++) begin
            refs_i[12*l +: 12] = (l % 2 == 0) ? 12'sd2047 : -12'sd2047;
            refs_q[12*l +: 12] = (l % 2 == 0) ? 12'sd2047 : -12'sd2047;
        end
        for (int s = 0; s <= 255; s++) begin
            for (int n = 0; n < 16; n++) begin
                subcarrier(n == 0, 1'b0, 16'h8000, 16'h8000, refs_i, refs_q, s < 255);
                if (s == 255)
                    break;
            end
        end
        idle();
        tick();
        for (int l = 0; l < LANES; l++) begin
            longint expected;
            expected = (l % 2 == 0) ? -64'sd2138050560 : 64'sd2138050560;
            if (sum_i[l][0] != expected || sum_i[l][1] != expected) begin
                $display("ERROR: full-scale model sum %0d, expected %0d", sum_i[l][0], expected);
                errors++;
            end
        end
    endtask

    initial begin
        int length;
        int seed;
        cycle = 0;
        errors = 0;
        used = 0;
        window = 1'b0;
        bin_window = 1'b0;
        next_rst_n = 1'b0;
        next_ref_i = '0;
        next_ref_q = '0;
        idle();
        for (int i = 0; i < RING; i++)
            exp_valid[i] = 1'b0;
        seed = 7;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        reset_slice(8);

        // A few bins by hand: one symbol of 20 used subcarriers in a window
        begin
            logic [12*LANES-1:0] refs_i;
            logic [12*LANES-1:0] refs_q;
            for (int l = 0; l < LANES; l++) begin
                refs_i[12*l +: 12] = 12'(1000 + 7 * l);
                refs_q[12*l +: 12] = 12'(-300 - 11 * l);
            end
            for (int n = 0; n < 20; n++)
                subcarrier(n == 0, 1'b0, 16'(100 * n - 700), 16'(2000 - 33 * n), refs_i, refs_q, 1'b1);
            subcarrier(1'b1, 1'b1, 16'd0, 16'd0, refs_i, refs_q, 1'b0);
        end
        readout();
        readout();

        // Bin-rule stream with short symbols, then readout twice
        if (!$value$plusargs("stream=%d", length))
            length = 60000;
        random_stream(length);
        readout();
        readout();

        // Reset in mid-traffic
        random_stream(3000);
        reset_slice(8);
        readout();
        random_stream(3000);
        readout();

        full_scale();
        readout();

        $display("closes %0d, words checked %0d (%0d not zero)", closes, words_checked, nonzero_checked);
        if (errors == 0 && nonzero_checked > 0)
            $display("PASS: tb_slice");
        else
            $display("FAIL: tb_slice, %0d errors", errors);
        $finish;
    end

endmodule
