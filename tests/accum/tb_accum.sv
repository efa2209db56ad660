// Accumulate schedule test for igs_accum
module tb_accum;

    parameter int FIELDS = 0;
    parameter int CLOSES = 6;

    localparam int RING = 64;
    localparam int MAX_LABELINGS = 4096;
    localparam int GAP_MAX = 5;
    localparam int PATTERN_SPACING = 8;

    bit          clk;
    logic        rst;
    logic        ev_valid;
    logic [8:0]  ev_bin;
    logic [63:0] ev_inc;
    logic        rd_req;
    logic [8:0]  rd_bin;
    wire  [63:0] rd_word;
    wire         clear_done;

    igs_accum #(.FIELDS(FIELDS)) dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .ev_valid   (ev_valid),
        .ev_bin     (ev_bin),
        .ev_inc     (ev_inc),
        .rd_req     (rd_req),
        .rd_bin     (rd_bin),
        .rd_word    (rd_word),
        .clear_done (clear_done)
    );

    always #1 clk = ~clk;

    // Stimulus by edge number, modulo the ring
    bit          ring_ev [RING];
    logic [8:0]  ring_ev_bin [RING];
    bit          ring_inc_valid [RING];
    logic [63:0] ring_inc [RING];
    bit          ring_rd [RING];
    logic [8:0]  ring_rd_bin [RING];

    // Expected bank writes and readout words by edge number
    bit   [1:0]  exp_write [RING];
    logic [7:0]  exp_write_addr [RING];
    logic [63:0] exp_write_data [RING];
    bit          exp_read [RING];
    logic [63:0] exp_read_data [RING];

    logic [63:0] model [512];
    int          last_close [512];

    // Reads owed by closes that need one: bank, address and the two edges
    // on which it may come
    localparam int PENDING = 8;
    bit          pending [2][PENDING];
    logic [7:0]  pending_addr [2][PENDING];
    int          pending_edge [2][PENDING];
    bit          exp_read_request [RING];
    bit   [1:0]  exp_read_bank [RING];
    logic [7:0]  exp_read_addr [RING];

    int  cycle;
    int  errors;
    int  writes_checked;
    int  reads_checked;
    int  closes;
    int  patterns;
    int  rejected;
    int  unschedulable;
    int  clear_start;
    int  reset_start;
    bit  rst_drive;
    bit  loose;
    bit  slot_error_seen;
    bit  slot_error_ever;

    function automatic logic [63:0] add_word(logic [63:0] a, logic [63:0] b);
        logic [63:0] s;
        if (FIELDS == 0) begin
            s[31:0] = a[31:0] + b[31:0];
            s[63:32] = a[63:32] + b[63:32];
        end else begin
            s[31:0] = a[31:0] + b[31:0];
            s[52:32] = a[52:32] + b[52:32];
            s[63:53] = a[63:53] + b[63:53];
        end
        return s;
    endfunction

    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    // Inputs change at the edge as if driven from registers. The test
    // schedules them half a cycle ahead, at the falling edge.
    always @(posedge clk) begin : drive
        int slot;
        cycle++;
        slot = cycle % RING;
        rst <= rst_drive;
        ev_valid <= ring_ev[slot] && !rst;
        ev_bin <= ring_ev[slot] ? ring_ev_bin[slot] : 9'($urandom);
        ev_inc <= ring_inc_valid[slot] ? ring_inc[slot] : random_word();
        rd_req <= ring_rd[slot] && !rst;
        rd_bin <= ring_rd[slot] ? ring_rd_bin[slot] : 9'($urandom);
        ring_ev[slot] = 1'b0;
        ring_inc_valid[slot] = 1'b0;
        ring_rd[slot] = 1'b0;
        if (rst_drive && !rst)
            reset_start = cycle;
        if (!rst_drive && rst)
            clear_start = cycle;
    end

    task automatic tick();
        @(negedge clk);
    endtask

    task automatic ticks(int count);
        repeat (count) tick();
    endtask

    task automatic schedule_close(int edge_number, logic [8:0] bin);
        logic [63:0] inc;
        int slot;
        slot = edge_number % RING;
        if (ring_ev[slot] || exp_write[(edge_number + 5) % RING] != 2'b00) begin
            $display("ERROR: test scheduled two closes on edge %0d", edge_number);
            errors++;
        end
        inc = random_word();
        ring_ev[slot] = 1'b1;
        ring_ev_bin[slot] = bin;
        ring_inc_valid[(edge_number + 3) % RING] = 1'b1;
        ring_inc[(edge_number + 3) % RING] = inc;
        model[bin] = add_word(model[bin], inc);
        if (edge_number - last_close[bin] > 5)
            add_pending(bin, edge_number + 1);
        last_close[bin] = edge_number;
        exp_write[(edge_number + 5) % RING] = 2'b01 << bin[0];
        exp_write_addr[(edge_number + 5) % RING] = bin[8:1];
        exp_write_data[(edge_number + 5) % RING] = model[bin];
        closes++;
    endtask

    task automatic add_pending(logic [8:0] bin, int edge_number);
        for (int i = 0; i < PENDING; i++) begin
            if (!pending[bin[0]][i]) begin
                pending[bin[0]][i] = 1'b1;
                pending_addr[bin[0]][i] = bin[8:1];
                pending_edge[bin[0]][i] = edge_number;
                return;
            end
        end
        $display("ERROR: too many reads pending");
        errors++;
    endtask

    // Read and clear one bin; requests go out every second cycle
    task automatic read_bin(logic [8:0] bin);
        int edge_number;
        edge_number = cycle + 1;
        ring_rd[edge_number % RING] = 1'b1;
        ring_rd_bin[edge_number % RING] = bin;
        exp_read_request[(edge_number + 1) % RING] = 1'b1;
        exp_read_bank[(edge_number + 1) % RING] = 2'b01 << bin[0];
        exp_read_addr[(edge_number + 1) % RING] = bin[8:1];
        exp_read[(edge_number + 2) % RING] = 1'b1;
        exp_read_data[(edge_number + 2) % RING] = model[bin];
        exp_write[(edge_number + 2) % RING] = 2'b01 << bin[0];
        exp_write_addr[(edge_number + 2) % RING] = bin[8:1];
        exp_write_data[(edge_number + 2) % RING] = 64'd0;
        model[bin] = 64'd0;
        ticks(2);
    endtask

    task automatic read_all();
        ticks(10);
        for (int b = 0; b < 512; b++)
            read_bin(9'(b));
        ticks(4);
    endtask

    // Drop everything from the edge after next on
    task automatic clear_rings();
        for (int i = 2; i < RING; i++) begin
            int slot;
            slot = (cycle + i) % RING;
            ring_ev[slot] = 1'b0;
            ring_inc_valid[slot] = 1'b0;
            ring_rd[slot] = 1'b0;
            exp_write[slot] = 2'b00;
            exp_read[slot] = 1'b0;
            exp_read_request[slot] = 1'b0;
        end
    endtask

    task automatic clear_all_rings();
        for (int i = 0; i < RING; i++) begin
            ring_ev[i] = 1'b0;
            ring_inc_valid[i] = 1'b0;
            ring_rd[i] = 1'b0;
            exp_write[i] = 2'b00;
            exp_read[i] = 1'b0;
            exp_read_request[i] = 1'b0;
        end
    endtask

    // Reset of the given length, then wait for the clearing to end
    task automatic do_reset(int length);
        clear_rings();
        rst_drive = 1'b1;
        ticks(length);
        rst_drive = 1'b0;
        for (int b = 0; b < 512; b++) begin
            model[b] = 64'd0;
            last_close[b] = -100;
        end
        for (int i = 0; i < PENDING; i++) begin
            pending[0][i] = 1'b0;
            pending[1][i] = 1'b0;
        end
        ticks(1);
        slot_error_seen = 1'b0;
        while (cycle < clear_start + 255)
            tick();
    endtask

    // Bank port monitor: a write must match exactly what is expected on
    // the edge that ends this cycle
    always @(negedge clk) begin : monitor
        int n;
        bit [1:0] ce;
        bit [1:0] we;
        logic [7:0] addr [2];
        logic [63:0] wdata [2];
        bit [1:0] expect_mask;
        logic [7:0] expect_addr;
        logic [63:0] expect_data;
        bit clearing;
        n = (cycle + 1) % RING;
        ce[0] = dut.u_bank_0.ce === 1'b1;
        ce[1] = dut.u_bank_1.ce === 1'b1;
        we[0] = dut.u_bank_0.we === 1'b1;
        we[1] = dut.u_bank_1.we === 1'b1;
        addr[0] = dut.u_bank_0.addr;
        addr[1] = dut.u_bank_1.addr;
        wdata[0] = dut.u_bank_0.wdata;
        wdata[1] = dut.u_bank_1.wdata;
        clearing = clear_start >= 0 && cycle >= clear_start && cycle < clear_start + 256;
        if (rst === 1'b1) begin
            if (cycle > reset_start + 1 && (dut.u_bank_0.ce !== 1'b0 || dut.u_bank_1.ce !== 1'b0)) begin
                $display("ERROR: cycle %0d bank access during reset", cycle);
                errors++;
            end
        end else begin
            if (clearing) begin
                expect_mask = 2'b11;
                expect_addr = 8'(cycle - clear_start);
                expect_data = 64'd0;
                if (clear_done !== 1'b0) begin
                    $display("ERROR: cycle %0d clear_done high during clearing", cycle);
                    errors++;
                end
            end else begin
                expect_mask = exp_write[n];
                expect_addr = exp_write_addr[n];
                expect_data = exp_write_data[n];
                if (clear_start >= 0 && clear_done !== 1'b1) begin
                    $display("ERROR: cycle %0d clear_done low after clearing", cycle);
                    errors++;
                end
            end
            for (int b = 0; b < 2; b++) begin
                if (dut.u_bank_0.ce === 1'bx || dut.u_bank_1.ce === 1'bx) begin
                    $display("ERROR: cycle %0d unknown bank enable", cycle);
                    errors++;
                end
                if (ce[b] && we[b]) begin
                    if (!expect_mask[b]) begin
                        $display("ERROR: cycle %0d bank %0d unexpected write addr %0d", cycle, b, addr[b]);
                        errors++;
                    end else if (addr[b] !== expect_addr || wdata[b] !== expect_data) begin
                        $display("ERROR: cycle %0d bank %0d write addr %0d data %h, expected addr %0d data %h",
                                 cycle, b, addr[b], wdata[b], expect_addr, expect_data);
                        errors++;
                    end else begin
                        writes_checked++;
                    end
                end else if (expect_mask[b]) begin
                    $display("ERROR: cycle %0d bank %0d missing write addr %0d", cycle, b, expect_addr);
                    errors++;
                end
            end
            // Reads: a close that needs one reads on one of its two edges,
            // a bypassed close never reads, and so every read is owed
            for (int b = 0; b < 2; b++) begin
                if (ce[b] && !we[b]) begin
                    bit found;
                    found = 1'b0;
                    if (exp_read_request[n] && exp_read_bank[n][b] && addr[b] === exp_read_addr[n])
                        found = 1'b1;
                    for (int i = 0; i < PENDING; i++) begin
                        if (!found && pending[b][i] && pending_addr[b][i] === addr[b]
                            && (cycle + 1 == pending_edge[b][i] || cycle + 1 == pending_edge[b][i] + 1)) begin
                            pending[b][i] = 1'b0;
                            found = 1'b1;
                        end
                    end
                    if (!found) begin
                        $display("ERROR: cycle %0d bank %0d read addr %0d not owed", cycle, b, addr[b]);
                        errors++;
                    end
                end
                for (int i = 0; i < PENDING; i++) begin
                    if (pending[b][i] && cycle + 1 > pending_edge[b][i] + 1) begin
                        $display("ERROR: cycle %0d bank %0d read addr %0d missing", cycle, b, pending_addr[b][i]);
                        pending[b][i] = 1'b0;
                        errors++;
                    end
                end
            end
            if (exp_read[n]) begin
                if (rd_word !== exp_read_data[n]) begin
                    $display("ERROR: cycle %0d rd_word %h, expected %h", cycle, rd_word, exp_read_data[n]);
                    errors++;
                end else begin
                    reads_checked++;
                end
            end
        end
        if (dut.schedule_error === 1'b1) begin
            slot_error_seen = 1'b1;
            slot_error_ever = 1'b1;
        end
        exp_write[n] = 2'b00;
        exp_read[n] = 1'b0;
        exp_read_request[n] = 1'b0;
        if (errors > 20 && !loose) begin
            $display("FAIL: tb_accum FIELDS=%0d, too many errors", FIELDS);
            $finish;
        end
    end

    // Bin labelings: each close has a bank and a label that is a restricted
    // growth string within its bank, so every equality pattern of bins
    // appears once
    int label_count;
    bit lab_bank [MAX_LABELINGS][CLOSES];
    int lab_label [MAX_LABELINGS][CLOSES];

    function automatic logic [8:0] label_bin(bit bank, int label);
        logic [7:0] addr;
        addr = 8'((label * 51 + (bank ? 255 : 0)) % 256);
        return {addr, bank};
    endfunction

    task automatic build_labelings();
        int digit [CLOSES];
        int top [2];
        bit ok;
        int total;
        total = 1;
        for (int i = 0; i < CLOSES; i++)
            total = total * 2 * CLOSES;
        label_count = 0;
        for (int code = 0; code < total; code++) begin
            int c;
            c = code;
            for (int i = 0; i < CLOSES; i++) begin
                digit[i] = c % (2 * CLOSES);
                c = c / (2 * CLOSES);
            end
            top[0] = -1;
            top[1] = -1;
            ok = 1'b1;
            for (int i = 0; i < CLOSES; i++) begin
                int bank;
                int label;
                bank = digit[i] % 2;
                label = digit[i] / 2;
                if (label > top[bank] + 1)
                    ok = 1'b0;
                else if (label > top[bank])
                    top[bank] = label;
            end
            if (ok) begin
                for (int i = 0; i < CLOSES; i++) begin
                    lab_bank[label_count][i] = digit[i][0];
                    lab_label[label_count][i] = digit[i] / 2;
                end
                label_count++;
            end
        end
    endtask

    // Patterns the bin rule can make. (1) One bank sees at most two distinct
    // bins close within any eight cycles. (2) Two closes of one bin less than
    // six cycles apart happen only for bin 0 at ds_sos, and every close in
    // the five cycles after the later one is bin 0 again. Rule 1 alone is not
    // enough: with +loose only rule 1 is applied, and the test lists the
    // patterns that find no read slot.
    int         times [CLOSES];
    logic [8:0] close_bins [CLOSES];

    function automatic bit allowed();
        for (int i = 0; i < CLOSES; i++)
            for (int j = i + 1; j < CLOSES; j++)
                for (int k = j + 1; k < CLOSES; k++)
                    if (close_bins[i][0] == close_bins[j][0] && close_bins[j][0] == close_bins[k][0]
                        && close_bins[i] != close_bins[j] && close_bins[j] != close_bins[k]
                        && close_bins[i] != close_bins[k] && times[k] - times[i] <= 7)
                        return 1'b0;
        if (loose)
            return 1'b1;
        for (int i = 0; i < CLOSES; i++)
            for (int j = i + 1; j < CLOSES; j++)
                for (int k = j + 1; k < CLOSES; k++)
                    if (close_bins[i] == close_bins[j] && times[j] - times[i] <= 5
                        && close_bins[k][0] == close_bins[j][0] && close_bins[k] != close_bins[j]
                        && times[k] - times[j] <= 5)
                        return 1'b0;
        return 1'b1;
    endfunction

    // Every pattern of closes with gaps of one to five cycles
    task automatic run_patterns();
        int gap [CLOSES];
        int gap_patterns;
        int base;
        int next_base;
        gap_patterns = 1;
        for (int i = 1; i < CLOSES; i++)
            gap_patterns = gap_patterns * GAP_MAX;
        next_base = cycle + 2;
        for (int g = 0; g < gap_patterns; g++) begin
            int c;
            c = g;
            times[0] = 0;
            for (int i = 1; i < CLOSES; i++) begin
                gap[i] = c % GAP_MAX + 1;
                c = c / GAP_MAX;
                times[i] = times[i - 1] + gap[i];
            end
            for (int l = 0; l < label_count; l++) begin
                for (int i = 0; i < CLOSES; i++)
                    close_bins[i] = label_bin(lab_bank[l][i], lab_label[l][i]);
                if (!allowed()) begin
                    rejected++;
                    continue;
                end
                base = next_base;
                if (base < cycle + 2)
                    base = cycle + 2;
                for (int i = 0; i < CLOSES; i++)
                    schedule_close(base + times[i], close_bins[i]);
                while (cycle < base + times[CLOSES - 1] + 1)
                    tick();
                patterns++;
                next_base = base + times[CLOSES - 1] + PATTERN_SPACING;
                if (loose)
                    ticks(2);
                if (loose && slot_error_seen) begin
                    unschedulable++;
                    if (unschedulable <= 4) begin
                        $write("no read slot: times");
                        for (int i = 0; i < CLOSES; i++)
                            $write(" %0d", times[i]);
                        $write(", bins");
                        for (int i = 0; i < CLOSES; i++)
                            $write(" %0d", close_bins[i]);
                        $display("");
                    end
                    ticks(8);
                    do_reset(8);
                    next_base = cycle + 2;
                end
            end
            // Read and clear the bins in use between gap patterns
            while (cycle < next_base)
                tick();
            ticks(9);
            for (int bank = 0; bank < 2; bank++)
                for (int label = 0; label < CLOSES; label++)
                    read_bin(label_bin(bank[0], label));
            next_base = cycle + 2;
        end
    endtask

    // Closes made by the bin rule from a random stream with short symbols,
    // excluded subcarriers and idle cycles
    task automatic run_stream(int length);
        int used;
        int remaining;
        bit window;
        bit bin_window;
        used = 0;
        remaining = 0;
        window = 1'b0;
        for (int n = 0; n < length; n++) begin
            int r;
            bit valid;
            bit sos;
            bit excluded;
            bit close;
            logic [8:0] close_bin;
            bit close_window;
            r = $urandom % 100;
            valid = r >= 8;
            sos = 1'b0;
            close = 1'b0;
            close_bin = 9'd0;
            close_window = 1'b0;
            if (valid) begin
                if (remaining == 0) begin
                    sos = 1'b1;
                    r = $urandom % 100;
                    if (r < 55)
                        remaining = 1 + $urandom % 10;
                    else if (r < 90)
                        remaining = 11 + $urandom % 60;
                    else
                        remaining = 71 + $urandom % 900;
                end
                remaining--;
                excluded = ($urandom % 100) < 15;
                if (sos) begin
                    if (used % 8 != 0 && used / 8 < 512) begin
                        close = 1'b1;
                        close_bin = 9'(used / 8);
                        close_window = bin_window;
                    end
                    used = 0;
                    window = ($urandom % 100) < 85;
                end
                if (!excluded) begin
                    if (used % 8 == 0)
                        bin_window = window;
                    if (used % 8 == 7 && used / 8 < 512) begin
                        close = 1'b1;
                        close_bin = 9'(used / 8);
                        close_window = bin_window;
                    end
                    used++;
                end
            end
            if (close && close_window)
                schedule_close(cycle + 2, close_bin);
            tick();
        end
    endtask

    initial begin
        int length;
        int seed;
        loose = $test$plusargs("loose");
        clear_start = -1;
        reset_start = 0;
        cycle = 0;
        errors = 0;
        rst = 1'b1;
        rst_drive = 1'b1;
        ev_valid = 1'b0;
        ev_bin = 9'd0;
        ev_inc = 64'd0;
        rd_req = 1'b0;
        rd_bin = 9'd0;
        clear_all_rings();
        seed = FIELDS * 1000 + CLOSES;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Clearing after reset, then the first cycle after it
        do_reset(8);
        schedule_close(cycle + 1, 9'd0);
        schedule_close(cycle + 2, 9'd0);
        schedule_close(cycle + 4, 9'd3);
        ticks(12);
        read_bin(9'd0);
        read_bin(9'd3);

        // Exhaustive close patterns
        build_labelings();
        run_patterns();
        $display("patterns %0d (closes %0d, labelings %0d, %0d rejected by the bin rule)",
                 patterns, CLOSES, label_count, rejected);
        if (loose)
            $display("patterns without a read slot: %0d", unschedulable);
        read_all();

        // Bin rule stream, then reset in mid-traffic
        if (!$value$plusargs("stream=%d", length))
            length = 300000;
        run_stream(length);
        read_all();
        run_stream(5000);
        do_reset(8);
        read_all();
        run_stream(2000);
        do_reset(8);
        schedule_close(cycle + 1, 9'd511);
        read_all();

        if (slot_error_ever && !loose) begin
            $display("ERROR: a close found no free read slot");
            errors++;
        end
        $display("closes %0d, writes checked %0d, readout words checked %0d", closes, writes_checked, reads_checked);
        if (errors == 0 && !(loose && unschedulable > 0))
            $display("PASS: tb_accum FIELDS=%0d", FIELDS);
        else
            $display("FAIL: tb_accum FIELDS=%0d, %0d errors", FIELDS, errors);
        $finish;
    end

endmodule
