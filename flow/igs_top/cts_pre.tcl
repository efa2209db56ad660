# Before the clock tree

# Clock wires are estimated on M5, where the trunk and the tree's upper
# levels run.
set_wire_rc -clock -layer M5

# Partition clock pins
# The tree builder would put the partitions on a macro tree of their own,
# balanced by its estimate of their insertion. Their pins are taken off the
# net here, and the trunk script (POST_CTS_TCL) feeds each one from the spine
# at its own budget, after the tree of the top's registers is built.
set ::igs_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        utl::error FLW 781 "partition [$inst getName] has no clock pin on clk"
    }
    lappend ::igs_partition_clocks [$inst getName]
    $pin disconnect
}
utl::info FLW 782 "Clock tree: [llength $::igs_partition_clocks] partition clock pins held back"

# Trunk stages
# The trunk runs along the middle of the spine from the clk port to just
# short of the estimator's clock pin, with buffers at most 60 um apart. The
# stage positions are fixed here, so that the registers' trees can be cut to
# match, and the trunk itself is built after the tree (POST_CTS_TCL).
source flow/igs_top/geometry.tcl
set block [ord::get_db_block]
set trunk_end 0.0
foreach name $::igs_partition_clocks {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] placed pin_x pin_y
    set trunk_end [expr {max($trunk_end, $pin_x / double($dbu) - 8.0)}]
}
set trunk_start 4.0
set stages [expr {int(ceil(($trunk_end - $trunk_start) / 60.0)) + 1}]
set ::igs_trunk_x {}
for {set stage 0} {$stage < $stages} {incr stage} {
    lappend ::igs_trunk_x [expr {$trunk_start + ($trunk_end - $trunk_start) * $stage / ($stages - 1)}]
}

# Register segments
# Left whole, the tree of the top's registers is rooted near the middle of
# the spine, and its first level runs up to 150 um to the west edge, where
# the leaves came late (the hold miss of top run 9). Each clock sink is put
# on the segment of its nearest trunk stage, behind a segment buffer of its
# own, so the tree builder makes a local tree for each segment, and each
# segment root is fed from its own stage after the tree.
set sink_net [[$block findBTerm clk] getNet]
foreach iterm [$sink_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set sink_net [[$inst findITerm Y] getNet]
        break
    }
}
set segments [dict create]
foreach iterm [$sink_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] placed x y
    set x [expr {$x / double($dbu)}]
    set nearest 0
    for {set stage 1} {$stage < $stages} {incr stage} {
        if {abs([lindex $::igs_trunk_x $stage] - $x) < abs([lindex $::igs_trunk_x $nearest] - $x)} {
            set nearest $stage
        }
    }
    dict lappend segments $nearest [list $iterm $x]
}
set segment_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::igs_segments {}
dict for {stage sinks} $segments {
    set net [odb::dbNet_create $block "clock_segment_$stage"]
    $net setSigType CLOCK
    set total 0.0
    foreach sink $sinks {
        lassign $sink iterm x
        $iterm disconnect
        $iterm connect $net
        set total [expr {$total + $x}]
    }
    set buffer [odb::dbInst_create $block $segment_master "clock_segment_buffer_$stage"]
    [$buffer findITerm A] connect $sink_net
    [$buffer findITerm Y] connect $net
    set x [expr {$total / [llength $sinks]}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($spine_middle - 0.27) * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend ::igs_segments $stage
    utl::info FLW 789 [format "Clock tree: segment %d at %.1f um, %d sinks" $stage $x [llength $sinks]]
}
detailed_placement
