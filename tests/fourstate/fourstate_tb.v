// Four-state reset check: every input defined, every register unknown at
// time zero; no control output may be unknown once reset has acted.
`timescale 1ns/1ps
module fourstate_tb;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b1;
    reg presetn = 1'b1;

    always #0.5 clk = ~clk;
    always #5.0 pclk = ~pclk;

    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        rpt_last;
    wire [31:0] apb_rdata;
    wire        apb_ready;
    wire        apb_slverr;
    wire [12:0] scan_out;

    igs_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ds_valid      (1'b0),
        .ds_res_i      (16'd0),
        .ds_res_q      (16'd0),
        .ds_dec_i      (12'd0),
        .ds_dec_q      (12'd0),
        .ds_index      (13'd0),
        .ds_sos        (1'b0),
        .ds_excl       (1'b0),
        .mac_win_start (1'b0),
        .mac_sym_count (8'd0),
        .rpt_valid     (rpt_valid),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .rpt_ready     (1'b1),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_sel       (1'b0),
        .apb_enable    (1'b0),
        .apb_write     (1'b0),
        .apb_addr      (12'd0),
        .apb_wdata     (32'd0),
        .apb_rdata     (apb_rdata),
        .apb_ready     (apb_ready),
        .apb_slverr    (apb_slverr),
        .scan_en       (1'b0),
        .scan_in       (13'd0),
        .scan_out      (scan_out)
    );

    integer unknown_cycles = 0;
    integer checked_cycles = 0;

    // Both resets at their minimum lengths: 8 clk cycles and 3 pclk cycles
    initial begin
        #2.2;
        rst_n = 1'b0;
        presetn = 1'b0;
        #8;
        rst_n = 1'b1;
        #22;
        presetn = 1'b1;
    end

    // Report controls are judged from the fourth clk edge of reset on
    always @(posedge clk) begin
        if ($time > 6) begin
            checked_cycles = checked_cycles + 1;
            if (^{rpt_valid, rpt_last} === 1'bx) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles < 5)
                    $display("unknown report control at %0t: valid=%b last=%b", $time, rpt_valid, rpt_last);
            end
        end
    end

    // APB outputs are judged from the third pclk edge of reset on
    always @(posedge pclk) begin
        if ($time > 26) begin
            checked_cycles = checked_cycles + 1;
            if (^{apb_ready, apb_slverr} === 1'bx) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles < 5)
                    $display("unknown APB control at %0t: ready=%b slverr=%b", $time, apb_ready, apb_slverr);
            end
        end
    end

    initial begin
        #1000;
        if (checked_cycles == 0)
            $display("FOURSTATE FAIL: nothing checked");
        else if (unknown_cycles != 0)
            $display("FOURSTATE FAIL: %0d of %0d samples unknown", unknown_cycles, checked_cycles);
        else
            $display("FOURSTATE PASS: %0d samples known", checked_cycles);
        $finish;
    end

endmodule
