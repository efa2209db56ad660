# Top floorplan geometry, in um, from the partitions' outlines

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set db [ord::get_db]
set slice_master [$db findMaster igs_slice]
set est_master [$db findMaster igs_est]
if {$slice_master eq "NULL" || $est_master eq "NULL"} {
    error "the partition views are not loaded (make top-views)"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set est_width [expr {double([$est_master getWidth]) / $dbu}]
set est_height [expr {double([$est_master getHeight]) / $dbu}]

set site 0.054
set row_pair 0.54
set edge 2.16
set spine $::env(IGS_SPINE_HEIGHT)
set channel_limit $::env(IGS_CHANNEL_LIMIT)

# Rows
# Slices stand in two rows around the spine, with an edge band along the
# north and south edges for port buffers. The die is 2:1.
set spine_bottom [snap_up [expr {$edge + $slice_height}] $row_pair]
set spine_top [expr {$spine_bottom + $spine}]
set die_height [snap_up [expr {$spine_top + $slice_height + $edge}] $row_pair]
set die_width [expr {2 * $die_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Columns, from the east
# The estimator stands against the east edge band at full height. The two
# plain channels share what width is left, up to their limit, and anything
# beyond that goes to the west band next to the stream pins.
set est_west [snap_down [expr {$die_width - $edge - $est_width}] $site]
set est_south [snap_down [expr {($die_height - $est_height) / 2}] $row_pair]
set channel [snap_down [expr {min($channel_limit, ($est_west - $edge - 2 * $slice_width) / 2)}] $site]
set column_east [expr {$est_west - $channel - $slice_width}]
set column_west [expr {$column_east - $channel - $slice_width}]
set west_band $column_west

# A channel narrower than two halos and a strap pitch holds no routing.
if {$channel < 7.56} {
    error [format "the partitions do not fit: slices of %.3f x %.3f and an estimator of %.3f x %.3f leave channels of %.3f um in a die of %.2f x %.2f" \
        $slice_width $slice_height $est_width $est_height $channel $die_width $die_height]
}
if {$est_height > $die_height - 2 * $edge} {
    error [format "the estimator (%.3f um tall) does not fit the die height of %.2f" $est_height $die_height]
}
