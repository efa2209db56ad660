# Timing view of a routed partition at one corner (VIEW_CORNER slow or fast)

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set kit $::env(FLOW_HOME)/platforms/asap7

# Libraries of this corner alone
# With both corners loaded, the fast view took the slow clock-to-output,
# which hides hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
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
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# set_load is timed wrongly until the parasitics are read again
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

set view $folder/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# A view without register arcs would time nothing across the boundary
set source [open $view]
set model [read $source]
close $source
set setup_arcs [regexp -all {timing_type : setup_rising} $model]
set output_arcs [regexp -all {timing_type : rising_edge} $model]
if {!$setup_arcs || !$output_arcs} {
    file rename -force $view $view.bad
    utl::error FLW 761 "$view has $setup_arcs setup and $output_arcs clock-to-output arcs"
}
utl::info FLW 762 "Timing view $view: $setup_arcs setup and $output_arcs clock-to-output arcs"
