# Port chains after global routing
# The repair after global routing buffers a long port net along its route,
# and a buffer that it wants over a partition is legalized into the nearest
# free rows, which can send the chain round the partition. In top run 14 the
# chain from u_slice_1 to scan_out[3] ran through the east channel, 285 um of
# wire against 181 um through the spine and the middle channel, with its
# output buffer 73 um from the port, and flat setup missed there.
#
# Every output port on the north or south edge whose buffer chain is more
# than a fifth longer than the way through the spine and the port's channel
# gets its buffers laid out along that way again, before detailed routing.

source flow/igs_top/geometry.tcl

set block [ord::get_db_block]
set die_box [$block getDieArea]
set detour_limit 1.2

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
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set port_box [$bterm getBBox]
    if {[$port_box yMin] > [$die_box yMin] && [$port_box yMax] < [$die_box yMax]} continue
    set port [list [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
        [to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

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
    set length 0.0
    foreach a [lrange $legs 0 end-1] b [lrange $legs 1 end] {
        set length [expr {$length + [distance $a $b]}]
    }
    set name [$bterm getName]
    if {$placed <= $detour_limit * $length} continue
    set blocked 0
    foreach span $partition_spans {
        lassign $span west east
        if {[lindex $port 0] > $west && [lindex $port 0] < $east} {
            set blocked 1
        }
    }
    if {$blocked} {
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
        set point [lindex $legs 0]
        foreach next [lrange $legs 1 end] {
            set leg [distance $point $next]
            if {$along <= $leg} {
                set fraction [expr {$leg > 0 ? $along / $leg : 0}]
                lassign $point x0 y0
                lassign $next x1 y1
                set point [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
                break
            }
            set along [expr {$along - $leg}]
            set point $next
        }
        lappend moves [list [lindex $chain $index] {*}$point]
    }
    lappend ports $name
    set slack [get_property [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0] slack]
    utl::info FLW 812 [format "Port chains: %s runs %.1f um against %.1f um, %d buffers to lay out, setup %.1f ps" \
        $name $placed $length $count $slack]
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
}
utl::info FLW 814 [format "Port chains: %d buffers laid out, setup %.1f ps" [llength $moves] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
