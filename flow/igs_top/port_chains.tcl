# Port chains after global routing
# The repair after global routing buffers a long port net along its route,
# and a buffer that it wants over a partition is legalized into the nearest
# free rows, which can send the chain round the partition. In top run 14 the
# chain from u_slice_1 to scan_out[3] ran through the east channel, 285 um of
# wire against 181 um through the spine and the middle channel, with its
# output buffer 73 um from the port, and flat setup missed there. The input
# chains had the same fault: in top run 15 the port buffers of scan_in[2] and
# scan_in[3] stood 74 um east of their ports and drove u_slice_1 across
# slice 3, and met the slew limit only by the ECO's swap to SLVT.
#
# Every port on the north or south edge whose buffer chain is more than a
# fifth longer than the way through the spine and the port's channel, or
# whose port buffer stands more than 5 um from an input port that feeds the
# spine, gets its buffers laid out along that way again, before detailed
# routing.

source flow/igs_top/geometry.tcl

set block [ord::get_db_block]
set die_box [$block getDieArea]
set detour_limit 1.2
set port_buffer_limit 5.0

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}

proc point_of {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [to_um $x] [to_um $y]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Point at a distance along a way of straight legs
proc point_along {legs along} {
    set point [lindex $legs 0]
    foreach next [lrange $legs 1 end] {
        set leg [distance $point $next]
        if {$along <= $leg} {
            set fraction [expr {$leg > 0 ? $along / $leg : 0}]
            lassign $point x0 y0
            lassign $next x1 y1
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set along [expr {$along - $leg}]
        set point $next
    }
    return $point
}

proc way_length {legs} {
    set length 0.0
    foreach a [lrange $legs 0 end-1] b [lrange $legs 1 end] {
        set length [expr {$length + [distance $a $b]}]
    }
    return $length
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc at_channel {x spans} {
    foreach span $spans {
        lassign $span west east
        if {$x > $west && $x < $east} {
            return 0
        }
    }
    return 1
}

proc driver_slew {inst} {
    return [expr {[get_property [get_pins [$inst getName]/Y] slew_max]}]
}

# Buffer driving the net, or the driver's pin when that is not a buffer
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} {
            return [list NULL $iterm]
        }
        return [list $inst $iterm]
    }
    return [list NULL NULL]
}

# Columns that a partition covers
set partition_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partition_spans [list [to_um [$box xMin]] [to_um [$box xMax]]]
    }
}

set moves {}
set ports {}
set input_chains {}

# Output chains
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set port_box [$bterm getBBox]
    if {[$port_box yMin] > [$die_box yMin] && [$port_box yMax] < [$die_box yMax]} continue
    set port [port_point $bterm]

    # Buffers from the port back to the first driver that is not a buffer
    # on a net of one sink
    set chain {}
    set net [$bterm getNet]
    while 1 {
        lassign [net_driver $net] inst driver
        if {$inst eq "NULL"} break
        set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$sinks != 1 && [llength $chain]} break
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    if {$driver eq "NULL" || [llength $chain] < 2} continue
    set start [point_of $driver]

    # Wire of the chain as placed
    set placed 0.0
    set previous $start
    foreach inst $chain {
        set here [point_of [$inst findITerm A]]
        set placed [expr {$placed + [distance $previous $here]}]
        set previous $here
    }
    set placed [expr {$placed + [distance $previous $port]}]

    # Way through the spine and the port's channel
    set legs [list $start [list [lindex $start 0] $spine_middle] \
        [list [lindex $port 0] $spine_middle] $port]
    set length [way_length $legs]
    set name [$bterm getName]
    if {$placed <= $detour_limit * $length} continue
    if {![at_channel [lindex $port 0] $partition_spans]} {
        utl::info FLW 811 [format "Port chains: %s runs %.1f um against %.1f um, but its port is not at a channel" \
            $name $placed $length]
        continue
    }

    # The first buffer stays next to the driver, since a partition's port
    # buffer is small. The rest are spread evenly, the last next to the port.
    set first 5.0
    set last [expr {$length - 1.5}]
    set count [llength $chain]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$first + ($last - $first) * $index / ($count - 1)}]
        lappend moves [list [lindex $chain $index] {*}[point_along $legs $along]]
    }
    lappend ports $name
    set slack [get_property [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0] slack]
    utl::info FLW 812 [format "Port chains: %s runs %.1f um against %.1f um, %d buffers to lay out, setup %.1f ps" \
        $name $placed $length $count $slack]
}

