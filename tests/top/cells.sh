#!/usr/bin/env bash
# Generic cell counts of the top's own units (one generator, the register file, the whole top)
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=$repo/rtl
out=$repo/build/top/cells
mkdir -p "$out"

# The kit's cells and the partitions stay black boxes.
cat > "$out/black_boxes.v" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module TIELOx1_ASAP7_75t_R (output L);
endmodule
(* blackbox *)
module igs_slice (input clk, input rst_n, input scan_en, input [1:0] scan_in, output [1:0] scan_out,
    input in_valid, input [15:0] in_res_i, input [15:0] in_res_q, input in_last, input in_flush,
    input [8:0] in_bin, input in_win, input [23:0] ref_i, input [23:0] ref_q, input rd_en,
    input [8:0] rd_bin, input rd_lane, output [63:0] rd_data);
endmodule
(* blackbox *)
module igs_est (input clk, input rst_n, input scan_en, input [1:0] scan_in, output [1:0] scan_out,
    input in_valid, input [15:0] in_res_i, input [15:0] in_res_q, input [11:0] in_dec_i,
    input [11:0] in_dec_q, input in_last, input in_flush, input [8:0] in_bin, input in_win,
    output rd_en, output [8:0] rd_bin, output rd_lane, input [255:0] rd_data, input win_start,
    input [9:0] win_bins, output st_clear_done, output st_readout, output st_report,
    output rpt_valid, output [63:0] rpt_data, output rpt_last, input rpt_ready);
endmodule
EOF

own="$rtl/igs_top.v $rtl/igs_flag_copy.v $rtl/igs_input.v $rtl/igs_seq.v $rtl/igs_regs.v $rtl/igs_apb_bridge.v $rtl/igs_zc_gen.v $rtl/igs_zc_sin.v"
kit="$rtl/igs_clock_gate.v $rtl/igs_sync.v $rtl/igs_reset_sync.v $rtl/igs_revision.v"

# The (* keep *) on the partition copies sits on wires; moving it onto the
# driving flip-flops stops opt_merge from folding the copies together.
for top in igs_zc_gen igs_regs igs_input igs_seq igs_apb_bridge igs_top; do
    yosys -m slang -q -l "$out/$top.log" -p "
        read_verilog -lib $out/black_boxes.v
        read_slang -I $rtl $own $kit --top $top
        hierarchy -top $top
        proc
        setattr -set keep 1 a:keep %ci1:+\$dff[Q] t:\$dff %i
        synth -top $top -flatten
        tee -q -o $out/$top.stat stat
    "
    cells=$(grep -E "^ +[0-9]+ cells$" "$out/$top.stat" | tail -1 | awk '{print $1}')
    flops=$(grep -E "DFF" "$out/$top.stat" | awk '{sum += $1} END {print sum + 0}')
    printf "%-16s %7s cells %6s flip-flops\n" "$top" "$cells" "$flops"
done
