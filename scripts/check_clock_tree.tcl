# Clock insertion and spread of a routed partition at SS (CHECK_ODB, CHECK_SPEF, CHECK_LEVEL)

set level $::env(CHECK_LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7

# Slow corner alone
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*]] {
    read_liberty $lib
}
foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty $kit/lib/NLDM/$ram.lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/$level.sdc
read_spef $::env(CHECK_SPEF)
sta::worst_slack_cmd max

source scripts/check_common.tcl

# Sinks: flip-flop clock pins and SRAM clock pins, clock gates left out
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    lappend sinks $pin
}
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [sta::find_pin "[$inst getName]/clk"]
        incr srams
    }
}

# Insertion is counted from the partition's clk pin
set port [sink_arrival [sta::find_pin clk]]
if {$port eq ""} {
    set port 0.0
}
set times {}
set untimed 0
foreach pin $sinks {
    set time [sink_arrival $pin]
    if {$time eq ""} {
        incr untimed
        continue
    }
    lappend times [expr {$time - $port}]
}
if {![llength $times]} {
    puts "FAIL clock_tree $level: no sink has a clock arrival"
    exit 1
}

# Every sink within 25 ps of the mean, and under the 595 ps insertion limit
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set passed [expr {$untimed == 0 && $mean - $low <= 25.0 && $high - $mean <= 25.0 && $high <= 595.0}]
puts [format "%s clock_tree %s: %d sinks (%d SRAMs, %d untimed) at SS, insertion mean %.1f ps,\
 %.1f to %.1f ps (%.1f/+%.1f about the mean, spread %.1f ps), within 25 ps of the mean and 595 ps needed" \
    [expr {$passed ? "PASS" : "FAIL"}] $level [llength $sinks] $srams $untimed $mean $low $high \
    [expr {$low - $mean}] [expr {$high - $mean}] [expr {$high - $low}]]
exit [expr {!$passed}]