# Input chains
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$bterm getNet] getSigType] eq "CLOCK"} continue
    set port_box [$bterm getBBox]
    if {[$port_box yMin] > [$die_box yMin] && [$port_box yMax] < [$die_box yMax]} continue
    set port [port_point $bterm]

    # Buffers from the port on to the first sink that is not a buffer, on
    # nets of one sink
    set chain {}
    set net [$bterm getNet]
    set sink NULL
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set port_loads [expr {[llength [$net getBTerms]] - ([llength $chain] ? 0 : 1)}]
        if {[llength $loads] != 1 || $port_loads != 0} {
            set sink NULL
            break
        }
        set sink [lindex $loads 0]
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {$sink eq "NULL" || ![llength $chain]} continue
    set end [point_of $sink]

    # The way below holds only for a sink in the spine or on its edge, as
    # the partitions' scan pins are. APB sinks next to the north edge are
    # left to the placer.
    if {[lindex $end 1] < $spine_bottom - 1.0 || [lindex $end 1] > $spine_top + 1.0} continue

    # Wire of the chain as placed
    set placed 0.0
    set previous $port
    foreach inst $chain {
        set here [point_of [$inst findITerm A]]
        set placed [expr {$placed + [distance $previous $here]}]
        set previous $here
    }
    set placed [expr {$placed + [distance $previous $end]}]
    set port_buffer [distance $port [point_of [[lindex $chain 0] findITerm A]]]

    # Way through the port's channel and the spine
    set legs [list $port [list [lindex $port 0] $spine_middle] \
        [list [lindex $end 0] $spine_middle] $end]
    set length [way_length $legs]
    set name [$bterm getName]
    if {$placed <= $detour_limit * $length && $port_buffer <= $port_buffer_limit} continue
    if {![at_channel [lindex $port 0] $partition_spans]} {
        utl::info FLW 811 [format "Port chains: %s runs %.1f um against %.1f um, but its port is not at a channel" \
            $name $placed $length]
        continue
    }

    # The port buffer goes next to the port, and the others share the rest
    # of the way evenly, so that each drives an equal length of wire.
    set count [llength $chain]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {1.5 + ($length - 1.5) * $index / $count}]
        lappend moves [list [lindex $chain $index] {*}[point_along $legs $along]]
    }
    set slews {}
    foreach inst $chain {
        lappend slews [format "%s %.1f ps" [$inst getName] [driver_slew $inst]]
    }
    lappend input_chains [list $name $chain]
    utl::info FLW 816 [format "Port chains: %s runs %.1f um against %.1f um, port buffer %.1f um from the port, %d buffers to lay out, slew %s" \
        $name $placed $length $port_buffer $count [join $slews ", "]]
}

if {[llength $moves]} {
    global_route -start_incremental

    # Only the chain buffers may move in legalization
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach move $moves {
        lassign $move inst x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    check_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_chains.rpt
    estimate_parasitics -global_routing

    foreach move $moves {
        set inst [lindex $move 0]
        lassign [$inst getLocation] x y
        utl::info FLW 813 [format "Port chains: %s at %.1f %.1f um" [$inst getName] [to_um $x] [to_um $y]]
    }
    foreach name $ports {
        set slack [get_property [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0] slack]
        utl::info FLW 815 [format "Port chains: %s laid out, setup %.1f ps" $name $slack]
    }
    foreach entry $input_chains {
        lassign $entry name chain
        set slews {}
        foreach inst $chain {
            lappend slews [format "%s %.1f ps" [$inst getName] [driver_slew $inst]]
        }
        utl::info FLW 817 [format "Port chains: %s laid out, slew %s" $name [join $slews ", "]]
    }
}
utl::info FLW 814 [format "Port chains: %d buffers laid out, setup %.1f ps" [llength $moves] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
