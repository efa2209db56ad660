# LEF abstract of a routed partition with its M6 bands free

set level $::env(VIEW_LEVEL)
set folder $::env(VIEW_FOLDER)
read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# M6 rows left open: the bands, and the supply straps, which are pins
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
if {![llength $bands]} {
    utl::error FLW 771 "$level has no M6 band obstructions"
}
set open_rows $bands
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6} {
                lappend open_rows [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set open_rows [lsort -integer -index 0 $open_rows]

# Pin strips
# Each edge keeps a strip free on every layer that has signal pins there, as
# deep as the deepest pin plus the layer's spacing, so the top can reach them.
set depth [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            set reach {}
            if {[$box xMin] == [$die xMin]} { lappend reach west [expr {[$box xMax] - [$die xMin] + $spacing}] }
            if {[$box xMax] == [$die xMax]} { lappend reach east [expr {[$die xMax] - [$box xMin] + $spacing}] }
            if {[$box yMin] == [$die yMin]} { lappend reach south [expr {[$box yMax] - [$die yMin] + $spacing}] }
            if {[$box yMax] == [$die yMax]} { lappend reach north [expr {[$die yMax] - [$box yMin] + $spacing}] }
            foreach {edge distance} $reach {
                set key [$layer getName]/$edge
                if {![dict exists $depth $key] || [dict get $depth $key] < $distance} {
                    dict set depth $key $distance
                }
            }
        }
    }
}

# Obstructions
# M1 to M5 are blocked whole. M6 is blocked between the open rows, which is
# where the partition routes its own M6 wires.
set obstructions "  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6} {
    set left [$die xMin]
    set bottom [$die yMin]
    set right [$die xMax]
    set top [$die yMax]
    foreach edge {west east south north} {
        if {![dict exists $depth $name/$edge]} continue
        set distance [dict get $depth $name/$edge]
        switch $edge {
            west { set left [expr {$left + $distance}] }
            east { set right [expr {$right - $distance}] }
            south { set bottom [expr {$bottom + $distance}] }
            north { set top [expr {$top - $distance}] }
        }
    }
    set rows [list [list $bottom $top]]
    if {$name eq "M6"} {
        set rows {}
        set start $bottom
        foreach row $open_rows {
            lassign $row low high
            if {$low > $start} {
                lappend rows [list $start [expr {min($low, $top)}]]
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < $top} {
            lappend rows [list $start $top]
        }
    }
    append obstructions "    LAYER $name ;\n"
    foreach row $rows {
        lassign $row low high
        append obstructions "      RECT [microns $left] [microns $low] [microns $right] [microns $high] ;\n"
    }
}
append obstructions "  END\n"

# Pins from the tool, obstructions from above
set plain $folder/$level.plain.lef
write_abstract_lef $plain
set source [open $plain]
set text [read $source]
close $source
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $level\n" $text]
if {$start < 0 || $end < 0} {
    utl::error FLW 772 "no obstruction section in $plain"
}
set lef [open $folder/$level.lef w]
puts -nonewline $lef "[string range $text 0 $start]$obstructions[string range $text $end end]"
close $lef
file delete $plain
utl::info FLW 773 "Abstract $folder/$level.lef: [llength $bands] M6 bands free"
