`include "igs_params.vh"

// Result pipeline, one pattern a cycle. A pattern's sum is reduced to 16 bits,
// squared and taken to LG, then set against two constants that come from the
// bin's own power word (stage H). Quarter-dB conversion and the special cases
// follow, and each result is shifted into the bin's result word, which is
// complete after 4*LANES patterns.
module igs_est_math #(
    parameter LANES = `IGS_LANES
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  reading,
    input  wire                  pattern_valid,
    input  wire [63:0]           pattern,
    input  wire [63:0]           power_word,
    output reg  [64*LANES-1:0]   result_word,
    output reg                   word_done
);

    localparam PATTERNS = 4 * LANES;
    localparam COUNT_BITS = (LANES > 1) ? 3 : 2;
    localparam integer LAST_PATTERN_NUMBER = PATTERNS - 1;
    localparam [COUNT_BITS-1:0] LAST_PATTERN = LAST_PATTERN_NUMBER[COUNT_BITS-1:0];

    // The data stages run only in RO_READ
    wire pipe_clk;

    igs_clock_gate u_gate_pipe (
        .clk       (clk),
        .enable    (reading | rst),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    // Stage valids
    reg [8:0] valid_stage;

    always @(posedge clk) begin
        if (rst)
            valid_stage <= 9'd0;
        else
            valid_stage <= {valid_stage[7:0], pattern_valid};
    end

    // Bin constants
    // The readout holds the power word for the bin's 4*LANES cycles, from
    // seven cycles after the bin's lane 0 request. The constants trail it by
    // four registers (three in igs_est_log and their own), so they change
    // exactly when the bin's first pattern reaches stage H, twelve cycles
    // after that request.
    wire [10:0] count = power_word[63:53];
    wire [20:0] signal = power_word[52:32];
    wire [31:0] residual = power_word[31:0];
    wire [11:0] count_lg;
    wire [12:0] signal_lg;
    wire [12:0] residual_lg;

    igs_est_log #(
        .WIDTH      (11),
        .SHIFT_BITS (4)
    ) u_log_count (
        .clk   (pipe_clk),
        .value (count),
        .lg    (count_lg)
    );

    igs_est_log #(
        .WIDTH      (21),
        .SHIFT_BITS (5)
    ) u_log_signal (
        .clk   (pipe_clk),
        .value (signal),
        .lg    (signal_lg)
    );

    igs_est_log #(
        .WIDTH      (32),
        .SHIFT_BITS (5)
    ) u_log_residual (
        .clk   (pipe_clk),
        .value (residual),
        .lg    (residual_lg)
    );

    reg [2:0] zero_flags_1;
    reg [2:0] zero_flags_2;
    reg [2:0] zero_flags_3;

    always @(posedge pipe_clk) begin
        zero_flags_1 <= {count == 11'd0, signal == 21'd0, residual == 32'd0};
        zero_flags_2 <= zero_flags_1;
        zero_flags_3 <= zero_flags_2;
    end

    // int_base = LG(S) + LG(n) + LA2 + 1024, mer_base = LG(n) + LA2 + LG(R) - 512
    reg [12:0] int_base;
    reg [12:0] mer_base;
    reg        count_zero;
    reg        signal_zero;
    reg        residual_zero;

    always @(posedge pipe_clk) begin
        int_base <= signal_lg + {1'b0, count_lg} + 13'd3840;
        mer_base <= residual_lg + {1'b0, count_lg} + 13'd2304;
        count_zero <= zero_flags_3[2];
        signal_zero <= zero_flags_3[1];
        residual_zero <= zero_flags_3[0];
    end

    // Stage A: magnitudes
    wire [31:0] sum_i = pattern[31:0];
    wire [31:0] sum_q = pattern[63:32];
    reg  [31:0] magnitude_i;
    reg  [31:0] magnitude_q;

    always @(posedge pipe_clk) begin
        magnitude_i <= sum_i[31] ? (32'd0 - sum_i) : sum_i;
        magnitude_q <= sum_q[31] ? (32'd0 - sum_q) : sum_q;
    end

    // Stage B: shift both to 16 bits, sh = max(0, L - 16)
    wire [31:0] magnitude_or = magnitude_i | magnitude_q;
    reg  [4:0]  shift_next;
    reg  [4:0]  length;
    integer     position;

    always @(*) begin
        shift_next = 5'd0;
        length = 5'd0;
        for (position = 16; position < 32; position = position + 1) begin
            length = length + 5'd1;
            if (magnitude_or[position])
                shift_next = length;
        end
    end

    // After the shift both fit in 16 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] shifted_i = magnitude_i >> shift_next;
    wire [31:0] shifted_q = magnitude_q >> shift_next;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] reduced_i;
    reg  [15:0] reduced_q;
    reg  [4:0]  shift_b;
    reg         zero_b;

    always @(posedge pipe_clk) begin
        reduced_i <= shifted_i[15:0];
        reduced_q <= shifted_q[15:0];
        shift_b <= shift_next;
        zero_b <= (magnitude_or == 32'd0);
    end

    // Stage C: partial squares of the 8-bit halves
    reg [15:0] square_i_hh;
    reg [15:0] square_i_hl;
    reg [15:0] square_i_ll;
    reg [15:0] square_q_hh;
    reg [15:0] square_q_hl;
    reg [15:0] square_q_ll;
    reg [4:0]  shift_c;
    reg        zero_c;

    always @(posedge pipe_clk) begin
        square_i_hh <= reduced_i[15:8] * reduced_i[15:8];
        square_i_hl <= reduced_i[15:8] * reduced_i[7:0];
        square_i_ll <= reduced_i[7:0] * reduced_i[7:0];
        square_q_hh <= reduced_q[15:8] * reduced_q[15:8];
        square_q_hl <= reduced_q[15:8] * reduced_q[7:0];
        square_q_ll <= reduced_q[7:0] * reduced_q[7:0];
        shift_c <= shift_b;
        zero_c <= zero_b;
    end

    // Stage D: M' = a'^2 + b'^2, the low squares joined below the high ones
    wire [32:0] square_i_outer = {1'b0, square_i_hh, square_i_ll};
    wire [32:0] square_q_outer = {1'b0, square_q_hh, square_q_ll};
    wire [32:0] square_i_cross = {8'd0, square_i_hl, 9'd0};
    wire [32:0] square_q_cross = {8'd0, square_q_hl, 9'd0};
    reg  [32:0] magnitude_square;
    reg  [4:0]  shift_d;
    reg         zero_d;

    always @(posedge pipe_clk) begin
        magnitude_square <= square_i_outer + square_q_outer + square_i_cross + square_q_cross;
        shift_d <= shift_c;
        zero_d <= zero_c;
    end

    // Stages E to G: LG(M')
    wire [13:0] square_lg;
    reg  [4:0]  shift_e;
    reg  [4:0]  shift_f;
    reg  [4:0]  shift_g;
    reg         zero_e;
    reg         zero_f;
    reg         zero_g;

    igs_est_log #(
        .WIDTH      (33),
        .SHIFT_BITS (6)
    ) u_log_square (
        .clk   (pipe_clk),
        .value (magnitude_square),
        .lg    (square_lg)
    );

    always @(posedge pipe_clk) begin
        shift_e <= shift_d;
        shift_f <= shift_e;
        shift_g <= shift_f;
        zero_e <= zero_d;
        zero_f <= zero_e;
        zero_g <= zero_f;
    end

    // Stage H: DI = int_base - LGM and DX = LGM - mer_base, LGM = LG(M') + 256*sh
    // DI lies in -4480..7936 and DX in -7808..6016, so 14 bits hold both
    // with their sign, and |DX| fits in 13.
    wire [13:0] shift_weight = {1'b0, shift_g, 8'd0};
    wire [13:0] int_diff = {1'b0, int_base} - square_lg - shift_weight;
    wire [13:0] mer_diff = square_lg + shift_weight - {1'b0, mer_base};
    wire [12:0] mer_diff_negated = mer_base - square_lg[12:0] - shift_weight[12:0];
    reg  [12:0] int_delta;
    reg         int_positive;
    reg  [12:0] mer_delta;
    reg         mer_negative;
    reg         void_h;
    reg         signal_zero_h;
    reg         residual_zero_h;

    always @(posedge pipe_clk) begin
        int_delta <= int_diff[12:0];
        int_positive <= ~int_diff[13] & (int_diff != 14'd0);
        mer_delta <= mer_diff[13] ? mer_diff_negated : mer_diff[12:0];
        mer_negative <= mer_diff[13];
        void_h <= count_zero | zero_g;
        signal_zero_h <= signal_zero;
        residual_zero_h <= residual_zero;
    end

    // Stage I: QDB(D) = (D * 6165 + 32768) >> 16
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] int_scaled = int_delta * 13'd6165 + 26'd32768;
    wire [25:0] mer_scaled = mer_delta * 13'd6165 + 26'd32768;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [9:0]  int_qdb;
    reg  [9:0]  mer_qdb;
    reg         int_clear;
    reg         mer_negative_i;
    reg         void_i;
    reg         residual_zero_i;

    always @(posedge pipe_clk) begin
        int_qdb <= int_scaled[25:16];
        mer_qdb <= mer_scaled[25:16];
        int_clear <= signal_zero_h | ~int_positive;
        mer_negative_i <= mer_negative;
        void_i <= void_h;
        residual_zero_i <= residual_zero_h;
    end

    // Stage J: fields, saturation and the special cases
    // HQ[z] is written as its thresholds. Synthesis turns a table behind a
    // register into a ROM and moves it ahead of that register, into the
    // multiplier stage, so we keep it in a form it leaves alone.
    reg [3:0] hq;

    always @(*) begin
        if (mer_qdb >= 10'd62)
            hq = 4'd0;
        else if (mer_qdb >= 10'd42)
            hq = 4'd1;
        else if (mer_qdb >= 10'd33)
            hq = 4'd2;
        else if (mer_qdb >= 10'd27)
            hq = 4'd3;
        else if (mer_qdb >= 10'd22)
            hq = 4'd4;
        else if (mer_qdb >= 10'd18)
            hq = 4'd5;
        else if (mer_qdb >= 10'd14)
            hq = 4'd6;
        else if (mer_qdb >= 10'd11)
            hq = 4'd7;
        else if (mer_qdb >= 10'd8)
            hq = 4'd8;
        else if (mer_qdb >= 10'd6)
            hq = 4'd9;
        else if (mer_qdb >= 10'd4)
            hq = 4'd10;
        else if (mer_qdb >= 10'd2)
            hq = 4'd11;
        else
            hq = 4'd12;
    end

    // HQ[z] is zero from z = 62 on, so z + HQ[z] needs only a 6-bit add and
    // saturates exactly when z does.
    wire       mer_small = (mer_qdb[9:6] == 4'd0);
    wire [6:0] mer_small_sum = {1'b0, mer_qdb[5:0]} + {3'd0, hq};
    wire [7:0] int_saturated = (int_qdb[9:8] != 2'd0) ? 8'd255 : int_qdb[7:0];
    reg  [7:0] mer_saturated;
    reg  [7:0] int_field;
    reg  [7:0] mer_field;

    always @(*) begin
        if (mer_qdb[9:8] != 2'd0)
            mer_saturated = 8'd255;
        else if (mer_small)
            mer_saturated = {1'b0, mer_small_sum};
        else
            mer_saturated = mer_qdb[7:0];
    end

    always @(*) begin
        if (void_i)
            int_field = 8'd255;
        else if (int_clear)
            int_field = 8'd0;
        else
            int_field = int_saturated;
    end

    always @(*) begin
        if (void_i)
            mer_field = 8'd0;
        else if (residual_zero_i)
            mer_field = 8'd255;
        else if (mer_negative_i)
            mer_field = {4'd0, hq};
        else
            mer_field = mer_saturated;
    end

    // Result word, pattern 0 ends up in the low bits
    wire result_clk;

    igs_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (valid_stage[8] | rst),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_word <= {mer_field, int_field, result_word[64*LANES-1:16]};
    end

    reg [COUNT_BITS-1:0] result_count;

    always @(posedge clk) begin
        if (rst) begin
            result_count <= {COUNT_BITS{1'b0}};
            word_done <= 1'b0;
        end else begin
            word_done <= valid_stage[8] & (result_count == LAST_PATTERN);
            if (valid_stage[8])
                result_count <= result_count + 1'b1;
        end
    end

endmodule
