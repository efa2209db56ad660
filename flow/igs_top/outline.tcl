# Die and core from the partitions' outlines
source flow/igs_top/geometry.tcl

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "0 0 $die_width $die_height"
puts [format "Outline %.2f x %.2f um, spine %.2f to %.2f, channels %.2f um" \
    $die_width $die_height $spine_bottom $spine_top $channel]
