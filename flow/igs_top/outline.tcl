# Die and core from the partitions' outlines
source flow/igs_top/geometry.tcl

# The core stops one row pair short of the north and south edges. Rails on
# the die edge itself lost their vias (PDN-0195) and left the outer row
# without ground.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_pair $die_width [expr {$die_height - $row_pair}]]
utl::info FLW 751 [format "Outline %.3f x %.3f um, spine %.3f to %.3f (%.2f um), channels %.3f um, west band %.3f um" \
    $die_width $die_height $spine_bottom $spine_top $spine $channel $west_band]
utl::info FLW 752 [format "Slice %.3f x %.3f um, estimator %.3f x %.3f um at x %.3f" \
    $slice_width $slice_height $est_width $est_height $est_west]
