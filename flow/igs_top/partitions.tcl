# Partition placement
source flow/igs_top/geometry.tcl

# Upper slices are mirrored about x so that every slice faces the spine with
# its interface edge, in the same pin order.
set rows [list \
    u_slice_0 $column_west $spine_top MX \
    u_slice_1 $column_east $spine_top MX \
    u_slice_2 $column_west [expr {$spine_bottom - $slice_height}] R0 \
    u_slice_3 $column_east [expr {$spine_bottom - $slice_height}] R0 \
    u_est $est_west $est_south R0]

foreach {name x y orient} $rows {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "partition $name is not in the netlist"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Channels
# The plain channels carry wires only, so they are closed to placement down to
# the spine. Port buffers still go in the edge bands.
set block [ord::get_db_block]
foreach {x1 y1 x2 y2} [list \
    [expr {$column_west + $slice_width}] $spine_top $column_east [expr {$spine_top + $slice_height}] \
    [expr {$column_west + $slice_width}] [expr {$spine_bottom - $slice_height}] $column_east $spine_bottom \
    [expr {$column_east + $slice_width}] $spine_top $est_west [expr {$spine_top + $slice_height}] \
    [expr {$column_east + $slice_width}] [expr {$spine_bottom - $slice_height}] $est_west $spine_bottom] {
    odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
