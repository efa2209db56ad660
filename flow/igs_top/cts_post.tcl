# After the tree of the top's registers: trunk along the spine, partition
# taps, the register branch delay, then timing repair

source flow/igs_top/geometry.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(IGS_CLOCK_TARGET)

# Clock arrivals are read with the sign-off command's own helper, which the
# constraints also use for the port budgets.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the clock at a pin, slow corner, in ps
proc igs_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        return ""
    }
    set corners [dict get $times clk]
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
    return [expr {[dict get $corners $corner] * 1e12}]
}

# Flip-flops of the top on clk, clock gates and partitions left out
proc igs_top_flops {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match ICG* [[[$pin instance] cell] name]]} continue
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        if {[igs_arrival $pin] ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc igs_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc igs_place {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc igs_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Pin budgets
# Each partition's clock pin aims at the target less the partition's own mean
# insertion, which the view script measured on its routed database.
set budgets [dict create]
set pins [dict create]
foreach name $::igs_partition_clocks {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set file [open $::env(IGS_VIEW_FOLDER)/${master}_slow.insertion]
    set insertion [string trim [read $file]]
    close $file
    dict set budgets $name [expr {$target - $insertion}]
    lassign [[$inst findITerm clk] getAvgXY] placed pin_x pin_y
    dict set pins $name [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}

# Upper tree
# The tree builder also joined the segment roots by a tree of its own from
# the port, which the trunk replaces. The roots go on the port net until
# their chains are built, and every clock buffer left without loads is
# removed.
set clock_port_net [[$block findBTerm clk] getNet]
foreach stage $::igs_segments {
    set root [[$block findInst clock_segment_buffer_$stage] findITerm A]
    $root disconnect
    $root connect $clock_port_net
}
set removed 0
set pruning 1
while {$pruning} {
    set pruning 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        set input [$inst findITerm A]
        $input disconnect
        $output disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set pruning 1
    }
}
utl::info FLW 787 "Clock tree: $removed buffers of the upper tree removed"
estimate_parasitics -placement

# Trunk
# BUFx12f stages along the middle of the spine, at the positions that
# cts_pre.tcl chose. Partition taps and register segments hang on the
# nearest stage.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set source_net $clock_port_net
set trunk {}
foreach x $::igs_trunk_x {
    set stage [llength $trunk]
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$stage"]
    set net [igs_clock_net "clock_trunk_$stage"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    igs_place $buffer $x $spine_middle
    lappend trunk [list $x $net]
    set source_net $net
}

proc igs_nearest_stage {trunk x} {
    set best ""
    foreach stage $trunk {
        if {$best eq "" || abs([lindex $stage 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $stage
        }
    }
    return [lindex $best 1]
}

# Flip-flops of each register segment, found through its tree
proc igs_segment_flops {stage} {
    set block [ord::get_db_block]
    set pins {}
    set nets [list [[[$block findInst clock_segment_buffer_$stage] findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $::igs_flop_pins $iterm]} {
                lappend pins [dict get $::igs_flop_pins $iterm]
                continue
            }
            if {[string match *DF* [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}
set ::igs_flop_pins [dict create]
foreach pin [igs_top_flops] {
    dict set ::igs_flop_pins [sta::sta_to_db_pin $pin] $pin
}
set ::igs_segment_flops [dict create]
foreach stage $::igs_segments {
    dict set ::igs_segment_flops $stage [igs_segment_flops $stage]
}

# Leaf buffers beside their flip-flops, before the leaves are balanced
source flow/scripts/leaf_centering.tcl
estimate_parasitics -placement

# Leaf balance
# The tree builder balances the gated branches against the free ones
# coarsely, and the segments' trees differ in depth. Each leaf net whose
# earliest flip-flop is more than IGS_CLOCK_SPREAD ahead of the latest one
# gets a buffer at its head, in rounds, as long as that does not make it the
# latest.
set ::igs_leaf_count 0
proc igs_leaf_balance {spread} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 8} {incr round} {
        set leaves [dict create]
        set latest 0.0
        foreach pin [igs_top_flops] {
            set time [igs_arrival $pin]
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict lappend leaves $net $time
            set latest [expr {max($latest, $time)}]
        }
        set floor [expr {$latest - $spread}]
        set delayed 0
        dict for {net times} $leaves {
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
            if {$early >= $floor || $late + 15.0 > $latest} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_inst [$driver getInst]
            set master [$driver_inst getMaster]
            if {![string match BUF* [$master getName]]} continue
            set name "clock_leaf_[incr ::igs_leaf_count]"
            set leaf [igs_clock_net $name]
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} continue
                $iterm disconnect
                $iterm connect $leaf
            }
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf
            lassign [$driver_inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr delayed
        }
        utl::info FLW 788 [format "Clock tree: leaf round %d, latest flip-flop %.1f ps, %d leaf nets delayed" \
            $round $latest $delayed]
        if {!$delayed} break
        estimate_parasitics -placement
    }
}

# Chain of delay buffers from a trunk net to a set of pins, grown at its head
# until the measured arrival reaches the goal, keeping whichever length lands
# nearer. The measure is a command that returns the arrival in ps.
proc igs_chain {label source loads measure goal x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set load_net [igs_clock_net "${label}_0"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
    }
    set chain {}
    set head_net $load_net

    # No chain at all, when the source alone reaches the goal
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    estimate_parasitics -placement
    set time [{*}$measure]
    if {$time >= $goal} {
        odb::dbNet_destroy $load_net
        utl::info FLW 784 [format "Clock tree: %s with no chain, %.1f ps against %.1f ps" $label $time $goal]
        return $time
    }
    set best [expr {$goal - $time}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
    }

    while {[llength $chain] < 30} {
        set stage [llength $chain]
        set buffer [odb::dbInst_create $block $master "${label}_buffer_$stage"]
        [$buffer findITerm Y] connect $head_net
        [$buffer findITerm A] connect $source
        igs_place $buffer [expr {$x - 0.5 * $stage}] $y
        estimate_parasitics -placement
        set time [{*}$measure]
        set off [expr {abs($time - $goal)}]
        if {$off >= $best} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            if {![llength $chain]} {
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $source
                }
                odb::dbNet_destroy $load_net
                estimate_parasitics -placement
                break
            }
            set last [lindex $chain end]
            [$last findITerm A] disconnect
            [$last findITerm A] connect $source
            odb::dbNet_destroy $head_net
            estimate_parasitics -placement
            break
        }
        set best $off
        lappend chain $buffer
        if {$time >= $goal} break
        set head_net [igs_clock_net "${label}_[expr {$stage + 1}]"]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $head_net
    }
    set time [{*}$measure]
    utl::info FLW 784 [format "Clock tree: %s through %d buffers, %.1f ps against %.1f ps" \
        $label [llength $chain] $time $goal]
    return $time
}

# Chain removal, with its loads back on the source net
proc igs_chain_remove {label source} {
    set block [ord::get_db_block]
    set load_net [$block findNet "${label}_0"]
    if {$load_net eq "NULL"} return
    foreach iterm [$load_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        $iterm disconnect
        $iterm connect $source
    }
    for {set stage 0} {[set buffer [$block findInst "${label}_buffer_$stage"]] ne "NULL"} {incr stage} {
        odb::dbInst_destroy $buffer
    }
    for {set stage 0} {[set net [$block findNet "${label}_$stage"]] ne "NULL"} {incr stage} {
        odb::dbNet_destroy $net
    }
}

proc igs_segment_mean {pins} {
    return [igs_mean [lmap pin $pins {igs_arrival $pin}]]
}

# Register segment chains
# Each segment root is fed from its own trunk stage through a chain that
# brings the mean arrival of its flip-flops to the target. The leaves are then
# balanced, which delays some of them, and a segment whose mean has moved
# more than 8 ps gets its chain built again.
proc igs_segment_chain {stage trunk segment_flops target} {
    set block [ord::get_db_block]
    set buffer [$block findInst clock_segment_buffer_$stage]
    lassign [$buffer getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x / double($dbu) - 2.0}]
    set y [expr {$y / double($dbu)}]
    # A segment whose tree is deep overshoots the target even on its own
    # stage, and is then fed from the stage before.
    for {set source_stage $stage} {$source_stage >= 0} {incr source_stage -1} {
        set source [lindex $trunk $source_stage 1]
        set time [igs_chain clock_registers_$stage $source [list [$buffer findITerm A]] \
            [list igs_segment_mean [dict get $segment_flops $stage]] $target $x $y]
        if {$time <= $target + 8.0 || $source_stage == 0} break
        igs_chain_remove clock_registers_$stage $source
        [$buffer findITerm A] disconnect
    }
    return $source
}
set sources [dict create]
foreach stage $::igs_segments {
    dict set sources $stage [igs_segment_chain $stage $trunk $::igs_segment_flops $target]
}
igs_leaf_balance $::env(IGS_CLOCK_SPREAD)
foreach stage $::igs_segments {
    if {abs([igs_segment_mean [dict get $::igs_segment_flops $stage]] - $target) > 8.0} {
        igs_chain_remove clock_registers_$stage [dict get $sources $stage]
        igs_segment_chain $stage $trunk $::igs_segment_flops $target
    }
}

# Partition taps
# Each chain stands in the spine next to the pin it feeds: below an upper
# slice's pin, above a lower slice's, and west of the estimator's.
dict for {name pin} $pins {
    lassign $pin pin_x pin_y
    set inst [$block findInst $name]
    if {$pin_y >= $spine_top - 0.5} {
        set chain_y [expr {$spine_top - 2.0}]
        set chain_x $pin_x
    } elseif {$pin_y <= $spine_bottom + 0.5} {
        set chain_y [expr {$spine_bottom + 1.0}]
        set chain_x $pin_x
    } else {
        set chain_y $pin_y
        set chain_x [expr {$pin_x - 4.0}]
    }
    igs_chain clock_$name [igs_nearest_stage $trunk $chain_x] [list [$inst findITerm clk]] \
        [list igs_arrival [sta::find_pin "$name/clk"]] [dict get $budgets $name] $chain_x $chain_y
}

global_connect
detailed_placement
estimate_parasitics -placement

# Tap trim
# A BUFx4 step is 15 to 20 ps, and legalization moves the chains a little.
# The buffer next to each partition pin keeps at least a BUFx4's drive,
# because the partitions' views are timed with the edge of a BUFx4 at their
# clk pin, and a weaker driver would make every path through the partition
# later than its view. It takes the strength that lands the pin nearest the
# budget, and then the buffer ahead of it, if any, does the same at any
# strength.
proc igs_trim {buffer pin budget candidates} {
    set db [ord::get_db]
    set best_master [$buffer getMaster]
    set best [expr {abs([igs_arrival $pin] - $budget)}]
    foreach candidate $candidates {
        $buffer swapMaster [$db findMaster $candidate]
        estimate_parasitics -placement
        set off [expr {abs([igs_arrival $pin] - $budget)}]
        if {$off < $best} {
            set best $off
            set best_master [$buffer getMaster]
        }
    }
    $buffer swapMaster $best_master
    estimate_parasitics -placement
    return [list [$best_master getName] $best]
}
set pin_drivers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set chain_buffers [concat BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L $pin_drivers]
foreach name [dict keys $budgets] {
    set buffer [$block findInst "clock_${name}_buffer_0"]
    if {$buffer eq "NULL"} continue
    set pin [sta::find_pin "$name/clk"]
    set budget [dict get $budgets $name]
    lassign [igs_trim $buffer $pin $budget $pin_drivers] driver off
    set ahead [$block findInst "clock_${name}_buffer_1"]
    set ahead_master none
    if {$ahead ne "NULL"} {
        lassign [igs_trim $ahead $pin $budget $chain_buffers] ahead_master off
    }
    utl::info FLW 784 [format "Clock tree: %s tap ends on %s after %s, %.1f ps from its budget" \
        $name $driver $ahead_master $off]
}
detailed_placement
estimate_parasitics -placement

# Arrivals at the slow corner
proc igs_clock_summary {label budgets} {
    dict for {stage pins} $::igs_segment_flops {
        set times [lmap pin $pins {igs_arrival $pin}]
        utl::info FLW 789 [format "Clock tree %s: segment %d, %d flip-flops, mean %.1f ps, %.1f to %.1f ps" \
            $label $stage [llength $times] [igs_mean $times] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times]]
    }
    set times [lmap pin [igs_top_flops] {igs_arrival $pin}]
    utl::info FLW 785 [format "Clock tree %s: %d top flip-flops, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
        $label [llength $times] [igs_mean $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    dict for {name budget} $budgets {
        set time [igs_arrival [sta::find_pin "$name/clk"]]
        utl::info FLW 786 [format "Clock tree %s: %s pin at %.1f ps, budget %.1f ps (%+.1f)" \
            $label $name $time $budget [expr {$time - $budget}]]
    }
}
igs_clock_summary built $budgets

# Port budgets against the built tree, then setup and hold repair
set ::clock_tree_built 1
source $::env(IGS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

igs_clock_summary repaired $budgets
report_tns
report_wns
report_worst_slack -min
