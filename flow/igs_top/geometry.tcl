# Top floorplan geometry, in um, from the partitions' outlines

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_master [$db findMaster igs_slice]
set est_master [$db findMaster igs_est]
if {$slice_master eq "NULL" || $est_master eq "NULL"} {
    error "the partition views are not loaded (make top-views)"
}
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set est_width [expr {double([$est_master getWidth]) / $dbu}]
set est_height [expr {double([$est_master getHeight]) / $dbu}]

# Rows of partitions
# Slices stand in two rows around a 14 um spine, with a narrow band at the die
# edges for port buffers and the supply straps. The die is 2:1, so the two
# plain channels take what width is left over.
set edge 2.16
set spine 14.04
set spine_bottom [snap_up [expr {$edge + $slice_height}] 0.54]
set spine_top [expr {$spine_bottom + $spine}]
set die_height [snap_up [expr {$spine_top + $slice_height + $edge}] 0.54]
set die_width [expr {2 * $die_height}]
set channel [expr {floor(($die_width - 2 * $edge - 2 * $slice_width - $est_width) / 2 / 0.054) * 0.054}]

if {$channel < 1.08 || $channel > 12.0} {
    error [format "channels come out at %.2f um for slices of %.2f x %.2f and an estimator of %.2f x %.2f; they must lie between 1.08 and 12" \
        $channel $slice_width $slice_height $est_width $est_height]
}
if {$est_height > $die_height - 2 * $edge} {
    error [format "the estimator (%.2f um tall) does not fit the die height of %.2f" $est_height $die_height]
}

set column_west $edge
set column_east [snap_up [expr {$edge + $slice_width + $channel}] 0.054]
set est_west [snap_up [expr {$column_east + $slice_width + $channel}] 0.054]
set est_south [snap_up [expr {($die_height - $est_height) / 2}] 0.54]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
