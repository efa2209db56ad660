# igs_top constraints, in ps and fF

# Sign-off reads this file once per mode. The flow sets no mode and gets the
# functional clocks with scan_en left free, so that shift paths see hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# Clocks
set core_period 1000
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Mode
# In the shift mode scan_en stays free, so that its paths to the SE pins of
# every scan flip-flop and clock gate are timed over one shift cycle.
if {$mode eq "func"} {
    # scan_en is tied low in mission mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set stream_inputs [get_ports {ds_valid ds_res_i[*] ds_res_q[*] ds_dec_i[*] ds_dec_q[*] ds_index[*] ds_sos ds_excl}]
set mac_inputs [get_ports {mac_win_start mac_sym_count[*]}]
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set apb_scan_inputs [get_ports {scan_in[12]}]
set apb_scan_outputs [get_ports {scan_out[12]}]
set reset_inputs [get_ports {rst_n presetn}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk scan_en}]
foreach inputs [list $stream_inputs $mac_inputs $report_inputs $apb_inputs $core_scan_inputs $apb_scan_inputs $reset_inputs] {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}
foreach outputs [list $report_outputs $apb_outputs $core_scan_outputs $apb_scan_outputs] {
    set_load 5 $outputs
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate. They are
# loaded only in flat timing, since this level sees the partitions' views.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Core interfaces
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set_input_delay {*}$core_edge -max 450 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_input_delay {*}$core_edge -max 550 $mac_inputs
set_input_delay {*}$core_edge -min 0 $mac_inputs
set_input_delay {*}$core_edge -max 500 $report_inputs
set_input_delay {*}$core_edge -min 0 $report_inputs
set_output_delay {*}$core_edge -max 500 $report_outputs
set_output_delay {*}$core_edge -min 0 $report_outputs

set_input_delay {*}$core_edge -max 450 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$core_edge -max 450 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # scan_en switches only around shift bursts on the 10 ns shift clock, as
    # in the partitions, so the flow checks its setup into the core over ten
    # cycles and keeps hold on the same edge, as the shift mode times it.
    set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
    # Into the APB bridge the flow would time scan_en from a 1 ns clk edge to
    # the next pclk edge, so it leaves setup there to the shift mode, where
    # both clocks run at 10 ns. Hold is kept on the same edge.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
}

# APB interface
set apb_edge [at_mean_arrival pclk]

set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

set_input_delay {*}$apb_edge -max 450 $apb_scan_inputs
set_input_delay {*}$apb_edge -min 0 $apb_scan_inputs
set_output_delay {*}$apb_edge -max 500 $apb_scan_outputs
set_output_delay {*}$apb_edge -min 0 $apb_scan_outputs

# Asynchronous resets
# rst_n and presetn reach only the reset synchronizers, which assert at once
# and release on their own clocks. The bound keeps the assertion to one core
# cycle, and hold is meaningless for a signal with no clock.
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Core and APB crossings
# The SE pins of the bridge's scan flip-flops are left out of the clk to
# pclk bounds below. Only scan_en reaches them, and the tester drives clk and
# pclk in phase as one shift clock, so scan_en keeps a full setup and hold
# check there, as at every other SE pin. Before scan insertion the bounds
# name the whole clock, because the flow's scan swap replaces the flip-flops
# that a list of pins would name.
set bridge_ends [get_clocks pclk]
set bridge_data_pins {}
set bridge_scan_enables 0
foreach pin [all_registers -clock pclk -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
        incr bridge_scan_enables
    } else {
        lappend bridge_data_pins $pin
    }
}
if {$bridge_scan_enables} {
    set bridge_ends $bridge_data_pins
}

# clk and pclk are asynchronous. The request, acknowledge and core_busy levels
# pass through two-stage synchronizers, and the held address, write data and
# read data are sampled only after the matching level has been synchronized.
# Each path is bounded to one core cycle so that the held data settles before
# the synchronized level can select it, and hold between the clocks is not a
# real check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $bridge_ends
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to $bridge_ends
