// One correlator lane: residual times conjugate reference, summed over the
// bin and accumulated per bin. The product takes two cycles (the residual is
// split into bytes so that each first-stage multiply is 8 by 12 bits), the
// bin pre-sum closes at edge 6 and its increment goes to igs_accum, which
// writes it at edge 8.
module igs_slice_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [15:0] in_res_i,
    input  wire [15:0] in_res_q,
    input  wire        in_last,
    input  wire        in_flush,
    input  wire [8:0]  in_bin,
    input  wire        in_win,
    input  wire [11:0] ref_i,
    input  wire [11:0] ref_q,
    input  wire        rd_req,
    input  wire [8:0]  rd_bin,
    output wire [63:0] rd_word
);

    // Product, first stage (edge 4)
    wire signed [7:0]  res_i_high = in_res_i[15:8];
    wire signed [8:0]  res_i_low = {1'b0, in_res_i[7:0]};
    wire signed [7:0]  res_q_high = in_res_q[15:8];
    wire signed [8:0]  res_q_low = {1'b0, in_res_q[7:0]};
    wire signed [11:0] ref_i_signed = ref_i;
    wire signed [11:0] ref_q_signed = ref_q;

    reg signed [19:0] ii_high;
    reg signed [19:0] ii_low;
    reg signed [19:0] qq_high;
    reg signed [19:0] qq_low;
    reg signed [19:0] qi_high;
    reg signed [19:0] qi_low;
    reg signed [19:0] iq_high;
    reg signed [19:0] iq_low;

    reg partial_valid;
    reg partial_last;
    reg partial_flush;
    reg partial_win;

    wire partial_clk;

    igs_clock_gate u_gate_partial (
        .clk       (clk),
        .enable    (in_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    always @(posedge partial_clk) begin
        ii_high <= res_i_high * ref_i_signed;
        ii_low <= res_i_low * ref_i_signed;
        qq_high <= res_q_high * ref_q_signed;
        qq_low <= res_q_low * ref_q_signed;
        qi_high <= res_q_high * ref_i_signed;
        qi_low <= res_q_low * ref_i_signed;
        iq_high <= res_i_high * ref_q_signed;
        iq_low <= res_i_low * ref_q_signed;
    end

    always @(posedge clk) begin
        if (rst) begin
            partial_valid <= 1'b0;
            partial_last <= 1'b0;
            partial_flush <= 1'b0;
        end else begin
            partial_valid <= in_valid;
            partial_last <= in_last;
            partial_flush <= in_flush;
        end
    end

    always @(posedge clk) begin
        partial_win <= in_win;
    end

    // Complex product, rounded and scaled by 1/128 (edge 5)
    wire [20:0] high_i = {ii_high[19], ii_high} + {qq_high[19], qq_high};
    wire [20:0] low_i = {ii_low[19], ii_low} + {qq_low[19], qq_low};
    wire [20:0] high_q = {qi_high[19], qi_high} - {iq_high[19], iq_high};
    wire [20:0] low_q = {qi_low[19], qi_low} - {iq_low[19], iq_low};

    // The seven low bits only round
    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] full_i = {high_i, 8'd0} + {{8{low_i[20]}}, low_i} + 29'd64;
    wire [28:0] full_q = {high_q, 8'd0} + {{8{low_q[20]}}, low_q} + 29'd64;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [21:0] product_i;
    reg [21:0] product_q;

    reg product_valid;
    reg product_last;
    reg product_flush;
    reg product_win;

    wire product_clk;

    igs_clock_gate u_gate_product (
        .clk       (clk),
        .enable    (partial_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk) begin
        product_i <= full_i[28:7];
        product_q <= full_q[28:7];
    end

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            product_last <= 1'b0;
            product_flush <= 1'b0;
        end else begin
            product_valid <= partial_valid;
            product_last <= partial_last;
            product_flush <= partial_flush;
        end
    end

    always @(posedge clk) begin
        product_win <= partial_win;
    end

    // Bin pre-sum and closed value (edge 6)
    reg [23:0] presum_i;
    reg [23:0] presum_q;
    reg [23:0] closed_i;
    reg [23:0] closed_q;

    wire [23:0] product_i_wide = {{2{product_i[21]}}, product_i};
    wire [23:0] product_q_wide = {{2{product_q[21]}}, product_q};
    wire [23:0] sum_i = presum_i + product_i_wide;
    wire [23:0] sum_q = presum_q + product_q_wide;

    wire presum_clk;

    igs_clock_gate u_gate_presum (
        .clk       (clk),
        .enable    (product_valid | product_flush | rst),
        .scan_en   (scan_en),
        .gated_clk (presum_clk)
    );

    // A flush closes the earlier subcarriers only, so a used subcarrier in
    // the same cycle starts the next bin's pre-sum.
    always @(posedge presum_clk) begin
        if (rst | product_last | (product_flush & ~product_valid)) begin
            presum_i <= 24'd0;
            presum_q <= 24'd0;
        end else if (product_flush) begin
            presum_i <= product_i_wide;
            presum_q <= product_q_wide;
        end else begin
            presum_i <= sum_i;
            presum_q <= sum_q;
        end
    end

    wire closed_clk;

    igs_clock_gate u_gate_closed (
        .clk       (clk),
        .enable    (((product_last | product_flush) & product_win) | rst),
        .scan_en   (scan_en),
        .gated_clk (closed_clk)
    );

    always @(posedge closed_clk) begin
        if (product_last) begin
            closed_i <= sum_i;
            closed_q <= sum_q;
        end else begin
            closed_i <= presum_i;
            closed_q <= presum_q;
        end
    end

    // Accumulate
    wire ev_valid = (in_last | in_flush) & in_win;
    wire [63:0] ev_inc = {{8{closed_q[23]}}, closed_q, {8{closed_i[23]}}, closed_i};

    igs_accum #(
        .FIELDS (0)
    ) u_accum (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .ev_valid   (ev_valid),
        .ev_bin     (in_bin),
        .ev_inc     (ev_inc),
        .rd_req     (rd_req),
        .rd_bin     (rd_bin),
        .rd_word    (rd_word),
        /* verilator lint_off PINCONNECTEMPTY */
        .clear_done ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

endmodule
