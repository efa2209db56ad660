# Leaf buffers beside their flip-flops
# The tree builder can leave the leaf buffers of a small gated tree at the
# clock gate, far from their flip-flops, which slows the clock edge at them.
# Every leaf buffer more than 8 um from the middle of its flip-flops is moved
# there, and the placer legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        # The tree builder's dummy loads go with the buffer
        if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![string match {*DF*} [$master getName]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] placed x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    set middle_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set middle_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$driver getAvgXY] placed x y
    if {abs($x - $middle_x) + abs($y - $middle_y) > 8 * $dbu} {
        foreach inst [concat [list $buffer] $dummies] {
            $inst setLocation [expr {$middle_x - [[$inst getMaster] getWidth] / 2}] $middle_y
            $inst setPlacementStatus PLACED
        }
        incr moved
    }
}
detailed_placement
utl::info FLW 759 "Clock tree: $moved leaf buffers moved beside their flip-flops"
