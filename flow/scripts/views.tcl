# Timing view of a routed partition at one corner (VIEW_CORNER slow, typical or fast)

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set kit $::env(FLOW_HOME)/platforms/asap7

# Libraries of this corner alone
# With both corners loaded, the fast view took the slow clock-to-output,
# which hides hold misses at the top.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${process}_nldm_*]] {
    read_liberty $lib
}
foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty $kit/lib/NLDM/$ram.lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Constraints
# The flow's mode is used, with scan_en free, so that the scan and enable
# arcs stay in the view. set_driving_cell is skipped, because the model
# would count the clock port's driver into every arc.
rename set_driving_cell igs_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# set_load is timed wrongly until the parasitics are read again
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

set view $folder/${level}_$corner.lib
source flow/scripts/timing_model.tcl
lassign [write_checked_model $level $corner $view 761] setup_arcs output_arcs
utl::info FLW 762 "Timing view $view: $setup_arcs setup and $output_arcs clock-to-output arcs"

# Mean internal insertion
# The top's clock tree aims each partition's clock pin at the target arrival
# less this mean, taken over every flip-flop and SRAM clock pin from the
# partition's clk pin (clock budget document, method). The top drives every
# partition clock pin from a BUFx4_ASAP7_75t_L, and the slew it gives the
# partition's clock wire adds about 25 ps, so the mean is taken with that
# driver.
igs_set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
source scripts/check_common.tcl
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [[[$pin instance] cell] name]]} {
        lappend sinks $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [sta::find_pin "[$inst getName]/clk"]
    }
}
sta::worst_slack_cmd max
set clock_port [sink_arrival [sta::find_pin clk]]
set times {}
foreach pin $sinks {
    set time [sink_arrival $pin]
    if {$time eq ""} {
        utl::error FLW 763 "[get_full_name $pin] has no clock arrival"
    }
    lappend times [expr {$time - $clock_port}]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set summary [open $folder/${level}_$corner.insertion w]
puts $summary [format "%.1f" $mean]
close $summary
utl::info FLW 764 [format "Insertion of %s at %s: mean %.1f ps over %d sinks, %.1f to %.1f ps" \
    $level $corner $mean [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
