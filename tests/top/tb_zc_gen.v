// Reference generator against the Zadoff-Chu formula, computed directly
`timescale 1ns / 1ps

module tb_zc_gen;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         reset = 1'b1;
    reg  [11:0] root = 12'd1;
    reg  [11:0] len = 12'd3;
    reg  [22:0] scale = 23'd2796203;
    reg  [15:0] cover_code = 16'd0;
    reg         rebuild = 1'b0;
    reg         valid = 1'b0;
    reg         sos = 1'b0;
    reg  [3:0]  symbol = 4'd0;
    reg  [3:0]  symbol_next = 4'd0;
    wire        ready;
    wire [11:0] ref_i;
    wire [11:0] ref_q;

    igs_zc_gen dut (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .root        (root),
        .len         (len),
        .scale       (scale),
        .cover_code  (cover_code),
        .rebuild     (rebuild),
        .valid       (valid),
        .sos         (sos),
        .symbol      (symbol),
        .symbol_next (symbol_next),
        .ready       (ready),
        .ref_i       (ref_i),
        .ref_q       (ref_q)
    );

    integer errors = 0;
    integer checks = 0;
    integer inject = 0;
    integer seed = 7;

    // SIN table and expected value
    integer sin_table [0:256];
    integer k;

    initial begin
        for (k = 0; k <= 256; k = k + 1)
            sin_table[k] = $rtoi($floor(2047.0 * $sin(3.14159265358979323846 * k / 512.0) + 0.5));
    end

    reg [63:0] p64;
    reg [63:0] x64;
    integer expect_i;
    integer expect_q;

    task expected(input integer u, input integer n_len, input integer n, input integer s, input [15:0] code);
        integer cf;
        integer a;
        integer q;
        integer r;
        integer cosv;
        integer sinv;
        begin
            cf = n_len % 2;
            p64 = u;
            p64 = (p64 * n * (n + cf)) % (2 * n_len);
            x64 = (p64 * scale + 64'd8192) >> 14;
            a = x64 % 1024;
            q = a / 256;
            r = a % 256;
            case (q)
                0: begin cosv = sin_table[256 - r]; sinv = sin_table[r]; end
                1: begin cosv = -sin_table[r]; sinv = sin_table[256 - r]; end
                2: begin cosv = -sin_table[256 - r]; sinv = -sin_table[r]; end
                default: begin cosv = sin_table[r]; sinv = -sin_table[256 - r]; end
            endcase
            expect_i = cosv;
            expect_q = -sinv;
            if (code[s % 16]) begin
                expect_i = -expect_i;
                expect_q = -expect_q;
            end
        end
    endtask

    // configuration, as the register file does it
    integer build_cycles;
    integer longest_build = 0;

    task configure(input integer u, input integer n_len, input [15:0] code);
        begin
            @(negedge clk);
            root = u;
            len = n_len;
            scale = ((1 << 23) + n_len / 2) / n_len;
            cover_code = code;
            rebuild = 1'b1;
            @(negedge clk);
            rebuild = 1'b0;
            build_cycles = 1;
            if (ready !== 1'b0) begin
                errors = errors + 1;
                $display("FAIL ready did not fall after the write");
            end
            while (ready !== 1'b1) begin
                @(negedge clk);
                build_cycles = build_cycles + 1;
            end
            checks = checks + 1;
            if (build_cycles > longest_build)
                longest_build = build_cycles;
            if (build_cycles > 32) begin
                errors = errors + 1;
                $display("FAIL rebuild took %0d cycles", build_cycles);
            end
        end
    endtask

    // stream of symbols
    // Window symbol s counts from the first ds_sos; the sequencer's symbol and
    // symbol_next are modelled here.
    integer window_symbol;
    integer sub_index;
    integer gap_percent = 0;
    integer case_errors;

    task drive(input integer u, input integer n_len, input integer count, input first);
        integer i;
        begin
            i = 0;
            while (i < count) begin
                @(negedge clk);
                if (($random(seed) & 127) < gap_percent * 128 / 100) begin
                    valid = 1'b0;
                    sos = 1'b0;
                end else begin
                    valid = 1'b1;
                    sos = (i == 0) && first;
                    if (sos) begin
                        window_symbol = window_symbol + 1;
                        sub_index = 0;
                    end
                    expected(u, n_len, sub_index, window_symbol, cover_code);
                    @(posedge clk);
                    #0.1;
                    checks = checks + 1;
                    if (inject == 1 && checks == 100)
                        expect_i = expect_i + 1;
                    if ($signed(ref_i) !== expect_i || $signed(ref_q) !== expect_q) begin
                        errors = errors + 1;
                        case_errors = case_errors + 1;
                        if (case_errors < 6)
                            $display("FAIL u=%0d N=%0d s=%0d n=%0d got (%0d, %0d) expected (%0d, %0d)", u, n_len,
                                     window_symbol, sub_index, $signed(ref_i), $signed(ref_q), expect_i, expect_q);
                    end
                    if (sos) begin
                        symbol = symbol_next;
                        symbol_next = symbol_next + 4'd1;
                    end
                    sub_index = sub_index + 1;
                    i = i + 1;
                end
            end
            @(negedge clk);
            valid = 1'b0;
            sos = 1'b0;
        end
    endtask

    task start_window;
        begin
            window_symbol = -1;
            symbol = 4'd0;
            symbol_next = 4'd0;
            case_errors = 0;
        end
    endtask

    task symbols(input integer u, input integer n_len, input integer count, input integer max_len);
        integer j;
        integer length;
        begin
            for (j = 0; j < count; j = j + 1) begin
                length = 1 + ({$random(seed)} % max_len);
                drive(u, n_len, length, 1'b1);
            end
        end
    endtask

    task report(input [8*40-1:0] name);
        begin
            if (case_errors == 0)
                $display("PASS %0s", name);
            else
                $display("FAIL %0s (%0d mismatches)", name, case_errors);
        end
    endtask

    integer list_index;

    initial begin
        if ($test$plusargs("inject"))
            inject = 1;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // reset values: u = 1, N = 3
        build_cycles = 0;
        while (ready !== 1'b1) begin
            @(negedge clk);
            build_cycles = build_cycles + 1;
        end
        start_window;
        symbols(1, 3, 4, 12);
        report("reset values u=1 N=3");
        if (build_cycles > longest_build)
            longest_build = build_cycles;

        // N = 3840, u = 7, two full symbols with gaps
        configure(7, 3840, 16'h0000);
        start_window;
        gap_percent = 20;
        drive(7, 3840, 3840, 1'b1);
        drive(7, 3840, 3840, 1'b1);
        report("N=3840 u=7 two symbols");

        // odd length with a cover code over 40 symbols
        configure(5, 139, 16'ha5c3);
        start_window;
        symbols(5, 139, 40, 300);
        report("N=139 u=5 cover a5c3");

        // root above the length, odd and even
        configure(4000, 37, 16'h8001);
        start_window;
        symbols(4000, 37, 20, 90);
        report("N=37 u=4000 cover 8001");
        configure(4094, 4095, 16'h0f0f);
        start_window;
        symbols(4094, 4095, 3, 4095);
        report("N=4095 u=4094");
        configure(4095, 2, 16'h1234);
        start_window;
        symbols(4095, 2, 20, 9);
        report("N=2 u=4095");
        configure(0, 1000, 16'h0000);
        start_window;
        symbols(0, 1000, 3, 50);
        report("N=1000 u=0");

        // back-to-back ds_sos, symbols of one and two subcarriers
        configure(11, 3840, 16'h6b2d);
        start_window;
        gap_percent = 0;
        for (list_index = 0; list_index < 40; list_index = list_index + 1)
            drive(11, 3840, 1 + ($random(seed) & 1), 1'b1);
        drive(11, 3840, 20, 1'b1);
        report("back-to-back ds_sos, 1 and 2 subcarriers");

        // a partial symbol then a restart, with gaps
        gap_percent = 50;
        start_window;
        symbols(11, 3840, 30, 5);
        report("short symbols with gaps");

        // rebuild time
        if (longest_build > 32) begin
            errors = errors + 1;
            $display("FAIL rebuild took up to %0d cycles", longest_build);
        end else begin
            $display("PASS rebuild within 32 cycles (at most %0d)", longest_build);
        end

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS tb_zc_gen");
        else
            $display("FAIL tb_zc_gen");
        $finish;
    end

endmodule
