// APB bridge and register file of igs_top across the clock crossing and resets
`timescale 1ns / 1ps

module tb_apb;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    always #0.5 clk = ~clk;
    always #5.00185 pclk = ~pclk;

    integer errors = 0;
    integer checks = 0;
    integer seed = 5;

    reg        rst_n = 1'b0;
    reg        presetn = 1'b0;
    reg        ds_valid = 1'b0;
    reg        ds_sos = 1'b0;
    reg        ds_excl = 1'b0;
    reg [12:0] ds_index = 13'd0;
    reg        mac_win_start = 1'b0;
    reg [7:0]  mac_sym_count = 8'd0;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        rpt_last;
    wire [12:0] scan_out;

    `include "apb_master.vh"

    igs_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ds_valid      (ds_valid),
        .ds_res_i      (16'd0),
        .ds_res_q      (16'd0),
        .ds_dec_i      (12'd0),
        .ds_dec_q      (12'd0),
        .ds_index      (ds_index),
        .ds_sos        (ds_sos),
        .ds_excl       (ds_excl),
        .mac_win_start (mac_win_start),
        .mac_sym_count (mac_sym_count),
        .rpt_valid     (rpt_valid),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .rpt_ready     (1'b1),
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

    // monitors
    integer completions = 0;
    integer serves = 0;
    reg     apb_reset_before = 1'b1;

    always @(posedge pclk) begin
        if (apb_ready) begin
            completions = completions + 1;
            if (!(apb_sel && apb_enable)) begin
                errors = errors + 1;
                $display("FAIL apb_ready outside an access phase at %0t", $time);
            end
            if (apb_reset_before) begin
                errors = errors + 1;
                $display("FAIL apb_ready during APB reset at %0t", $time);
            end
        end
        apb_reset_before = !dut.apb_rst_n;
    end

    always @(posedge clk) begin
        if (dut.u_regs.serve)
            serves = serves + 1;
    end

    task fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    task expect_true(input condition, input [8*48-1:0] what);
        begin
            checks = checks + 1;
            if (!condition)
                fail(what);
        end
    endtask

    task wait_clear_done;
        begin
            wait (dut.core_busy === 1'b0);
            repeat (4) @(posedge pclk);
        end
    endtask

    // minimum-length resets
    task core_reset_pulse;
        begin
            rst_n = 1'b0;
            #8;
            rst_n = 1'b1;
        end
    endtask

    task apb_reset_pulse;
        begin
            presetn = 1'b0;
            apb_abort = 1'b1;
            #30;
            presetn = 1'b1;
            @(posedge pclk);
            apb_abort = 1'b0;
        end
    endtask

    // stream helpers
    task send_sos;
        begin
            @(negedge clk);
            ds_valid = 1'b1;
            ds_sos = 1'b1;
            @(negedge clk);
            ds_valid = 1'b0;
            ds_sos = 1'b0;
            repeat (3) @(negedge clk);
        end
    endtask

    task send_strobe(input [7:0] count);
        begin
            @(negedge clk);
            mac_win_start = 1'b1;
            mac_sym_count = count;
            @(negedge clk);
            mac_win_start = 1'b0;
            repeat (3) @(negedge clk);
        end
    endtask

    integer k;
    integer offset;
    integer count_before;
    integer serves_before;
    reg [31:0] value;
    reg [31:0] previous;
    reg        launched;
    reg        launched_busy;
    integer    outcome_ok;
    integer    outcome_error;
    integer    outcome_early;
    reg        launched_early;

    always @(posedge pclk) begin
        if (dut.u_apb_bridge.launch && dut.apb_rst_n) begin
            launched = 1'b1;
            launched_busy = dut.core_busy;
        end
    end

    initial begin
        // power-on, and an access in the first cycle after both resets
        #50;
        presetn = 1'b1;
        rst_n = 1'b1;
        @(posedge pclk);
        apb_expect(12'h000, 32'h1657_0208, 1'b0);
        expect_true(dut.core_busy === 1'b0, "first access waited for clearing");
        $display("PASS first access after power-on reset");

        // reset values
        apb_expect(12'h004, 32'd0, 1'b0);
        apb_expect(12'h008, 32'h0000_0082, 1'b0);
        apb_expect(12'h00c, 32'd0, 1'b0);
        apb_expect(12'h010, 32'd0, 1'b0);
        apb_expect(12'h014, 32'd0, 1'b0);
        apb_expect(12'h018, 32'd0, 1'b0);
        apb_expect(12'h01c, 32'd0, 1'b0);
        apb_expect(12'h020, 32'd0, 1'b0);
        for (k = 0; k < 8; k = k + 1) begin
            apb_expect(12'h100 + 16 * k, 32'd1, 1'b0);
            apb_expect(12'h104 + 16 * k, 32'd3, 1'b0);
            apb_expect(12'h108 + 16 * k, 32'd2796203, 1'b0);
            apb_expect(12'h10c + 16 * k, 32'd0, 1'b0);
        end
        $display("PASS reset values");

        // writes and field widths
        apb_write_expect(12'h004, 32'hffff_ffff, 1'b0);
        apb_expect(12'h004, 32'd1, 1'b0);
        apb_write_expect(12'h004, 32'd0, 1'b0);
        for (k = 0; k < 8; k = k + 1) begin
            apb_write_expect(12'h100 + 16 * k, 32'hffff_f000 | (100 + k), 1'b0);
            apb_write_expect(12'h104 + 16 * k, 32'hffff_f000 | (200 + k), 1'b0);
            apb_write_expect(12'h108 + 16 * k, 32'hff80_0000 | (300 + k), 1'b0);
            apb_write_expect(12'h10c + 16 * k, 32'hffff_0000 | (400 + k), 1'b0);
        end
        for (k = 0; k < 8; k = k + 1) begin
            apb_expect(12'h100 + 16 * k, 100 + k, 1'b0);
            apb_expect(12'h104 + 16 * k, 200 + k, 1'b0);
            apb_expect(12'h108 + 16 * k, 300 + k, 1'b0);
            apb_expect(12'h10c + 16 * k, 400 + k, 1'b0);
        end
        $display("PASS pattern registers write and read back");

        // refused writes and unmapped addresses
        apb_write_expect(12'h114, 32'd0, 1'b1);
        apb_write_expect(12'h114, 32'd1, 1'b1);
        apb_write_expect(12'h114, 32'h0000_1001, 1'b1);
        apb_expect(12'h114, 201, 1'b0);
        apb_write_expect(12'h114, 32'd2, 1'b0);
        apb_expect(12'h114, 2, 1'b0);
        apb_write_expect(12'h000, 32'd0, 1'b1);
        apb_write_expect(12'h008, 32'd0, 1'b1);
        apb_write_expect(12'h01c, 32'd5, 1'b1);
        apb_write_expect(12'h020, 32'd5, 1'b1);
        apb_expect(12'h000, 32'h1657_0208, 1'b0);
        apb_expect(12'h01c, 32'd0, 1'b0);
        apb_expect(12'h020, 32'd0, 1'b0);
        apb_expect(12'h024, 32'd0, 1'b1);
        apb_expect(12'h0fc, 32'd0, 1'b1);
        apb_expect(12'h180, 32'd0, 1'b1);
        apb_expect(12'h1fc, 32'd0, 1'b1);
        apb_expect(12'h800, 32'd0, 1'b1);
        apb_expect(12'hffc, 32'd0, 1'b1);
        apb_expect(12'h001, 32'd0, 1'b1);
        apb_expect(12'h102, 32'd0, 1'b1);
        apb_write_expect(12'h180, 32'd7, 1'b1);
        apb_write_expect(12'h101, 32'd7, 1'b1);
        apb_write_expect(12'h006, 32'd1, 1'b1);
        apb_expect(12'h100, 100, 1'b0);
        apb_expect(12'h004, 0, 1'b0);
        $display("PASS slverr cases");

        // pattern writes refused while armed or accumulating
        apb_write_expect(12'h004, 32'd1, 1'b0);
        send_strobe(8'd2);
        apb_expect(12'h008, 32'h0000_0084, 1'b0);
        apb_write_expect(12'h13c, 32'h1111, 1'b1);
        apb_write_expect(12'h104, 32'd50, 1'b1);
        apb_expect(12'h13c, 403, 1'b0);
        apb_write_expect(12'h00c, 32'd0, 1'b0);
        send_sos;
        apb_expect(12'h008, 32'h0000_0088, 1'b0);
        apb_write_expect(12'h130, 32'h222, 1'b1);
        apb_write_expect(12'h004, 32'd1, 1'b0);
        apb_expect(12'h130, 103, 1'b0);
        send_sos;
        send_sos;
        apb_write_expect(12'h130, 32'h333, 1'b0);
        apb_expect(12'h130, 32'h333, 1'b0);
        repeat (100) @(posedge clk);
        wait (dut.u_est.st_report === 1'b0 && dut.u_est.st_readout === 1'b0);
        repeat (4) @(posedge pclk);
        apb_expect(12'h018, 32'd1, 1'b0);
        apb_expect(12'h01c, 32'd1, 1'b0);
        $display("PASS pattern writes refused while armed and accumulating");

        // counters: a clearing write with an event in the same cycle, then saturation
        @(negedge clk);
        ds_valid = 1'b1;
        ds_sos = 1'b0;
        ds_index = 13'd0;
        repeat (20) @(negedge clk);
        fork
            apb_write_word(12'h014, 32'd0);
            begin
                wait (dut.u_regs.g_counter[2].clear === 1'b1);
                @(posedge clk);
                #0.1;
                expect_true(dut.u_regs.g_counter[2].count === 16'd1, "counter clear with an event leaves 1");
            end
        join
        repeat (65600) @(negedge clk);
        apb_expect(12'h014, 32'd65535, 1'b0);
        ds_valid = 1'b0;
        repeat (10) @(negedge clk);
        apb_write_expect(12'h014, 32'd0, 1'b0);
        apb_expect(12'h014, 32'd0, 1'b0);
        $display("PASS counters clear with an event, saturate at 65535");

        // core reset in each cycle of a read and of a write
        for (offset = 0; offset < 80; offset = offset + 1) begin
            apb_write_word(12'h128, 32'h2a5a5a);
            @(posedge pclk);
            count_before = completions;
            serves_before = serves;
            launched = 1'b0;
            fork
                apb_transfer(offset % 2, 12'h128, 32'h155aa5);
                begin
                    #(offset);
                    core_reset_pulse;
                end
            join
            checks = checks + 1;
            if (!apb_done || completions != count_before + 1)
                fail("transfer across a core reset did not complete once");
            if (offset % 2 == 0 && apb_done && !apb_error && apb_result !== 32'h2a5a5a)
                fail("read across a core reset returned wrong data");
            if (serves > serves_before + 1)
                fail("access served twice");
            if (apb_error)
                outcome_error = outcome_error + 1;
            else
                outcome_ok = outcome_ok + 1;

            wait_clear_done;
            apb_expect(12'h128, 32'd2796203, 1'b0);

            // access in the first cycle after a reset on an idle bus
            @(posedge pclk);
            #(offset % 10);
            core_reset_pulse;
            launched = 1'b0;
            @(posedge pclk);
            apb_read(12'h128);
            checks = checks + 1;
            if (!apb_done || (launched_busy ? apb_error !== 1'b1 : (apb_error !== 1'b0 || apb_result !== 32'd2796203)))
                fail("first access after a core reset");
            if (launched_busy)
                outcome_early = outcome_early + 1;
            wait_clear_done;
            apb_expect(12'h128, 32'd2796203, 1'b0);
        end
        $display("PASS core reset in each cycle of a transfer (%0d ended normally, %0d with slverr)", outcome_ok,
                 outcome_error);
        $display("PASS access in the first cycle after a core reset (%0d launched before core_busy was seen)",
                 outcome_early);

        // APB reset in each cycle of a transfer
        for (offset = 0; offset < 80; offset = offset + 1) begin
            apb_write_word(12'h12c, 32'h1000 + offset);
            previous = 32'h1000 + offset;
            @(posedge pclk);
            serves_before = serves;
            launched = 1'b0;
            fork
                apb_transfer(1'b1, 12'h12c, 32'h2000 + offset);
                begin
                    #(offset);
                    apb_reset_pulse;
                end
            join
            launched_early = launched;

            // access in the first cycle after the reset
            apb_read(12'h12c);
            value = launched_early ? 32'h2000 + offset : previous;
            checks = checks + 2;
            if (!apb_done || apb_error !== 1'b0 || apb_result !== value)
                fail("first access after an APB reset");
            if (!apb_done || apb_error !== 1'b0 || apb_result !== value || serves != serves_before + (launched_early ? 2 : 1))
                $display("  offset %0d done %b error %b result %08x expected %08x serves %0d launched %b", offset,
                         apb_done, apb_error, apb_result, value, serves - serves_before, launched_early);
            if (serves != serves_before + (launched_early ? 2 : 1))
                fail("request before an APB reset not served exactly once");
        end
        $display("PASS APB reset in each cycle of a transfer");

        // both resets together
        for (offset = 0; offset < 40; offset = offset + 1) begin
            @(posedge pclk);
            fork
                apb_transfer(1'b0, 12'h000, 32'd0);
                begin
                    #(offset);
                    fork
                        core_reset_pulse;
                        apb_reset_pulse;
                    join
                end
            join
            apb_expect(12'h000, 32'h1657_0208, 1'b0);
        end
        $display("PASS both resets together");

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS tb_apb");
        else
            $display("FAIL tb_apb");
        $finish;
    end

    initial begin
        outcome_ok = 0;
        outcome_error = 0;
        outcome_early = 0;
    end

endmodule
