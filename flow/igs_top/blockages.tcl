# Placement blockages over the partitions and their halos
# They are made after the macro placer has run, because it counts a
# blockage over a fixed macro as area taken twice and stops (MPL-0065).
set block [ord::get_db_block]
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {igs_slice igs_est}} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    incr count
}
utl::info FLW 754 "Placement blockages over $count partitions"
