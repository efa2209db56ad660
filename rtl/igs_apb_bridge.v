// APB side of the register crossing: four-phase request and acknowledge
module igs_apb_bridge (
    input  wire        pclk,
    input  wire        reset,

    input  wire        apb_sel,
    input  wire        apb_write,
    input  wire [11:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready,
    output reg         apb_slverr,

    output reg         request,
    output reg         request_write,
    output reg  [11:0] request_addr,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire        response_error,
    input  wire [31:0] response_rdata,
    input  wire        core_busy
);

    wire ack_seen;
    wire busy_seen;

    igs_sync u_sync_ack (
        .clk (pclk),
        .d   (acknowledge),
        .q   (ack_seen)
    );

    igs_sync u_sync_busy (
        .clk (pclk),
        .d   (core_busy),
        .q   (busy_seen)
    );

    // A request goes up only after the previous acknowledge has been seen
    // low, and a core reset ends a pending request with an error because
    // its acknowledge may never come.
    wire launch = apb_sel & ~request & ~apb_ready & ~ack_seen & ~busy_seen;
    wire finish = request & (ack_seen | busy_seen);

    always @(posedge pclk) begin
        if (reset) begin
            request <= 1'b0;
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
        end else begin
            request <= launch | (request & ~finish);
            apb_ready <= finish;
            apb_slverr <= finish & (~ack_seen | response_error);
        end
    end

    // held transfer, no reset
    always @(posedge pclk) begin
        if (launch) begin
            request_write <= apb_write;
            request_addr <= apb_addr;
            request_wdata <= apb_wdata;
        end
    end

    always @(posedge pclk) begin
        if (finish)
            apb_rdata <= response_rdata;
    end

endmodule
