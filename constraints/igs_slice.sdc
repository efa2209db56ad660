# igs_slice constraints, in ps and fF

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
set stream_inputs [get_ports {in_* ref_* rd_en rd_bin[*] rd_lane*}]
set reset_inputs [get_ports rst_n]
set scan_inputs [get_ports {scan_in[*]}]
set data_outputs [get_ports {rd_data[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk in_* ref_* rd_en rd_bin[*] rd_lane* rst_n scan_*}]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical Liberty view, so it gets 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# The flow times the hold of every input pin 25 ps early. The clock budget
# lets a pin register land up to 25 ps after the mean arrival that the input
# delay counts from, and release 1.1 had the pin register of in_res_q[6]
# there with +0.05 ps of hold at SS. Sign-off keeps the 35 ps of the budget,
# so the margin that hold repair adds shows in its figures.
set pin_min $input_min
if {$mode eq "flow"} {
    set pin_min [expr {$input_min - 25}]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream, references, readout request and reset
set_input_delay {*}$outside -max $input_max $stream_inputs
set_input_delay {*}$outside -min $pin_min $stream_inputs
set_input_delay {*}$outside -max $input_max $reset_inputs
set_input_delay {*}$outside -min $pin_min $reset_inputs

# Readout data
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min $output_min $data_outputs

# Scan
# The chain ends take the data pins' budget in every mode.
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $pin_min $scan_inputs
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
