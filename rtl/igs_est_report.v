`include "igs_params.vh"

// Result banks and report streamer. Every beat is its own bank read, and it
// lands in a three-entry buffer two cycles later. Reads are issued on credit
// (buffered plus in flight), which keeps one beat a cycle with rpt_ready held
// high. rpt_ready is not registered: it opens the clock gate of the output
// register and pops the buffer in the same cycle, so no beat is lost or
// repeated.
module igs_est_report #(
    parameter LANES = `IGS_LANES,
    parameter LANE_BITS = 1
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  reporting,
    input  wire [8:0]            last_bin,
    input  wire                  write_en,
    input  wire [8:0]            write_bin,
    input  wire [64*LANES-1:0]   write_data,
    input  wire                  rpt_ready,
    output reg                   rpt_valid,
    output reg  [63:0]           rpt_data,
    output reg                   rpt_last,
    output wire                  report_done
);

    localparam integer LAST_LANE_NUMBER = LANES - 1;
    localparam [LANE_BITS-1:0] LAST_LANE = LAST_LANE_NUMBER[LANE_BITS-1:0];

    // Read walk and credits
    reg [8:0]           read_bin;
    reg [LANE_BITS-1:0] read_lane;
    reg                 issued_all;
    reg [1:0]           credits;
    reg [1:0]           landed;

    wire take = rpt_ready | ~rpt_valid;
    wire pop = take & (landed != 2'd0);
    wire issue = reporting & ~issued_all & (credits != 2'd3);
    wire issue_last = (read_bin == last_bin) & (read_lane == LAST_LANE);

    assign report_done = rpt_valid & rpt_ready & rpt_last;

    always @(posedge clk) begin
        if (!reporting) begin
            read_bin <= 9'd0;
            read_lane <= {LANE_BITS{1'b0}};
            issued_all <= 1'b0;
        end else if (issue) begin
            issued_all <= issue_last;
            if (read_lane == LAST_LANE) begin
                read_lane <= {LANE_BITS{1'b0}};
                read_bin <= read_bin + 9'd1;
            end else begin
                read_lane <= read_lane + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            credits <= 2'd0;
        else if (issue & ~pop)
            credits <= credits + 2'd1;
        else if (pop & ~issue)
            credits <= credits - 2'd1;
    end

    // Result banks, even and odd bins
    // RO_READ only writes and RO_REPORT only reads, so the two never meet.
    wire [127:0] even_rdata;
    wire [127:0] odd_rdata;
    wire [7:0]   bank_addr = write_en ? write_bin[8:1] : read_bin[8:1];
    wire [127:0] bank_wdata;

    generate
        if (LANES > 1) begin : g_full_word
            assign bank_wdata = write_data;
        end else begin : g_half_word
            assign bank_wdata = {64'd0, write_data};
        end
    endgenerate

    igs_sram_256x128 u_result_even (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      ((write_en & ~write_bin[0]) | (issue & ~read_bin[0])),
        .we      (write_en),
        .addr    (bank_addr),
        .wdata   (bank_wdata),
        .rdata   (even_rdata)
    );

    igs_sram_256x128 u_result_odd (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      ((write_en & write_bin[0]) | (issue & read_bin[0])),
        .we      (write_en),
        .addr    (bank_addr),
        .wdata   (bank_wdata),
        .rdata   (odd_rdata)
    );

    // Read data, taken the cycle after the bank read
    reg                 issue_1;
    reg                 odd_1;
    reg [LANE_BITS-1:0] lane_1;
    reg                 last_1;

    always @(posedge clk) begin
        if (rst)
            issue_1 <= 1'b0;
        else
            issue_1 <= issue;
    end

    always @(posedge clk) begin
        odd_1 <= read_bin[0];
        lane_1 <= read_lane;
        last_1 <= issue_last;
    end

    wire [127:0] bank_rdata = odd_1 ? odd_rdata : even_rdata;
    wire [63:0]  beat_data = bank_rdata[{lane_1, 6'd0} +: 64];

    // Beat buffer
    reg [1:0]  write_slot;
    reg [1:0]  read_slot;
    reg [64:0] slot_0;
    reg [64:0] slot_1;
    reg [64:0] slot_2;
    wire       slot_0_clk;
    wire       slot_1_clk;
    wire       slot_2_clk;

    always @(posedge clk) begin
        if (rst) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            landed <= 2'd0;
        end else begin
            if (issue_1)
                write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            if (pop)
                read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
            if (issue_1 & ~pop)
                landed <= landed + 2'd1;
            else if (pop & ~issue_1)
                landed <= landed - 2'd1;
        end
    end

    igs_clock_gate u_gate_slot_0 (
        .clk       (clk),
        .enable    ((issue_1 & (write_slot == 2'd0)) | rst),
        .scan_en   (scan_en),
        .gated_clk (slot_0_clk)
    );

    igs_clock_gate u_gate_slot_1 (
        .clk       (clk),
        .enable    ((issue_1 & (write_slot == 2'd1)) | rst),
        .scan_en   (scan_en),
        .gated_clk (slot_1_clk)
    );

    igs_clock_gate u_gate_slot_2 (
        .clk       (clk),
        .enable    ((issue_1 & (write_slot == 2'd2)) | rst),
        .scan_en   (scan_en),
        .gated_clk (slot_2_clk)
    );

    always @(posedge slot_0_clk) begin
        slot_0 <= {last_1, beat_data};
    end

    always @(posedge slot_1_clk) begin
        slot_1 <= {last_1, beat_data};
    end

    always @(posedge slot_2_clk) begin
        slot_2 <= {last_1, beat_data};
    end

    reg [64:0] head;

    always @(*) begin
        case (read_slot)
            2'd0: head = slot_0;
            2'd1: head = slot_1;
            default: head = slot_2;
        endcase
    end

    // Output register, clocked when the sink takes the beat or none is shown
    wire output_clk;

    igs_clock_gate u_gate_output (
        .clk       (clk),
        .enable    (take | rst),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        if (rst) begin
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
        end else begin
            rpt_valid <= (landed != 2'd0);
            rpt_last <= (landed != 2'd0) & head[64];
        end
    end

    always @(posedge output_clk) begin
        rpt_data <= head[63:0];
    end

endmodule
