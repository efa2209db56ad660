// Per-subcarrier signal and residual power, summed over the open bin.
// Each square is split into 8-bit (residual) or 6-bit (decided point) halves
// so that it takes two cycles. The bin sums start at the rounding offset, so
// the increment of a closed bin is a plain slice of the sums.
module igs_est_power (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        valid,
    input  wire        last,
    input  wire        flush,
    input  wire [15:0] res_i,
    input  wire [15:0] res_q,
    input  wire [11:0] dec_i,
    input  wire [11:0] dec_q,
    output wire [63:0] ev_inc
);

    localparam [26:0] SIGNAL_ROUND = 27'd8192;
    localparam [34:0] RESIDUAL_ROUND = 35'd512;

    // Operand halves
    wire signed [7:0] res_i_high = res_i[15:8];
    wire signed [8:0] res_i_low = {1'b0, res_i[7:0]};
    wire signed [7:0] res_q_high = res_q[15:8];
    wire signed [8:0] res_q_low = {1'b0, res_q[7:0]};
    wire signed [5:0] dec_i_high = dec_i[11:6];
    wire signed [6:0] dec_i_low = {1'b0, dec_i[5:0]};
    wire signed [5:0] dec_q_high = dec_q[11:6];
    wire signed [6:0] dec_q_low = {1'b0, dec_q[5:0]};

    // Partial squares
    reg [14:0] res_i_hh;
    reg [15:0] res_i_hl;
    reg [15:0] res_i_ll;
    reg [14:0] res_q_hh;
    reg [15:0] res_q_hl;
    reg [15:0] res_q_ll;
    reg [10:0] dec_i_hh;
    reg [11:0] dec_i_hl;
    reg [11:0] dec_i_ll;
    reg [10:0] dec_q_hh;
    reg [11:0] dec_q_hl;
    reg [11:0] dec_q_ll;
    reg        valid_1;
    reg        last_1;
    reg        flush_1;
    wire       partial_clk;

    igs_clock_gate u_gate_partial (
        .clk       (clk),
        .enable    (valid | rst),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    always @(posedge partial_clk) begin
        res_i_hh <= res_i_high * res_i_high;
        res_i_hl <= res_i_high * res_i_low;
        res_i_ll <= res_i[7:0] * res_i[7:0];
        res_q_hh <= res_q_high * res_q_high;
        res_q_hl <= res_q_high * res_q_low;
        res_q_ll <= res_q[7:0] * res_q[7:0];
        dec_i_hh <= dec_i_high * dec_i_high;
        dec_i_hl <= dec_i_high * dec_i_low;
        dec_i_ll <= dec_i[5:0] * dec_i[5:0];
        dec_q_hh <= dec_q_high * dec_q_high;
        dec_q_hl <= dec_q_high * dec_q_low;
        dec_q_ll <= dec_q[5:0] * dec_q[5:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
            last_1 <= 1'b0;
            flush_1 <= 1'b0;
        end else begin
            valid_1 <= valid;
            last_1 <= last;
            flush_1 <= flush;
        end
    end

    // Subcarrier powers
    // The low square fills the bits below the high one, so the two are
    // joined without an adder, and each power is one four-term sum. The
    // cross terms are signed and the sums wrap, but both powers fit their
    // width, which makes the result exact.
    wire [31:0] res_i_outer = {1'b0, res_i_hh, res_i_ll};
    wire [31:0] res_q_outer = {1'b0, res_q_hh, res_q_ll};
    wire [31:0] res_i_cross = {{7{res_i_hl[15]}}, res_i_hl, 9'd0};
    wire [31:0] res_q_cross = {{7{res_q_hl[15]}}, res_q_hl, 9'd0};
    wire [23:0] dec_i_outer = {1'b0, dec_i_hh, dec_i_ll};
    wire [23:0] dec_q_outer = {1'b0, dec_q_hh, dec_q_ll};
    wire [23:0] dec_i_cross = {{5{dec_i_hl[11]}}, dec_i_hl, 7'd0};
    wire [23:0] dec_q_cross = {{5{dec_q_hl[11]}}, dec_q_hl, 7'd0};

    reg [31:0] residual_power;
    reg [23:0] signal_power;
    reg        valid_2;
    reg        last_2;
    reg        flush_2;
    wire       power_clk;

    igs_clock_gate u_gate_power (
        .clk       (clk),
        .enable    (valid_1 | rst),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    always @(posedge power_clk) begin
        residual_power <= res_i_outer + res_q_outer + res_i_cross + res_q_cross;
        signal_power <= dec_i_outer + dec_q_outer + dec_i_cross + dec_q_cross;
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
            last_2 <= 1'b0;
            flush_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            last_2 <= last_1;
            flush_2 <= flush_1;
        end
    end

    // Open bin sums
    // A flush closes the bin before this cycle's subcarrier, so that
    // subcarrier (if any) starts the next bin.
    reg        bin_empty;
    reg [3:0]  count;
    reg [26:0] signal_sum;
    reg [34:0] residual_sum;

    wire        restart = bin_empty | flush_2;
    wire [3:0]  count_next = (restart ? 4'd0 : count) + 4'd1;
    wire [26:0] signal_next = (restart ? SIGNAL_ROUND : signal_sum) + {3'd0, signal_power};
    wire [34:0] residual_next = (restart ? RESIDUAL_ROUND : residual_sum) + {3'd0, residual_power};
    wire        extend = valid_2 & ~last_2;
    wire        sum_clk;

    always @(posedge clk) begin
        if (rst)
            bin_empty <= 1'b1;
        else if (last_2)
            bin_empty <= 1'b1;
        else if (valid_2)
            bin_empty <= 1'b0;
        else if (flush_2)
            bin_empty <= 1'b1;
    end

    igs_clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (extend | rst),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk) begin
        count <= count_next;
        signal_sum <= signal_next;
        residual_sum <= residual_next;
    end

    // Increment of the closed bin
    reg [3:0]  inc_count;
    reg [12:0] inc_signal;
    reg [24:0] inc_residual;
    wire       inc_clk;

    igs_clock_gate u_gate_inc (
        .clk       (clk),
        .enable    (last_2 | flush_2 | rst),
        .scan_en   (scan_en),
        .gated_clk (inc_clk)
    );

    always @(posedge inc_clk) begin
        if (flush_2) begin
            inc_count <= count;
            inc_signal <= signal_sum[26:14];
            inc_residual <= residual_sum[34:10];
        end else begin
            inc_count <= count_next;
            inc_signal <= signal_next[26:14];
            inc_residual <= residual_next[34:10];
        end
    end

    assign ev_inc = {7'd0, inc_count, 8'd0, inc_signal, 7'd0, inc_residual};

endmodule
