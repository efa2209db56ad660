# Routed partition at one corner (VIEW_CORNER slow, typical or fast), with
# its constraints in the flow's mode and no driving cells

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

# The top's driver at the partition clock pin, which the top's tree keeps
# at this strength or stronger (clock budget document, method)
set pin_driver BUFx4_ASAP7_75t_L
