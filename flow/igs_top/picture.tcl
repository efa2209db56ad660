# Outlines of the placed top, one box a line, for its picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        igs_slice - igs_est { set kind partition }
        TAPCELL* { set kind tap }
        default { set kind cell }
    }
    set box [$inst getBBox]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
