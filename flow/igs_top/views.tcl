# Timing and abstract views of one partition, at one corner
# Views are written one corner per session, since with several corners loaded
# every view gets the slow corner's clock-to-output and hides hold at the top.

set partition $::env(VIEW_PARTITION)
set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
set sdc $::env(VIEW_SDC)
set folder $::env(VIEW_FOLDER)
set kit $::env(FLOW_HOME)/platforms/asap7

# Libraries
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_*.lib*]] {
    read_liberty $lib
}
foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty $kit/lib/NLDM/$ram.lib
}
read_db $odb
source $kit/setRC.tcl

# Constraints
# The driving cell of the clock port would be counted into every arc of the
# view (25 ps), so it is dropped here.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
source $sdc

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${partition}_$corner $folder/${partition}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$partition.lef
}
