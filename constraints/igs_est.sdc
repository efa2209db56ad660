# igs_est constraints, in ps and fF

# Sign-off reads this file once per mode. The flow sets no mode and gets the
# functional clock with scan_en left free, so that shift paths see hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
set core_period 1000
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# In the shift mode scan_en stays free, so that its paths to the SE pins of
# every scan flip-flop and clock gate are timed over one shift cycle.
if {$mode eq "func"} {
    # scan_en is tied low in mission mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set stream_inputs [get_ports {in_* rd_data[*] win_*}]
set reset_inputs [get_ports rst_n]
set ready_input [get_ports rpt_ready]
set scan_inputs [get_ports {scan_in[*]}]
set data_outputs [get_ports {rd_en rd_bin[*] rd_lane* st_* rpt_valid rpt_data[*] rpt_last}]
set scan_outputs [get_ports {scan_out[*]}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk in_* rd_data[*] win_* rpt_ready rst_n scan_*}]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical Liberty view, so it gets 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Boundary budget
# Every data pin is registered next to the pin on both sides of the boundary,
# and a 1000 ps cycle is split the same way at every partition pin. An input
# gets 600 ps outside (the sending register next to its own pin and the top
# wire), which leaves 1000 - 600 - 30 = 370 ps for the pin-to-register path
# here. An output gets 650 ps outside, which leaves 320 ps for clock-to-output
# and the wire to the pin. The minimum values are the early clock-to-output of
# the sender at FF (35 ps), seen from both ends.
set input_max 600
set input_min 35
set output_max 650
set output_min -35

# The report ready is not registered here. It comes straight from the top
# port (500 ps input delay) and gets up to 100 ps of top wire, so it has the
# same 600 ps as a registered input. Its earliest arrival is the port's own,
# but the top counts that from the design's mean clock arrival, and the clock
# budget lets this partition's mean land up to 25 ps later. The hold check
# here therefore takes the ready 25 ps early.
set ready_max 600
set ready_min -25

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream, readout data, window start and reset
set_input_delay {*}$outside -max $input_max $stream_inputs
set_input_delay {*}$outside -min $input_min $stream_inputs
set_input_delay {*}$outside -max $input_max $reset_inputs
set_input_delay {*}$outside -min $input_min $reset_inputs

# Report ready
set_input_delay {*}$outside -max $ready_max $ready_input
set_input_delay {*}$outside -min $ready_min $ready_input

# Readout request, status and report
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min $output_min $data_outputs

# Scan
# The chain ends take the data pins' budget in every mode.
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max $scan_outputs
set_output_delay {*}$outside -min $output_min $scan_outputs
set_input_delay {*}$outside -max $input_max [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
if {$mode eq "flow"} {
    # scan_en switches only around shift bursts on the 10 ns shift clock, so
    # the flow checks its setup over ten cycles and keeps hold on the same
    # edge, as the shift mode times it at every SE pin.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
