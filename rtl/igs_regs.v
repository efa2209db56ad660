// Register file on the core clock, served from the APB bridge.
// The bridge raises a request level and holds the transfer; we perform it
// once on the rising synchronized request, store the response and raise the
// acknowledge until the request falls. After reset the request counts as
// already seen, so only a request that rises afterwards is served.
`include "igs_params.vh"

module igs_regs #(
    parameter PATTERNS = 4 * `IGS_LANES
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,

    input  wire                  request,
    input  wire                  request_write,
    input  wire [11:0]           request_addr,
    input  wire [31:0]           request_wdata,
    output reg                   acknowledge,
    output reg                   response_error,
    output reg  [31:0]           response_rdata,

    input  wire                  core_busy,
    input  wire                  idle,
    input  wire                  armed,
    input  wire                  accum,
    input  wire                  done,
    input  wire                  st_readout,
    input  wire                  st_report,
    input  wire                  gens_ready,
    input  wire [9:0]            last_bins,

    input  wire                  strobe_drop,
    input  wire                  subc_drop,
    input  wire                  index_error,
    input  wire                  rpt_valid,
    input  wire                  rpt_ready,
    input  wire                  rpt_last,

    output reg                   ctrl_enable,
    output wire [12*PATTERNS-1:0] pat_root,
    output wire [12*PATTERNS-1:0] pat_len,
    output wire [23*PATTERNS-1:0] pat_scale,
    output wire [16*PATTERNS-1:0] pat_cover,
    output wire [PATTERNS-1:0]   pattern_write
);

    localparam [7:0] LANES_FIELD = `IGS_LANES;
    localparam [7:0] PATTERNS_FIELD = PATTERNS;

    // request detector
    wire request_sync;
    reg  request_seen;

    igs_sync u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    wire serve = request_sync & ~request_seen & ~core_busy;

    always @(posedge clk) begin
        if (reset) begin
            request_seen <= 1'b1;
            acknowledge <= 1'b0;
        end else begin
            request_seen <= request_sync;
            if (serve)
                acknowledge <= 1'b1;
            else if (~request_sync)
                acknowledge <= 1'b0;
        end
    end

    // address decode
    // The request fields come from pclk registers that stay unchanged while
    // the request is high, so they are used here without synchronizers.
    wire aligned = request_addr[1:0] == 2'b00;
    wire control_page = aligned & request_addr[11:6] == 6'd0 & request_addr[5:2] <= 4'd8;
    wire pattern_page = aligned & request_addr[11:8] == 4'h1 & request_addr[7:4] < PATTERNS;
    wire [3:0] word = request_addr[5:2];
    wire [3:0] pattern = request_addr[7:4];
    wire [1:0] field = request_addr[3:2];

    wire unmapped = ~control_page & ~pattern_page;
    wire read_only = control_page & (word == 4'd0 | word == 4'd2 | word == 4'd7 | word == 4'd8);
    wire locked = pattern_page & (armed | accum);
    wire short_len = pattern_page & field == 2'd1 & request_wdata[11:1] == 11'd0;
    wire write_error = unmapped | read_only | locked | short_len;
    wire write_ok = serve & request_write & ~write_error;
    wire control_write = write_ok & control_page;

    // control and status
    always @(posedge clk) begin
        if (reset)
            ctrl_enable <= 1'b0;
        else if (control_write & word == 4'd1)
            ctrl_enable <= request_wdata[0];
    end

    wire [31:0] status = {24'd0, gens_ready, st_report, st_readout, done, accum, armed, idle, core_busy};

    // metal revision
    wire [3:0] revision;

    igs_revision u_revision (
        .revision (revision)
    );

    // event counters
    // A clearing write and an event in the same cycle leave the count at 1.
    reg window_done;

    always @(posedge clk) begin
        window_done <= rpt_valid & rpt_ready & rpt_last;
    end

    wire [3:0] events = {window_done, index_error, subc_drop, strobe_drop};
    wire [63:0] counts;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_counter
            reg [15:0] count;
            wire clear = control_write & word == c + 3;

            always @(posedge clk) begin
                if (reset)
                    count <= 16'd0;
                else if (clear)
                    count <= {15'd0, events[c]};
                else if (events[c] & count != 16'hffff)
                    count <= count + 16'd1;
            end

            assign counts[16*c+15:16*c] = count;
        end
    endgenerate

    // pattern registers
    // Each register sits behind its own clock gate, opened by its write or
    // by reset, which loads the reset value.
    genvar k;
    generate
        for (k = 0; k < PATTERNS; k = k + 1) begin : g_pattern
            wire selected = write_ok & pattern_page & pattern == k;
            wire root_clk;
            wire len_clk;
            wire scale_clk;
            wire cover_clk;
            reg [11:0] root;
            reg [11:0] len;
            reg [22:0] scale;
            reg [15:0] cover_code;

            igs_clock_gate u_gate_root (
                .clk       (clk),
                .enable    ((selected & field == 2'd0) | reset),
                .scan_en   (scan_en),
                .gated_clk (root_clk)
            );

            igs_clock_gate u_gate_len (
                .clk       (clk),
                .enable    ((selected & field == 2'd1) | reset),
                .scan_en   (scan_en),
                .gated_clk (len_clk)
            );

            igs_clock_gate u_gate_scale (
                .clk       (clk),
                .enable    ((selected & field == 2'd2) | reset),
                .scan_en   (scan_en),
                .gated_clk (scale_clk)
            );

            igs_clock_gate u_gate_cover (
                .clk       (clk),
                .enable    ((selected & field == 2'd3) | reset),
                .scan_en   (scan_en),
                .gated_clk (cover_clk)
            );

            always @(posedge root_clk) begin
                root <= reset ? 12'd1 : request_wdata[11:0];
            end

            always @(posedge len_clk) begin
                len <= reset ? 12'd3 : request_wdata[11:0];
            end

            always @(posedge scale_clk) begin
                scale <= reset ? 23'd2796203 : request_wdata[22:0];
            end

            always @(posedge cover_clk) begin
                cover_code <= reset ? 16'd0 : request_wdata[15:0];
            end

            assign pat_root[12*k+11:12*k] = root;
            assign pat_len[12*k+11:12*k] = len;
            assign pat_scale[23*k+22:23*k] = scale;
            assign pat_cover[16*k+15:16*k] = cover_code;
            assign pattern_write[k] = selected;
        end
    endgenerate

    // read data
    reg [31:0] control_value;
    reg [31:0] pattern_value;

    always @(*) begin
        case (word)
            4'd0: control_value = {16'h1657, LANES_FIELD, PATTERNS_FIELD};
            4'd1: control_value = {31'd0, ctrl_enable};
            4'd2: control_value = status;
            4'd3: control_value = {16'd0, counts[15:0]};
            4'd4: control_value = {16'd0, counts[31:16]};
            4'd5: control_value = {16'd0, counts[47:32]};
            4'd6: control_value = {16'd0, counts[63:48]};
            4'd7: control_value = {22'd0, last_bins};
            default: control_value = {28'd0, revision};
        endcase
    end

    wire [11:0] root_read = pat_root[12*pattern+:12];
    wire [11:0] len_read = pat_len[12*pattern+:12];
    wire [22:0] scale_read = pat_scale[23*pattern+:23];
    wire [15:0] cover_read = pat_cover[16*pattern+:16];

    always @(*) begin
        case (field)
            2'd0: pattern_value = {20'd0, root_read};
            2'd1: pattern_value = {20'd0, len_read};
            2'd2: pattern_value = {9'd0, scale_read};
            default: pattern_value = {16'd0, cover_read};
        endcase
    end

    wire [31:0] read_value = control_page ? control_value : (pattern_page ? pattern_value : 32'd0);

    // response, held for the bridge
    always @(posedge clk) begin
        if (serve) begin
            response_rdata <= read_value;
            response_error <= request_write ? write_error : unmapped;
        end
    end

endmodule
