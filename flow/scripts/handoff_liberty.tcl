# Liberty view of a routed level at one corner in the functional mode

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set kit $::env(FLOW_HOME)/platforms/asap7

# Libraries of this corner alone
# With several corners loaded, the fast view took the slow clock-to-output.
suppress_message STA 1212
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${corner}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
}
foreach lib [list $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram_256x128.lib {*}$::env(HANDOFF_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Sign-off's parasitics name their hierarchy with its own divider
set spef $::env(HANDOFF_SPEF)
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

# Functional constraints without driving cells
# write_timing_model would count the clock port's driver into every arc.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# set_load is timed wrongly until the parasitics are read again
read_parasitics $spef
set_propagated_clock [all_clocks]

set view $folder/${level}_$corner.lib
source flow/scripts/timing_model.tcl
lassign [write_checked_model $level $corner $view 796] setup_arcs output_arcs
utl::info FLW 797 "Liberty view $view: $setup_arcs setup and $output_arcs clock-to-output arcs"
