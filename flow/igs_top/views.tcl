# Timing and abstract views of one partition, at one corner

set partition $::env(VIEW_PARTITION)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set kit $::env(FLOW_HOME)/platforms/asap7

# Libraries
# One corner per session. With several corners loaded, every view got the
# slow clock-to-output, which hides hold at the top.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${process}_nldm_*]] {
    read_liberty $lib
}
foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty $kit/lib/NLDM/$ram.lib
}
read_db $::env(VIEW_ODB)
source $kit/setRC.tcl

# Constraints
# The clock port's driving cell would be counted into every arc of the view
# (about 25 ps on ASAP7), so set_driving_cell is dropped for this session.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
source $::env(VIEW_SDC)

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set view $folder/${partition}_$corner.lib
write_timing_model -library_name ${partition}_$corner $view

set source [open $view]
set model [read $source]
close $source

# Without a tree, the model's clock tree path is the delay of one unbuffered
# clock net (about 480 ps in the slice), and the top at ideal clocks takes it
# off every clock-to-output arc. It is set to zero until the partitions have
# their trees, so the top sees the partition registers at the ideal edge, as
# it sees its own.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr tree_buffers
    }
}
if {!$tree_buffers} {
    regsub -all {(max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} \
        $model {\10.00000\20.00000} model
    set target [open $view w]
    puts -nonewline $target $model
    close $target
}
# A view without register arcs times nothing across the boundary, as happens
# when a library of flip-flops is missing.
set setup_arcs [regexp -all {timing_type : setup_rising} $model]
set output_arcs [regexp -all {timing_type : rising_edge} $model]
if {!$setup_arcs || !$output_arcs} {
    file rename -force $view $view.bad
    utl::error FLW 745 "$view has $setup_arcs setup and $output_arcs clock-to-output arcs"
}
utl::info FLW 741 "Timing view $view, $setup_arcs setup and $output_arcs clock-to-output arcs"

# Abstract, once
if {$corner eq "slow"} {
    source flow/igs_top/abstract.tcl
}
