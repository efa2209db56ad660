# Partition placement
source flow/igs_top/geometry.tcl

set block [ord::get_db_block]
set slices {}
set estimators {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        igs_slice { lappend slices [$inst getName] }
        igs_est { lappend estimators [$inst getName] }
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || [llength $estimators] != 1} {
    error "expected four slices and one estimator, found [llength $slices] and [llength $estimators]"
}

# Slices 0 and 1 take the upper row and 2 and 3 the lower one, west to east.
# The upper row is mirrored about x, so every slice has its interface edge
# on the spine with the same pin order along x.
set lower_y [expr {$spine_bottom - $slice_height}]
set places [list \
    [lindex $slices 0] $column_west $spine_top MX \
    [lindex $slices 1] $column_east $spine_top MX \
    [lindex $slices 2] $column_west $lower_y R0 \
    [lindex $slices 3] $column_east $lower_y R0 \
    [lindex $estimators 0] $est_west $est_south R0]

foreach {name x y orient} $places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 753 [format "%s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
