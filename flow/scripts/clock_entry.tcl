# Clock edge and mean insertion of a routed partition at one corner, with
# the top's pin driver at its clk pin

source flow/scripts/view_setup.tcl
igs_set_driving_cell -lib_cell $pin_driver -pin Y [get_ports clk]
source scripts/check_common.tcl
sta::worst_slack_cmd max

# Edge at the clk pin
# The timing view is written with this transition at clk, because the
# partition's root buffer and every arc after it slow down with the edge
# (14 ps on the slice's clock to scan_out for a 53 ps edge).
set clock_pin [sta::find_pin clk]
set edge_max [get_property $clock_pin slew_max]
set edge_min [get_property $clock_pin slew_min]
set summary [open $folder/${level}_$corner.edge w]
puts $summary [format "%.2f %.2f" $edge_max $edge_min]
close $summary
utl::info FLW 765 [format "Clock edge of %s at %s from %s: %.1f ps late, %.1f ps early" \
    $level $corner $pin_driver $edge_max $edge_min]

# Mean internal insertion
# The top's clock tree aims each partition's clock pin at the target arrival
# less this mean, taken over every flip-flop and SRAM clock pin from the
# partition's clk pin (clock budget document, method).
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
set clock_port [sink_arrival $clock_pin]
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
