# Outlines of a placed level, one box a line, for its picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind partition
    } elseif {[regexp {^spare_\d+_} [$inst getName]]} {
        set kind spare
    } elseif {[string match TAPCELL* $master]} {
        set kind tap
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
