# Constraints of a routed level in one mode, resolved on its own layout

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_FOLDER)
set kit $::env(FLOW_HOME)/platforms/asap7

# Libraries at SS
suppress_message STA 1212
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
}
foreach lib [list $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram_256x128.lib {*}$::env(HANDOFF_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Sign-off's parasitics name their hierarchy with their own divider
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints of the mode, with the port budgets placed on the layout's
# mean clock arrival
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

set constraints $folder/${level}_$mode.sdc
write_sdc -no_timestamp $constraints.body
set source [open $constraints.body]
set body [read $source]
close $source
file delete $constraints.body

set header "# $level constraints in the $mode mode\n"
append header "# Written by make handoff from $::env(HANDOFF_SDC) with SIGNOFF_MODE set to $mode,\n"
append header "# on the routed netlist with its parasitics at SS. Times are in ps and loads in\n"
append header "# fF, the library units. Port delays count from the register clock pin named\n"
append header "# by -reference_pin, the one nearest the mean clock arrival.\n\n"
set target [open $constraints w]
puts -nonewline $target $header$body
close $target
utl::info FLW 798 "Constraints $constraints"
