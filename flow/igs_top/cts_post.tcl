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

# Trunk
# Buffers at most 60 um apart along the middle of the spine, from the clk
# port to just short of the estimator's clock pin. Partition taps hang on the
# nearest stage.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_end 0.0
dict for {name pin} $pins {
    set trunk_end [expr {max($trunk_end, [lindex $pin 0] - 8.0)}]
}
set trunk_start 4.0
set stages [expr {int(ceil(($trunk_end - $trunk_start) / 60.0)) + 1}]
set clock_port_net [[$block findBTerm clk] getNet]
set source_net $clock_port_net
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$trunk_start + ($trunk_end - $trunk_start) * $stage / ($stages - 1)}]
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$stage"]
    set net [igs_clock_net "clock_trunk_$stage"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    igs_place $buffer $x $spine_middle
    lappend trunk [list $x $net]
    set source_net $net
}

# Register branch
# The tree builder's roots move from the port net onto a chain of delay
# buffers fed from the nearest trunk stage, and the chain grows until the
# mean arrival at the top's flip-flops reaches the target.
proc igs_nearest_stage {trunk x} {
    set best ""
    foreach stage $trunk {
        if {$best eq "" || abs([lindex $stage 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $stage
        }
    }
    return [lindex $best 1]
}

# Tree roots on the port net, seen through the buffer that placement put on
# the long port wire, which the trunk makes redundant
set roots {}
foreach iterm [$clock_port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_trunk_buffer_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set port_buffer_net [$output getNet]
        set loads {}
        foreach load [$port_buffer_net getITerms] {
            if {$load ne $output} {
                lappend loads $load
            }
        }
        foreach load $loads {
            $load disconnect
            $load connect $clock_port_net
        }
        $iterm disconnect
        $output disconnect
        utl::info FLW 787 "Clock tree: port buffer [$inst getName] taken out"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $port_buffer_net
        lappend roots {*}$loads
    } else {
        lappend roots $iterm
    }
}
if {![llength $roots]} {
    utl::error FLW 783 "Clock tree: the port net drives no tree root"
}
estimate_parasitics -placement

# Leaf buffers beside their flip-flops, before the leaves are balanced
source flow/scripts/leaf_centering.tcl
estimate_parasitics -placement

# Leaf balance
# The tree builder balances the gated branches against the free ones
# coarsely, and across the long spine its leaves spread over about 90 ps.
# Each leaf net whose earliest flip-flop is more than IGS_CLOCK_SPREAD ahead
# of the latest one gets a buffer at its head, in rounds, as long as that
# does not make it the latest.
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
igs_leaf_balance $::env(IGS_CLOCK_SPREAD)

proc igs_flop_mean {} {
    return [igs_mean [lmap pin [igs_top_flops] {igs_arrival $pin}]]
}
set root_x 0.0
set root_y 0.0
foreach root $roots {
    lassign [$root getAvgXY] placed x y
    set root_x [expr {$root_x + $x / double($dbu) / [llength $roots]}]
    set root_y [expr {$root_y + $y / double($dbu) / [llength $roots]}]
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
    set best ""
    while {[llength $chain] < 30} {
        set stage [llength $chain]
        set buffer [odb::dbInst_create $block $master "${label}_buffer_$stage"]
        [$buffer findITerm Y] connect $head_net
        [$buffer findITerm A] connect $source
        igs_place $buffer [expr {$x - 0.5 * $stage}] $y
        estimate_parasitics -placement
        set time [{*}$measure]
        set off [expr {abs($time - $goal)}]
        if {$best ne "" && $off >= $best} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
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

set register_source [igs_nearest_stage $trunk $root_x]
igs_chain clock_registers $register_source $roots igs_flop_mean $target \
    [expr {$root_x - 2.0}] $root_y

# The chain changes the slew at the roots, so the leaves are balanced again.
# That delays some leaves and raises the mean, so the chain is then built
# again, shorter, on the balanced leaves.
igs_leaf_balance $::env(IGS_CLOCK_SPREAD)
if {abs([igs_flop_mean] - $target) > 8.0} {
    set roots {}
    foreach iterm [[$block findNet clock_registers_0] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            lappend roots $iterm
        }
    }
    igs_chain_remove clock_registers $register_source
    igs_chain clock_registers $register_source $roots igs_flop_mean $target \
        [expr {$root_x - 2.0}] $root_y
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

# Arrivals at the slow corner
proc igs_clock_summary {label budgets} {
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
