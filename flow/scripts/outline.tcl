# Partition outline, fixed at RTL freeze

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Core and die
# IGS_CORE_SIZE is the core derived in the floorplan document from the
# routed cell and SRAM area at the target utilization. The margin holds the
# outer rails and the pins.
lassign $::env(IGS_CORE_SIZE) core_width core_height
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Netlist area against the core
# Every DFFHQN turns into its SDFH twin after the floorplan, and the tree and
# hold repair add the rest, so this figure is below the routed one.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]
puts [format "Outline: scan netlist %.1f um2 of cells and %.1f um2 of SRAMs, %.2f%% of the core" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
