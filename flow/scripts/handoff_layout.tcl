# Pin order of a routed level, and the top's LEF abstract (HANDOFF_ABSTRACT)

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Signal pins by edge
# The order runs from south to north on the west and east edges and from
# west to east on the north and south edges, in the level's own frame.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along $y
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } else {
                set edge inside
                set along $x
            }
            lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
        }
    }
}
if {![llength $rows]} {
    utl::error FLW 799 "$level has no signal pins"
}

set order [open $folder/${level}_pins.csv w]
puts $order "port,edge,order,layer,x_um,y_um"
set counts [dict create]
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edge along name layer x y
    dict incr counts $edge
    puts $order [format "%s,%s,%d,%s,%.3f,%.3f" $name $edge [dict get $counts $edge] $layer $x $y]
}
close $order
utl::info FLW 800 "Pin order of $level: [llength $rows] pins, $counts"

if {[info exists ::env(HANDOFF_ABSTRACT)]} {
    write_abstract_lef $folder/$level.lef
}
