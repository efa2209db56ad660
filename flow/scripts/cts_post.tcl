# After the clock tree: SRAM clock pins, port budgets, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register tree delay
# The tree builder puts a chain of delay buffers ahead of the register tree
# to match its estimate of the clock gates' insertion. IGS_REGISTER_TREE_TRIM
# takes that many buffers off the end of the chain (about 27 ps each), for a
# register tree whose registers launch the longest paths into gated stages
# and have time to spare on the paths into them. Each sink must still stay
# within 25 ps of the mean.
set trim [expr {[info exists ::env(IGS_REGISTER_TREE_TRIM)] ? $::env(IGS_REGISTER_TREE_TRIM) : 0}]
for {set count 0} {$count < $trim} {incr count} {
    set register_net [$block findNet "[lindex $::igs_sram_clocks 0 1]_regs"]
    set register_root [[$register_net getFirstOutput] getInst]
    set input [$register_root findITerm A]
    set delay_net [$input getNet]
    set delay_buffer [[$delay_net getFirstOutput] getInst]
    set name [$delay_buffer getName]
    if {![string match delaybuf_* $name]} {
        utl::error FLW 757 "Clock tree: [$register_root getName] has no delay buffer ahead of it to take out"
    }
    $input disconnect
    $input connect [[$delay_buffer findITerm A] getNet]
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $delay_net
    utl::info FLW 758 "Clock tree: $name taken out ahead of [$register_root getName]"
}

# Leaf buffers beside their flip-flops
# In the slice, the tree builder left the leaf buffers of each accumulator's
# gated tree at the gate, up to 26 um from their flip-flops, and the clock
# slew at those flip-flops reached 68 ps at TT against the 60 ps that sign-off
# allows (partition run 9).
if {[info exists ::env(IGS_LEAF_CENTERING)] && $::env(IGS_LEAF_CENTERING)} {
    source flow/scripts/leaf_centering.tcl
}

# Flip-flops on branch nets
# The tree builder can leave a flip-flop on a net that also drives the next
# level of buffers, which clocks it one or more levels early: in the slice,
# ref_q_q[21] came 50 ps ahead of the mean and 29 ps ahead of every other
# sink, which alone took the spread to 79.5 ps against the 80 ps limit. Each
# such flip-flop is moved down the tree, to the nearest buffer at every
# level, until it reaches a leaf net.
proc igs_tree_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match sram_clock_* [$inst getName]] || [string match clkload* [$inst getName]]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
            lappend buffers $inst
        }
    }
    return $buffers
}
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![llength [igs_tree_buffers $net]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![string match {*DF*} [$master getName]]} continue
        lassign [$iterm getAvgXY] placed flop_x flop_y
        set leaf $net
        while {[llength [set buffers [igs_tree_buffers $leaf]]]} {
            set nearest ""
            foreach buffer $buffers {
                lassign [[$buffer findITerm A] getAvgXY] placed x y
                set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set leaf [[$buffer findITerm Y] getNet]
                }
            }
        }
        $iterm disconnect
        $iterm connect $leaf
        utl::info FLW 756 "Clock tree: [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]"
        incr moved
    }
}
utl::info FLW 760 "Clock tree: $moved flip-flops moved from branch nets to leaf nets"

# Port budgets against the built tree
# The SDC's input and output delays count from the mean clock arrival at the
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(IGS_SDC_FILE)
estimate_parasitics -placement

# Arrival of the clock at a pin, slow corner, in ps
proc igs_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk]} {
        return ""
    }
    set corners [dict get $times clk]
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
    return [expr {[dict get $corners $corner] * 1e12}]
}

# Nets of the tree below a net, with the distance from a point to each. The
# walk follows the tree's buffers only and stops at clock gates, so an SRAM
# fed from one of these nets sees the clock ungated, as in the RTL.
proc igs_tree_nets {root x y} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set nearest ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] placed pin_x pin_y
            if {$placed} {
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![string match sram_clock_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$nearest ne "" && $driver ne "NULL"} {
            lappend found [list $nearest $net [$driver getInst]]
        }
    }
    return $found
}

# Arrivals at the flip-flops, clock gates left out
proc igs_flop_arrivals {} {
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match ICG* [[[$pin instance] cell] name]]} continue
        set time [igs_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}
