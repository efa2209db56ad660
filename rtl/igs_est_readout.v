`include "igs_params.vh"

// Readout master. On win_start it walks bins 0 to B-1 and lanes 0 to LANES-1,
// one request to all four slices every four cycles, because the result
// pipeline takes the four patterns of an answer one a cycle. The bin's own
// power word is read five cycles after its lane 0 request, which lines it up
// with the bin's patterns at stage H of igs_est_math. RO_READ ends with the
// write of the last result word, and RO_REPORT with the last beat taken.
module igs_est_readout #(
    parameter LANES = `IGS_LANES,
    parameter LANE_BITS = 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 win_start,
    input  wire [8:0]           win_bins,
    output reg                  rd_en,
    output reg  [8:0]           rd_bin,
    output reg  [LANE_BITS-1:0] rd_lane,
    input  wire [255:0]         rd_data,
    output reg                  power_req,
    output reg  [8:0]           power_bin,
    input  wire [63:0]          power_rd_word,
    output reg  [63:0]          power_word,
    output reg                  pattern_valid,
    output wire [63:0]          pattern,
    input  wire                 word_done,
    output reg  [8:0]           write_bin,
    output reg  [8:0]           last_bin,
    output reg                  reading,
    output reg                  reporting,
    input  wire                 report_done
);

    localparam integer LAST_LANE_NUMBER = LANES - 1;
    localparam [LANE_BITS-1:0] LAST_LANE = LAST_LANE_NUMBER[LANE_BITS-1:0];

    // Request walk
    reg [1:0] issue_phase;
    reg       issuing;

    wire start = win_start & ~reading & ~reporting;
    wire last_step = (rd_bin == last_bin) & (rd_lane == LAST_LANE);
    wire step = issuing & (issue_phase == 2'd3);
    wire advance = step & ~last_step;
    wire finished = word_done & (write_bin == last_bin);

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            reporting <= 1'b0;
            issuing <= 1'b0;
            rd_en <= 1'b0;
        end else begin
            rd_en <= start | advance;
            if (start)
                issuing <= 1'b1;
            else if (step & last_step)
                issuing <= 1'b0;
            if (start)
                reading <= 1'b1;
            else if (finished)
                reading <= 1'b0;
            if (finished)
                reporting <= 1'b1;
            else if (report_done)
                reporting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start)
            issue_phase <= 2'd0;
        else
            issue_phase <= issue_phase + 2'd1;
    end

    always @(posedge clk) begin
        if (start) begin
            rd_bin <= 9'd0;
            rd_lane <= {LANE_BITS{1'b0}};
            last_bin <= win_bins - 9'd1;
        end else if (advance) begin
            if (rd_lane == LAST_LANE) begin
                rd_lane <= {LANE_BITS{1'b0}};
                rd_bin <= rd_bin + 9'd1;
            end else begin
                rd_lane <= rd_lane + 1'b1;
            end
        end
    end

    // Own power word
    reg [3:0] power_delay;
    reg       power_capture;
    wire      power_clk;

    always @(posedge clk) begin
        if (rst) begin
            power_delay <= 4'd0;
            power_req <= 1'b0;
            power_capture <= 1'b0;
        end else begin
            power_delay <= {power_delay[2:0], rd_en & (rd_lane == {LANE_BITS{1'b0}})};
            power_req <= power_delay[3];
            power_capture <= power_req;
        end
    end

    always @(posedge clk) begin
        if (start)
            power_bin <= 9'd0;
        else if (power_req)
            power_bin <= power_bin + 9'd1;
    end

    igs_clock_gate u_gate_power (
        .clk       (clk),
        .enable    (power_capture | rst),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    always @(posedge power_clk) begin
        power_word <= power_rd_word;
    end

    // Slice answers, sampled at the pin four cycles after the request
    reg [2:0]   request_delay;
    reg [255:0] slice_word;
    reg [1:0]   pattern_index;
    wire        slice_clk;
    wire        capture = request_delay[2];
    wire        shift = pattern_valid & ~capture;

    always @(posedge clk) begin
        if (rst)
            request_delay <= 3'd0;
        else
            request_delay <= {request_delay[1:0], rd_en};
    end

    // The word rotates by one slice a cycle, so the result pipeline always
    // takes the low 64 bits and needs no select in its first stage.
    igs_clock_gate u_gate_slice (
        .clk       (clk),
        .enable    (capture | shift | rst),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
    );

    always @(posedge slice_clk) begin
        if (capture)
            slice_word <= rd_data;
        else
            slice_word <= {slice_word[63:0], slice_word[255:64]};
    end

    // One pattern a cycle, slice 0 first
    always @(posedge clk) begin
        if (rst) begin
            pattern_valid <= 1'b0;
            pattern_index <= 2'd0;
        end else begin
            if (capture)
                pattern_valid <= 1'b1;
            else if (pattern_index == 2'd3)
                pattern_valid <= 1'b0;
            if (capture)
                pattern_index <= 2'd0;
            else
                pattern_index <= pattern_index + 2'd1;
        end
    end

    assign pattern = slice_word[63:0];

    // Result word address
    always @(posedge clk) begin
        if (start)
            write_bin <= 9'd0;
        else if (word_done)
            write_bin <= write_bin + 9'd1;
    end

endmodule
