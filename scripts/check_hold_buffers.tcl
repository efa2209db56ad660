# Hold buffer area of a partition (CHECK_ODB, CHECK_LEVEL)

set level $::env(CHECK_LEVEL)
set limit [dict get {igs_slice 8.0 igs_est 10.0 igs_top 10.0} $level]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells without fill, decap, taps and spares
# The resizer names every hold buffer it inserts hold<N>, inside the
# hierarchy of the logic it serves.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^spare_\d+_} [$inst getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set passed [expr {$cell_area > 0 && $share < $limit}]
puts [format "%s hold_buffers %s: %d hold buffers, %.1f of %.1f um2 (%.2f%%), limit under %.0f%%" \
    [expr {$passed ? "PASS" : "FAIL"}] $level $hold_count $hold_area $cell_area $share $limit]
exit [expr {!$passed}]
