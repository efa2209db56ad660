// Zadoff-Chu reference generator for one sounding pattern.
// The phase p and its first difference d step modulo 2N, and beside them we
// carry X = p * SCALE + 8192 and D = d * SCALE modulo 2^24, so the angle is
// X[23:14] and no multiplier is needed per subcarrier. The state always holds
// the next valid subcarrier, and a ds_sos restarts it from n = 0, whose value
// is the constant (2047, 0).
module igs_zc_gen (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [11:0] root,
    input  wire [11:0] len,
    input  wire [22:0] scale,
    input  wire [15:0] cover_code,
    input  wire        rebuild,
    input  wire        valid,
    input  wire        sos,
    input  wire [3:0]  symbol,
    input  wire [3:0]  symbol_next,
    output wire        ready,
    output reg  [11:0] ref_i,
    output reg  [11:0] ref_q
);

    // build sequence
    // The constants are rebuilt on the recursion's own adders in 25 cycles.
    // Phase 1 takes LEN MSB first and leaves N * SCALE in X. Phase 2 divides
    // ROOT by 2N while X follows the remainder times SCALE, and its thirteenth
    // step shifts in a zero, which turns u mod 2N into 2u mod 2N.
    reg       building;
    reg       second_phase;
    reg [3:0] step_count;

    wire start = reset | rebuild;
    wire first_step = step_count == 4'd0;
    wire phase_end = second_phase ? step_count == 4'd12 : step_count == 4'd11;

    always @(posedge clk) begin
        if (start) begin
            building <= 1'b1;
            second_phase <= 1'b0;
            step_count <= 4'd0;
        end else if (building) begin
            if (phase_end) begin
                building <= ~second_phase;
                second_phase <= 1'b1;
                step_count <= 4'd0;
            end else begin
                step_count <= step_count + 4'd1;
            end
        end
    end

    assign ready = ~building;

    wire [15:0] root_bits = {3'd0, root, 1'b0};
    wire [15:0] len_bits = {4'd0, len};
    wire [3:0] root_index = 4'd12 - step_count;
    wire [3:0] len_index = 4'd11 - step_count;
    wire serial_bit = second_phase ? root_bits[root_index] : len_bits[len_index];

    // recursion state and constants
    reg [12:0] phase;
    reg [12:0] delta;
    reg [23:0] angle_acc;
    reg [23:0] delta_acc;
    reg [23:0] wrap_const;
    reg [12:0] delta_start;
    reg [23:0] start_const;
    reg [12:0] step;
    reg [23:0] step_const;

    wire [12:0] twice_len = {len, 1'b0};
    wire cross_fix = len[0];

    // phase modulo 2N
    wire [13:0] phase_a = building ? (first_step ? 14'd0 : {phase, 1'b0}) : (sos ? 14'd0 : {1'b0, phase});
    wire [13:0] phase_b = building ? {13'd0, serial_bit} : {1'b0, sos ? delta_start : delta};
    wire [13:0] phase_c = ~{1'b0, twice_len};

    wire [13:0] phase_save = phase_a ^ phase_b ^ phase_c;
    wire [12:0] phase_carry = (phase_a[12:0] & phase_b[12:0]) | (phase_a[12:0] & phase_c[12:0]) | (phase_b[12:0] & phase_c[12:0]);
    wire [13:0] phase_diff = phase_save + {phase_carry, 1'b1};
    wire [12:0] phase_sum = phase_a[12:0] + phase_b[12:0];
    wire phase_wrap = ~phase_diff[13];
    wire [12:0] phase_next = phase_wrap ? phase_diff[12:0] : phase_sum;

    // first difference modulo 2N
    wire [12:0] delta_a = sos ? delta_start : delta;
    wire [13:0] delta_save = {1'b0, delta_a} ^ {1'b0, step} ^ phase_c;
    wire [12:0] delta_carry = (delta_a & step) | (delta_a & phase_c[12:0]) | (step & phase_c[12:0]);
    wire [13:0] delta_diff = delta_save + {delta_carry, 1'b1};
    wire [12:0] delta_sum = delta_a + step;
    wire delta_wrap = ~delta_diff[13];
    wire [12:0] delta_next = delta_wrap ? delta_diff[12:0] : delta_sum;

    // scaled phase, X = p * SCALE + 8192
    wire [23:0] scaled_delta = sos ? start_const : delta_acc;
    wire [23:0] angle_a = building ? (first_step ? 24'd0 : {angle_acc[22:0], 1'b0}) : (sos ? 24'd8192 : angle_acc);
    wire [23:0] angle_b = building ? (serial_bit ? {1'b0, scale} : 24'd0) : scaled_delta;
    wire [23:0] wrap_c = ~wrap_const;

    wire [23:0] angle_save = angle_a ^ angle_b ^ wrap_c;
    wire [22:0] angle_carry = (angle_a[22:0] & angle_b[22:0]) | (angle_a[22:0] & wrap_c[22:0]) | (angle_b[22:0] & wrap_c[22:0]);
    wire [23:0] angle_diff = angle_save + {angle_carry, 1'b1};
    wire [23:0] angle_sum = angle_a + angle_b;
    wire angle_wrap = phase_wrap & ~(building & ~second_phase);
    wire [23:0] angle_next = angle_wrap ? angle_diff : angle_sum;

    // scaled difference, D = d * SCALE
    wire [23:0] scaled_save = scaled_delta ^ step_const ^ wrap_c;
    wire [22:0] scaled_carry = (scaled_delta[22:0] & step_const[22:0]) | (scaled_delta[22:0] & wrap_c[22:0]) | (step_const[22:0] & wrap_c[22:0]);
    wire [23:0] scaled_diff = scaled_save + {scaled_carry, 1'b1};
    wire [23:0] scaled_sum = scaled_delta + step_const;
    wire [23:0] scaled_next = delta_wrap ? scaled_diff : scaled_sum;

    // state registers
    wire state_enable = valid | building | reset;
    wire state_clk;

    igs_clock_gate u_gate_state (
        .clk       (clk),
        .enable    (state_enable),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    always @(posedge state_clk) begin
        phase <= phase_next;
        delta <= delta_next;
        angle_acc <= angle_next;
        delta_acc <= scaled_next;
    end

    // constants from the build
    wire wrap_enable = (building & ~second_phase & step_count == 4'd11) | reset;
    wire start_enable = (building & second_phase & step_count == (cross_fix ? 4'd12 : 4'd11)) | reset;
    wire step_enable = (building & second_phase & step_count == 4'd12) | reset;
    wire wrap_clk;
    wire start_clk;
    wire step_clk;

    igs_clock_gate u_gate_wrap (
        .clk       (clk),
        .enable    (wrap_enable),
        .scan_en   (scan_en),
        .gated_clk (wrap_clk)
    );

    igs_clock_gate u_gate_start (
        .clk       (clk),
        .enable    (start_enable),
        .scan_en   (scan_en),
        .gated_clk (start_clk)
    );

    igs_clock_gate u_gate_step (
        .clk       (clk),
        .enable    (step_enable),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always @(posedge wrap_clk) begin
        wrap_const <= {angle_sum[22:0], 1'b0};
    end

    always @(posedge start_clk) begin
        delta_start <= phase_next;
        start_const <= angle_next;
    end

    always @(posedge step_clk) begin
        step <= phase_next;
        step_const <= angle_next;
    end

    // angle to I/Q
    wire [1:0] quadrant = angle_acc[23:22];
    wire [7:0] fraction = angle_acc[21:14];
    wire [10:0] sin_rising;
    wire [10:0] sin_falling;

    igs_zc_sin u_sin_rising (
        .index     ({1'b0, fraction}),
        .magnitude (sin_rising)
    );

    igs_zc_sin u_sin_falling (
        .index     (9'd256 - {1'b0, fraction}),
        .magnitude (sin_falling)
    );

    wire [10:0] cos_magnitude = quadrant[0] ? sin_rising : sin_falling;
    wire [10:0] sin_magnitude = quadrant[0] ? sin_falling : sin_rising;
    wire cover_now = cover_code[symbol];
    wire cover_next = cover_code[symbol_next];
    wire i_negative = quadrant[1] ^ quadrant[0] ^ cover_now;
    wire q_negative = ~quadrant[1] ^ cover_now;
    wire [11:0] i_value = i_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
    wire [11:0] q_value = q_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};

    // edge 2 reference register
    always @(posedge clk) begin
        ref_i <= sos ? (cover_next ? 12'h801 : 12'h7ff) : i_value;
        ref_q <= sos ? 12'h000 : q_value;
    end

endmodule
