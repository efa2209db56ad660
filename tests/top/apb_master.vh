// APB master for the top-level testbenches

reg         apb_sel = 1'b0;
reg         apb_enable = 1'b0;
reg         apb_write = 1'b0;
reg  [11:0] apb_addr = 12'd0;
reg  [31:0] apb_wdata = 32'd0;
wire [31:0] apb_rdata;
wire        apb_ready;
wire        apb_slverr;

reg  [31:0] apb_result;
reg         apb_error;
reg         apb_done;
reg         apb_abort = 1'b0;
integer     apb_timeout = 4000;

// One transfer: setup, then access until ready. A transfer given up by
// apb_abort (its own reset) ends with apb_done = 0.
task apb_transfer(input write, input [11:0] addr, input [31:0] wdata);
    integer cycles;
    begin
        apb_done = 1'b0;
        apb_sel <= 1'b1;
        apb_enable <= 1'b0;
        apb_write <= write;
        apb_addr <= addr;
        apb_wdata <= wdata;
        @(posedge pclk);
        apb_enable <= 1'b1;
        cycles = 0;
        @(posedge pclk);
        while (!apb_ready && !apb_abort && cycles < apb_timeout) begin
            cycles = cycles + 1;
            @(posedge pclk);
        end
        if (apb_ready && !apb_abort) begin
            apb_done = 1'b1;
            apb_result = apb_rdata;
            apb_error = apb_slverr;
        end else if (!apb_abort) begin
            $display("FAIL APB transfer to %03x timed out", addr);
            errors = errors + 1;
        end
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
    end
endtask

task apb_read(input [11:0] addr);
    begin
        apb_transfer(1'b0, addr, 32'd0);
    end
endtask

task apb_write_word(input [11:0] addr, input [31:0] wdata);
    begin
        apb_transfer(1'b1, addr, wdata);
    end
endtask

// read and compare
task apb_expect(input [11:0] addr, input [31:0] value, input error_expected);
    begin
        apb_read(addr);
        checks = checks + 1;
        if (!apb_done || apb_result !== value || apb_error !== error_expected) begin
            errors = errors + 1;
            $display("FAIL read %03x: %08x err %b, expected %08x err %b", addr, apb_result, apb_error, value,
                     error_expected);
        end
    end
endtask

task apb_write_expect(input [11:0] addr, input [31:0] wdata, input error_expected);
    begin
        apb_write_word(addr, wdata);
        checks = checks + 1;
        if (!apb_done || apb_error !== error_expected) begin
            errors = errors + 1;
            $display("FAIL write %03x: err %b, expected %b", addr, apb_error, error_expected);
        end
    end
endtask