set flop_times [igs_flop_arrivals]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

# SRAM clock gates on the register tree
# The register tree has few leaves near the SRAMs, and a buffer hung on a
# distant leaf left them 20 to 70 ps late. Each SRAM's clock gate is
# therefore fed by a short chain of buffers beside it, from the nearest tree
# net that arrives early enough. Buffers are added to the chain while that
# brings the SRAM clock pin, behind its gate and the gate's buffer, closer to
# the flip-flops' mean. The gate's own clock pin then arrives about 80 ps
# ahead of its SRAM, and its enable is timed there.
set db [ord::get_db]
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $::igs_sram_clocks {
    lassign $entry sram_name root_name gate_name
    set sram [$block findInst $sram_name]
    set gate [$block findInst $gate_name]
    set gate_clock [$gate findITerm CLK]
    set sram_pin [sta::find_pin "$sram_name/clk"]
    lassign [[$sram findITerm clk] getAvgXY] placed pin_x pin_y

    # Beside the gate, on its side of the SRAM
    lassign [$gate_clock getAvgXY] placed gate_x gate_y
    if {abs($pin_x - [[$sram getBBox] xMin]) < abs($pin_x - [[$sram getBBox] xMax])} {
        set chain_x [expr {[[$gate getBBox] xMin] - [$chain_master getWidth]}]
    } else {
        set chain_x [expr {[[$gate getBBox] xMax]}]
    }

    # Delay of the gate and its buffer at the slow corner, with the gate on
    # the tree's root net for the measurement
    $gate_clock connect [$block findNet $root_name]
    estimate_parasitics -placement
    set gate_delay [expr {[igs_arrival $sram_pin] - [igs_arrival [sta::find_pin "$gate_name/CLK"]]}]
    $gate_clock disconnect

    # Nearest tree net at least 40 ps ahead of the mean, and the gate's delay
    # more
    set source ""
    foreach candidate [lsort -integer -index 0 [igs_tree_nets [$block findNet $root_name] $pin_x $pin_y]] {
        lassign $candidate distance net driver
        set output [sta::find_pin "[$driver getName]/Y"]
        if {$output eq "" || $output eq "NULL"} continue
        set time [igs_arrival $output]
        if {$time ne "" && $time < $flop_mean - 40.0 - $gate_delay} {
            set source $net
            break
        }
    }
    if {$source eq ""} {
        utl::error FLW 753 "Clock tree: no tree net early enough for $sram_name"
    }

    # Chain from the source net to the gate, grown at its head
    set gate_net [odb::dbNet_create $block "sram_clock_${index}_0"]
    $gate_net setSigType CLOCK
    $gate_clock connect $gate_net
    set chain {}
    set head_net $gate_net
    set best ""
    while {[llength $chain] < 10} {
        set stage [llength $chain]
        set buffer [odb::dbInst_create $block $chain_master "sram_clock_buffer_${index}_$stage"]
        [$buffer findITerm Y] connect $head_net
        [$buffer findITerm A] connect $source
        $buffer setLocation $chain_x $gate_y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set time [igs_arrival $sram_pin]
        set off [expr {abs($time - $flop_mean)}]
        if {$best ne "" && $off >= $best} {
            # The last buffer made it worse: take it out again
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            [[lindex $chain end] findITerm A] disconnect
            [[lindex $chain end] findITerm A] connect $source
            odb::dbNet_destroy $head_net
            estimate_parasitics -placement
            break
        }
        set best $off
        lappend chain $buffer
        if {$time >= $flop_mean} break
        set head_net [odb::dbNet_create $block "sram_clock_${index}_[expr {$stage + 1}]"]
        $head_net setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $head_net
    }
    set gate_delay [expr {[igs_arrival $sram_pin] - [igs_arrival [sta::find_pin "$gate_name/CLK"]]}]
    utl::info FLW 754 [format "Clock tree: %s fed from %s through %d buffers and its gate (%.1f ps),\
 %.1f ps against a mean of %.1f ps" \
        $sram_name [$source getName] [llength $chain] $gate_delay [igs_arrival $sram_pin] $flop_mean]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Insertion and spread at the slow corner
proc igs_clock_summary {label} {
    set times [igs_flop_arrivals]
    set sram_times {}
    foreach entry $::igs_sram_clocks {
        lappend sram_times [igs_arrival [sta::find_pin "[lindex $entry 0]/clk"]]
    }
    set all [concat $times $sram_times]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    utl::info FLW 755 [format "Clock tree %s: %d flip-flops and %d SRAMs, mean %.1f ps,\
 %.1f to %.1f ps, spread %.1f ps, flip-flops %.1f to %.1f ps, SRAMs %s ps" \
        $label [llength $times] [llength $sram_times] $mean \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [join [lmap time $sram_times {format %.1f $time}] /]]
}
# Early leaves
# A leaf net, which clocks flip-flops only, whose earliest flip-flop arrives
# more than IGS_LEAF_EARLY ps ahead of the flip-flops' mean gets a copy of
# its driver ahead of its loads, placed among them, where that brings the
# leaf's arrivals closer to the mean and keeps its latest within the same
# distance after it. In the release 1.2 candidate build the estimator's
# spare cells moved its placement, and one u_power leaf came 25.5 ps ahead of
# the mean on the routed layout, against the 25 ps that each sink may lie
# from it (clock latency budget document, section "Method").
proc igs_register_times {} {
    set by_iterm [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set time [igs_arrival $pin]
        if {$time ne ""} {
            dict set by_iterm [sta::sta_to_db_pin $pin] $time
        }
    }
    return $by_iterm
}
proc igs_leaf_times {net by_iterm} {
    set times {}
    foreach iterm [$net getITerms] {
        if {[dict exists $by_iterm $iterm]} {
            lappend times [dict get $by_iterm $iterm]
        }
    }
    return $times
}
if {[info exists ::env(IGS_LEAF_EARLY)]} {
    set limit $::env(IGS_LEAF_EARLY)
    set flop_times [igs_flop_arrivals]
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set early {}
    set register_times [igs_register_times]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || ![string match {*DF*} [$master getName]]} {
                set leaf 0
                break
            }
            incr flops
        }
        if {!$leaf || !$flops} continue
        set times [igs_leaf_times $net $register_times]
        if {[llength $times] && $flop_mean - [tcl::mathfunc::min {*}$times] > $limit} {
            lappend early $net
        }
    }
    set added 0
    foreach net $early {
        set times [igs_leaf_times $net [igs_register_times]]
        set before_min [tcl::mathfunc::min {*}$times]
        set before_max [tcl::mathfunc::max {*}$times]
        set driver_inst [[$net getFirstOutput] getInst]
        set master [$driver_inst getMaster]
        if {![string match BUF* [$master getName]]} {
            set master [$db findMaster BUFx4_ASAP7_75t_L]
        }
        # Loads to a new net behind the copy, placed at their middle
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lappend loads $iterm
            lassign [$iterm getAvgXY] placed x y
            lappend xs $x
            lappend ys $y
        }
        set middle_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set middle_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set leaf_net [odb::dbNet_create $block "leaf_delay_net_$added"]
        $leaf_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master "leaf_delay_buffer_$added"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        $buffer setLocation [expr {$middle_x - [$master getWidth] / 2}] $middle_y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set times [igs_leaf_times $leaf_net [igs_register_times]]
        set after_min [tcl::mathfunc::min {*}$times]
        set after_max [tcl::mathfunc::max {*}$times]
        if {abs($after_min - $flop_mean) < abs($before_min - $flop_mean) && $after_max - $flop_mean <= $limit} {
            utl::info FLW 741 [format "Clock tree: %s and %d loads behind %s, %.1f to %.1f ps before, %.1f to %.1f ps after, against a mean of %.1f ps" \
                [$net getName] [llength $loads] [$master getName] $before_min $before_max $after_min $after_max $flop_mean]
            incr added
        } else {
            # No closer: the loads go back
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf_net
            estimate_parasitics -placement
            utl::info FLW 742 [format "Clock tree: %s left as it was, %.1f ps before, %.1f ps with a copy of its driver, against a mean of %.1f ps" \
                [$net getName] $before_min $after_min $flop_mean]
        }
    }
    utl::info FLW 743 "Clock tree: [llength $early] leaves more than $limit ps early, $added given a buffer"
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
igs_clock_summary built

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

igs_clock_summary repaired
report_tns
report_wns
report_worst_slack -min
