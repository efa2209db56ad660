# Abstract of a placed partition, with its M6 bands free
# write_abstract_lef either blocks every occupied layer whole, which covers
# the pins and the M6 bands, or lists every internal shape. We keep its pins
# and write the obstructions ourselves: M1 to M6 blocked over the whole
# outline, except a strip along each edge that has pins on that layer, and on
# M6 the bands and the supply straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set m6 [$tech findLayer M6]

set free_rows {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend free_rows [list [$box yMin] [$box yMax]]
    }
}
set band_count [llength $free_rows]
if {!$band_count} {
    utl::error FLW 742 "$partition has no M6 band obstructions"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
                lappend free_rows [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set free_rows [lsort -integer -index 0 $free_rows]

# Depth of the pin strip on each edge, per layer
set depth [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            set edges {}
            if {[$box xMin] == 0} { lappend edges west [expr {[$box xMax] + $spacing}] }
            if {[$box xMax] == $width} { lappend edges east [expr {$width - [$box xMin] + $spacing}] }
            if {[$box yMin] == 0} { lappend edges south [expr {[$box yMax] + $spacing}] }
            if {[$box yMax] == $height} { lappend edges north [expr {$height - [$box yMin] + $spacing}] }
            foreach {edge reach} $edges {
                set key [$layer getName]/$edge
                if {![dict exists $depth $key] || [dict get $depth $key] < $reach} {
                    dict set depth $key $reach
                }
            }
        }
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
    set left 0
    set bottom 0
    set right $width
    set top $height
    foreach edge {west east south north} {
        if {![dict exists $depth $layer/$edge]} continue
        set reach [dict get $depth $layer/$edge]
        switch $edge {
            west { set left $reach }
            east { set right [expr {$width - $reach}] }
            south { set bottom $reach }
            north { set top [expr {$height - $reach}] }
        }
    }
    append obstructions "    LAYER $layer ;\n"
    set rows [list [list $bottom $top]]
    if {$layer eq "M6"} {
        set rows {}
        set start $bottom
        foreach row $free_rows {
            lassign $row low high
            if {$low > $start} {
                lappend rows [list $start $low]
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < $top} {
            lappend rows [list $start $top]
        }
    }
    foreach row $rows {
        lassign $row low high
        append obstructions "      RECT [microns $left] [microns $low] [microns $right] [microns $high] ;\n"
    }
}
append obstructions "  END\n"

set plain $folder/$partition.plain.lef
write_abstract_lef $plain
set source [open $plain]
set text [read $source]
close $source
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $partition\n" $text]
if {$start < 0 || $end < 0} {
    utl::error FLW 743 "no obstruction section in $plain"
}
set lef [open $folder/$partition.lef w]
puts -nonewline $lef "[string range $text 0 $start]$obstructions[string range $text $end end]"
close $lef
file delete $plain
utl::info FLW 744 "Abstract $folder/$partition.lef with $band_count M6 bands free"
