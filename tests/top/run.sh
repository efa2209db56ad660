#!/usr/bin/env bash
# Unit tests of the top level's own logic; exits non-zero on any failure
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=$repo/rtl
out=$repo/build/top/tests
mkdir -p "$out"

failed=0

# Stand-ins for the partitions, so the top can be simulated on its own
cat > "$out/stand_in_slice.v" <<'EOF'
module igs_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire        in_valid,
    input  wire [15:0] in_res_i,
    input  wire [15:0] in_res_q,
    input  wire        in_last,
    input  wire        in_flush,
    input  wire [8:0]  in_bin,
    input  wire        in_win,
    input  wire [23:0] ref_i,
    input  wire [23:0] ref_q,
    input  wire        rd_en,
    input  wire [8:0]  rd_bin,
    input  wire        rd_lane,
    output wire [63:0] rd_data
);
    assign scan_out = 2'b00;
    assign rd_data = 64'd0;
endmodule
EOF

cat > "$out/stand_in_est.v" <<'EOF'
module igs_est (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         in_valid,
    input  wire [15:0]  in_res_i,
    input  wire [15:0]  in_res_q,
    input  wire [11:0]  in_dec_i,
    input  wire [11:0]  in_dec_q,
    input  wire         in_last,
    input  wire         in_flush,
    input  wire [8:0]   in_bin,
    input  wire         in_win,
    output wire         rd_en,
    output wire [8:0]   rd_bin,
    output wire         rd_lane,
    input  wire [255:0] rd_data,
    input  wire         win_start,
    input  wire [9:0]   win_bins,
    output reg          st_clear_done,
    output reg          st_readout,
    output reg          st_report,
    output reg          rpt_valid,
    output reg  [63:0]  rpt_data,
    output reg          rpt_last,
    input  wire         rpt_ready
);
    assign scan_out = 2'b00;
    assign rd_en = 1'b0;
    assign rd_bin = 9'd0;
    assign rd_lane = 1'b0;

    integer readout_delay = 2;
    integer readout_extra = 3;
    integer clear_count;
    integer phase_count;
    integer beats;
    integer beat;
    reg reset_pin;
    reg start_pin;
    reg [9:0] bins_pin;
    reg waiting;

    always @(posedge clk) begin
        reset_pin <= ~rst_n;
        start_pin <= win_start;
        bins_pin <= win_bins;
    end

    always @(posedge clk) begin
        if (reset_pin) begin
            clear_count <= 0;
            st_clear_done <= 1'b0;
            st_readout <= 1'b0;
            st_report <= 1'b0;
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
            waiting <= 1'b0;
        end else begin
            if (!st_clear_done) begin
                clear_count <= clear_count + 1;
                if (clear_count == 255)
                    st_clear_done <= 1'b1;
            end
            if (start_pin) begin
                waiting <= 1'b1;
                phase_count <= readout_delay;
                beats <= 2 * bins_pin;
            end else if (waiting) begin
                if (phase_count <= 1) begin
                    waiting <= 1'b0;
                    st_readout <= 1'b1;
                    phase_count <= beats + readout_extra;
                end else begin
                    phase_count <= phase_count - 1;
                end
            end else if (st_readout) begin
                if (phase_count <= 1) begin
                    st_readout <= 1'b0;
                    st_report <= 1'b1;
                    beat <= 0;
                    rpt_valid <= 1'b1;
                    rpt_data <= 64'd0;
                    rpt_last <= beats == 1;
                end else begin
                    phase_count <= phase_count - 1;
                end
            end else if (st_report) begin
                if (rpt_valid && rpt_ready) begin
                    if (rpt_last) begin
                        rpt_valid <= 1'b0;
                        rpt_last <= 1'b0;
                        st_report <= 1'b0;
                    end else begin
                        beat <= beat + 1;
                        rpt_data <= beat + 1;
                        rpt_last <= beat + 2 == beats;
                    end
                end
            end
        end
    end
endmodule
EOF

own="$rtl/igs_top.v $rtl/igs_flag_copy.v $rtl/igs_input.v $rtl/igs_seq.v $rtl/igs_regs.v $rtl/igs_apb_bridge.v $rtl/igs_zc_gen.v $rtl/igs_zc_sin.v"
kit="$rtl/igs_clock_gate.v $rtl/igs_sync.v $rtl/igs_reset_sync.v $rtl/igs_revision.v $repo/tb/models/ICGx1_ASAP7_75t_R.v $repo/tb/models/TIELOx1_ASAP7_75t_R.v"
stand_ins="$out/stand_in_slice.v $out/stand_in_est.v"

# Lint
# The waivers cover the unused APB enable, the top's own scan inputs (stitched
# by scan insertion) and the upper write-data bits no register uses.
cat > "$out/lint.vlt" <<EOF
\`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/igs_top.v" -match "*apb_enable*"
lint_off -rule UNUSEDSIGNAL -file "*/igs_top.v" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/igs_regs.v" -match "*request_wdata*"
lint_off -file "$out/stand_in_*"
EOF
for top in igs_zc_gen igs_input igs_seq igs_regs igs_apb_bridge igs_top; do
    if verilator --lint-only -Wall -I"$rtl" "$out/lint.vlt" $own $kit $stand_ins --top-module $top \
        > "$out/lint_$top.log" 2>&1; then
        echo "PASS lint $top"
    else
        echo "FAIL lint $top"
        grep -E "^%" "$out/lint_$top.log" | head -20
        failed=1
    fi
done

# Simulations
run_sim() {
    local name=$1
    shift
    if ! iverilog -g2005 -s "$name" -I"$rtl" -I"$here" -o "$out/$name.vvp" "$here/$name.v" "$@" > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name does not build"
        cat "$out/$name.build.log"
        failed=1
        return
    fi
    vvp -n "$out/$name.vvp" ${PLUSARGS:-} > "$out/$name.log" 2>&1
    grep -E "^(PASS|FAIL)|checks" "$out/$name.log"
    if ! tail -n 3 "$out/$name.log" | grep -q "^PASS $name"; then
        failed=1
    fi
}

run_sim tb_zc_gen $own $kit $stand_ins
run_sim tb_stream $own $kit $stand_ins
run_sim tb_apb $own $kit $stand_ins

if [ $failed -ne 0 ]; then
    echo "FAIL tests/top"
    exit 1
fi
echo "PASS tests/top"
