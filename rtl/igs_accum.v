// Read-modify-write accumulator over two 256x64 banks, even bins in bank 0
// and odd bins in bank 1. A close at edge c reads its bin at edge c+1, or at
// c+2 when a write holds the bank at c+1, unless the same bin closed in the
// five cycles before, in which case it takes that newest sum from the
// pipeline. The add runs from registers into the write data register at c+4,
// and the write lands at c+5. The same write port clears both banks after
// reset and clears each word that is read out.
module igs_accum #(
    parameter FIELDS = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        ev_valid,
    input  wire [8:0]  ev_bin,
    input  wire [63:0] ev_inc,
    input  wire        rd_req,
    input  wire [8:0]  rd_bin,
    output wire [63:0] rd_word,
    output reg         clear_done
);

    // Close pipeline, one stage per cycle after the close
    reg        stage1_valid;
    reg [8:0]  stage1_bin;
    reg [2:0]  stage1_distance;
    reg        stage1_slot_b;
    reg        stage2_valid;
    reg [8:0]  stage2_bin;
    reg [2:0]  stage2_distance;
    reg        stage2_slot_b;
    reg        stage3_valid;
    reg [8:0]  stage3_bin;
    reg [2:0]  stage3_distance;
    reg        stage5_valid;
    reg [8:0]  stage5_bin;

    // Write port, also the clearing counter
    reg [1:0]  write_enable;
    reg [7:0]  write_addr;
    reg        write_zero;

    // Operand and sum registers
    reg [63:0] early_sum;
    reg [63:0] read_sum;
    reg [63:0] old_sum;
    reg [63:0] write_data;
    reg [63:0] last_write_data;

    // Set when a close finds both read slots taken. Nothing in the design
    // reads it, the unit test checks it through the hierarchy.
    /* verilator lint_off UNUSEDSIGNAL */
    reg        schedule_error;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [63:0] rdata_0;
    wire [63:0] rdata_1;

    // The stage that is writing in this cycle is the close of four cycles ago
    wire       stage4_valid = (write_enable[0] | write_enable[1]) & ~write_zero;
    wire [8:0] stage4_bin = {write_addr, write_enable[1]};

    // Newest earlier close of the same bin
    wire match_1 = stage1_valid & (stage1_bin == ev_bin);
    wire match_2 = stage2_valid & (stage2_bin == ev_bin);
    wire match_3 = stage3_valid & (stage3_bin == ev_bin);
    wire match_4 = stage4_valid & (stage4_bin == ev_bin);
    wire match_5 = stage5_valid & (stage5_bin == ev_bin);

    reg [2:0] distance;

    always @(*) begin
        if (match_1)
            distance = 3'd1;
        else if (match_2)
            distance = 3'd2;
        else if (match_3)
            distance = 3'd3;
        else if (match_4)
            distance = 3'd4;
        else if (match_5)
            distance = 3'd5;
        else
            distance = 3'd0;
    end

    // Read slot choice
    wire need_read = ev_valid & (distance == 3'd0);
    wire ev_bank = ev_bin[0];

    wire slot_b_read_0 = stage1_valid & stage1_slot_b & ~stage1_bin[0];
    wire slot_b_read_1 = stage1_valid & stage1_slot_b & stage1_bin[0];

    wire busy_a = ev_bank ? (write_enable[1] | slot_b_read_1) : (write_enable[0] | slot_b_read_0);
    wire busy_b = stage3_valid & (stage3_bin[0] == ev_bank);

    wire take_a = need_read & ~busy_a;
    wire take_b = need_read & busy_a;

    always @(posedge clk) begin
        if (rst)
            schedule_error <= 1'b0;
        else if (need_read & busy_a & busy_b)
            schedule_error <= 1'b1;
    end

    // Bank ports
    wire write_0 = write_enable[0] & ~rst;
    wire write_1 = write_enable[1] & ~rst;

    wire read_0 = slot_b_read_0 | (take_a & ~ev_bank) | (rd_req & ~rd_bin[0]);
    wire read_1 = slot_b_read_1 | (take_a & ev_bank) | (rd_req & rd_bin[0]);

    wire [7:0] request_addr = rd_req ? rd_bin[8:1] : ev_bin[8:1];

    wire [7:0] addr_0 = write_enable[0] ? write_addr : (slot_b_read_0 ? stage1_bin[8:1] : request_addr);
    wire [7:0] addr_1 = write_enable[1] ? write_addr : (slot_b_read_1 ? stage1_bin[8:1] : request_addr);

    wire [63:0] wdata = write_zero ? 64'd0 : write_data;

    igs_sram_256x64 u_bank_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (write_0 | read_0),
        .we      (write_0),
        .addr    (addr_0),
        .wdata   (wdata),
        .rdata   (rdata_0)
    );

    igs_sram_256x64 u_bank_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (write_1 | read_1),
        .we      (write_1),
        .addr    (addr_1),
        .wdata   (wdata),
        .rdata   (rdata_1)
    );

    // Readout: the clear write of the word is in the cycle its data is out
    assign rd_word = write_enable[1] ? rdata_1 : rdata_0;

    // Close pipeline registers
    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end else begin
            stage1_valid <= ev_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage5_valid <= stage4_valid;
        end
    end

    always @(posedge clk) begin
        stage1_bin <= ev_bin;
        stage1_distance <= distance;
        stage1_slot_b <= take_b;
        stage2_bin <= stage1_bin;
        stage2_distance <= stage1_distance;
        stage2_slot_b <= stage1_slot_b;
        stage3_bin <= stage2_bin;
        stage3_distance <= stage2_distance;
        stage5_bin <= stage4_bin;
    end

    // Clearing after reset, then accumulate and readout writes
    always @(posedge clk) begin
        if (rst) begin
            write_enable <= 2'b11;
            write_addr <= 8'd0;
            write_zero <= 1'b1;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            write_addr <= write_addr + 8'd1;
            if (write_addr == 8'd255) begin
                write_enable <= 2'b00;
                clear_done <= 1'b1;
            end
        end else begin
            write_enable[0] <= (stage3_valid & ~stage3_bin[0]) | (rd_req & ~rd_bin[0]);
            write_enable[1] <= (stage3_valid & stage3_bin[0]) | (rd_req & rd_bin[0]);
            write_addr <= rd_req ? rd_bin[8:1] : stage3_bin[8:1];
            write_zero <= rd_req;
        end
    end

    // Operand at c+1: a sum written four or five cycles before the close
    wire load_early_sum = ev_valid & distance[2];
    wire early_sum_clk;

    igs_clock_gate u_gate_early_sum (
        .clk       (clk),
        .enable    (load_early_sum | rst),
        .scan_en   (scan_en),
        .gated_clk (early_sum_clk)
    );

    always @(posedge early_sum_clk) begin
        early_sum <= distance[0] ? last_write_data : write_data;
    end

    // Operand at c+2: read slot A data, or a sum three or more cycles older
    wire stage1_read = (stage1_distance == 3'd0);
    wire load_read_sum = stage1_valid & ~stage1_slot_b & (stage1_distance != 3'd1) & (stage1_distance != 3'd2);
    wire [63:0] stage1_rdata = stage1_bin[0] ? rdata_1 : rdata_0;
    wire read_sum_clk;

    igs_clock_gate u_gate_read_sum (
        .clk       (clk),
        .enable    (load_read_sum | rst),
        .scan_en   (scan_en),
        .gated_clk (read_sum_clk)
    );

    always @(posedge read_sum_clk) begin
        if (stage1_read)
            read_sum <= stage1_rdata;
        else if (stage1_distance == 3'd3)
            read_sum <= write_data;
        else
            read_sum <= early_sum;
    end

    // Operand at c+3: read slot B data, the sum of two cycles before, or read_sum
    wire load_old_sum = stage2_valid & (stage2_distance != 3'd1);
    wire [63:0] stage2_rdata = stage2_bin[0] ? rdata_1 : rdata_0;
    wire old_sum_clk;

    igs_clock_gate u_gate_old_sum (
        .clk       (clk),
        .enable    (load_old_sum | rst),
        .scan_en   (scan_en),
        .gated_clk (old_sum_clk)
    );

    always @(posedge old_sum_clk) begin
        if (stage2_slot_b)
            old_sum <= stage2_rdata;
        else if (stage2_distance == 3'd2)
            old_sum <= write_data;
        else
            old_sum <= read_sum;
    end

    // Add: the close of one cycle before is still in write_data
    wire [63:0] base = (stage3_distance == 3'd1) ? write_data : old_sum;
    wire [63:0] sum;

    generate
        if (FIELDS == 0) begin : g_complex
            assign sum[31:0] = base[31:0] + ev_inc[31:0];
            assign sum[63:32] = base[63:32] + ev_inc[63:32];
        end else begin : g_power
            assign sum[31:0] = base[31:0] + ev_inc[31:0];
            assign sum[52:32] = base[52:32] + ev_inc[52:32];
            assign sum[63:53] = base[63:53] + ev_inc[63:53];
        end
    endgenerate

    wire write_data_clk;

    igs_clock_gate u_gate_write_data (
        .clk       (clk),
        .enable    (stage3_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        write_data <= sum;
    end

    // Copy of the word being written, for a close five cycles later
    wire last_write_clk;

    igs_clock_gate u_gate_last_write (
        .clk       (clk),
        .enable    (stage4_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (last_write_clk)
    );

    always @(posedge last_write_clk) begin
        last_write_data <= write_data;
    end

endmodule
