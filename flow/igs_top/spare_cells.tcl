# Spare cells in the spine, which holds all of the top's logic, and none in
# the channels or the edge bands
source flow/igs_top/geometry.tcl
set spare_region [lmap value [list 0 $spine_bottom $est_west $spine_top] {expr {round($value * $dbu)}}]
source flow/scripts/spare_cells.tcl
