# SLVT share of a partition's cells (CHECK_ODB, CHECK_LEVEL)

set level $::env(CHECK_LEVEL)
set limit 32.0
read_db $::env(CHECK_ODB)

# Standard cells without fill, decap, taps and spares
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^spare_\d+_} [$inst getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set passed [expr {$cells > 0 && $share <= $limit}]
puts [format "%s slvt %s: %d of %d cells SLVT (%.1f%%), limit %.0f%%" \
    [expr {$passed ? "PASS" : "FAIL"}] $level $slvt $cells $share $limit]
exit [expr {!$passed}]
