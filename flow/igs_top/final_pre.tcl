# Resistance of the power layers, from the extraction rules
# The platform gives M8 and M9 none, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Timing ECO on the routed database
# The ECO runs in a session of its own, because extraction rewrites every
# signal wire and drops the router's patches, and this session writes
# 6_final. Only its renames and master swaps are made here.
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) flow/igs_top/eco.tcl \
    >@ stdout 2>@ stderr

set block [ord::get_db_block]
set db [ord::get_db]
set changes [open $::env(RESULTS_DIR)/6_eco_changes.txt]
set count 0
while {[gets $changes line] >= 0} {
    lassign $line action name value
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name to $action"
    }
    if {$action eq "rename"} {
        $inst rename $value
    } else {
        $inst swapMaster [$db findMaster $value]
    }
    incr count
}
close $changes
utl::info FLW 795 "ECO: $count renames and swaps made on the routed wires"
