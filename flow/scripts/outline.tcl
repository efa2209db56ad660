# Partition outline from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and SRAM area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    # Every DFFHQN turns into its SDFH twin after the floorplan
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# Core from the target utilization
# IGS_PLACE_GROWTH is the measured growth of the cell area from the scan
# netlist to the placed database, so that the placed partition lands on the
# target rather than under it.
set utilization [expr {$::env(IGS_UTILIZATION) / 100.0}]
set growth 1.0
if {[info exists ::env(IGS_PLACE_GROWTH)]} {
    set growth $::env(IGS_PLACE_GROWTH)
}
set aspect $::env(IGS_ASPECT)
set placed_cells [expr {($cell_area + $scan_growth) * $growth}]
set core_target [expr {($placed_cells + $macro_area) / $utilization}]

# Round to the grid
# The width is a whole number of 0.432 um steps (eight sites, nine M5 tracks)
# and the height a whole number of row pairs, so that a copy mirrored about x
# keeps VSS on its outer rails.
set width_step 0.432
set height_step 0.54
set core_width [expr {$width_step * round(sqrt($core_target * $aspect) / $width_step)}]
set core_height [expr {$height_step * round($core_target / $core_width / $height_step)}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set core_area [expr {$core_width * $core_height}]
puts "Outline: cells [format %.1f $cell_area] um2, scan twins +[format %.1f $scan_growth] um2,\
 growth $growth, SRAMs [format %.1f $macro_area] um2"
puts "Outline: target core [format %.1f $core_target] um2 at $::env(IGS_UTILIZATION)%,\
 aspect $aspect"
puts "Outline: core [format %.3f $core_width] x [format %.3f $core_height] um,\
 die [format %.3f $die_width] x [format %.3f $die_height] um,\
 utilization [format %.2f [expr {100.0 * ($placed_cells + $macro_area) / $core_area}]]%"
