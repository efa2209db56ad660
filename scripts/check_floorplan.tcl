# Floorplan and scan check of a placed partition (CHECK_ODB, CHECK_LEVEL)

set level $::env(CHECK_LEVEL)
source scripts/check_common.tcl

# Flow settings as written in the level's configuration
set settings [level_settings $level]
foreach name {IGS_UTILIZATION IGS_CORE_SIZE MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        report settings 0 "flow/$level/config.mk does not set $name"
        exit 1
    }
}

set block [read_level $::env(CHECK_ODB) $level]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cells and macros
# Spare cells are placed and held to the halos like the logic, but stay out
# of its utilization.
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        if {[regexp {^spare_\d+_} [$inst getName]]} {
            incr spare_count
            set spare_area [expr {$spare_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
report placed [expr {$unplaced == 0 && [llength $cells] > 0}] \
    "[llength $cells] cells ($spare_count spares) and [llength $macros] SRAMs, $unplaced unplaced"

# Outline and utilization
# The core is fixed at RTL freeze. Utilization is judged on the routed
# layout, since the tree and hold repair add cells after placement, and only
# reported before routing.
lassign [dict get $settings IGS_CORE_SIZE] core_width core_height
set outline_ok [expr {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001}]
report outline $outline_ok [format "core %.3f x %.3f um, %s x %s um fixed" \
    [um [$core dx]] [um [$core dy]] $core_width $core_height]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings IGS_UTILIZATION]
set figures [format "%.2f%% (cells %.1f um2, SRAMs %.1f um2, core %.1f um2), target %s%%, spares %d cells %.1f um2 beside it" \
    $utilization $cell_area $macro_area $core_area $target $spare_count $spare_area]
if {$routed} {
    report utilization [expr {abs($utilization - $target) <= 1.0}] "$figures +-1 on the routed layout"
} else {
    puts "INFO utilization: $figures, judged on the routed layout only"
}

# SRAM halos
# The halo is kept by the rows, which the tap cell step cuts around every
# SRAM. Cells are held to it once legalized, since global placement still
# lets them overlap.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set rows {}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows $box
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set on_rows 0
foreach inst $cells {
    lassign [$inst getLocation] x y
    if {![dict exists $row_spans $y]} continue
    foreach span [dict get $row_spans $y] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            incr on_rows
            break
        }
    }
}
set legal [expr {$on_rows >= 0.99 * [llength $cells]}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach row $rows {
        if {[$row xMax] > $left && [$row xMin] < $right && [$row yMax] > $bottom && [$row yMin] < $top} {
            lappend intruders "a row at [um [$row yMin]] um at [$macro getName]"
        }
    }
    set others $macros
    if {$legal} {
        set others [concat $cells $macros]
    }
    foreach inst $others {
        if {$inst eq $macro} continue
        set other [$inst getBBox]
        if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
set judged [expr {$legal ? "rows and legalized cells" : "rows only, cells not legalized yet"}]
report halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or instances inside a [dict get $settings MACRO_ROWS_HALO_X] um SRAM halo ($judged) [lrange $intruders 0 2]"

# SRAM grid, orientation and position
# The pins of an SRAM sit on one edge. That edge must face at least 5 um of
# rows, neither the core edge nor another SRAM, and every SRAM must keep
# clear of the partition's interface edge.
set grid [[ord::get_db_tech] getManufacturingGrid]
set clear [expr {round(5.0 * $dbu)}]
set interface_clearance [expr {round(20.0 * $dbu)}]
set bad_grid {}
set bad_facing {}
set bad_edge {}
foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend bad_grid [$macro getName]
    }

    # Pin edge from the placed pin shapes
    set pin_left 1e12
    set pin_right -1e12
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin_box [$iterm getBBox]
        set pin_left [expr {min($pin_left, [$pin_box xMin])}]
        set pin_right [expr {max($pin_right, [$pin_box xMax])}]
    }
    if {abs($pin_left - [$box xMin]) < abs([$box xMax] - $pin_right)} {
        set reach_low [expr {[$box xMin] - $clear}]
        set reach_high [$box xMin]
    } else {
        set reach_low [$box xMax]
        set reach_high [expr {[$box xMax] + $clear}]
    }
    set facing_ok [expr {$reach_low >= [$core xMin] && $reach_high <= [$core xMax]}]
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > $reach_low && [$other_box xMin] < $reach_high
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            set facing_ok 0
        }
    }
    if {!$facing_ok} {
        lappend bad_facing "[$macro getName] [$macro getOrient]"
    }

    if {$level eq "igs_slice"} {
        set distance [expr {[$die yMax] - [$box yMax]}]
    } else {
        set distance [expr {[$box xMin] - [$die xMin]}]
    }
    if {$distance < $interface_clearance} {
        lappend bad_edge [$macro getName]
    }
}
report sram_count [expr {[llength $macros] == 4}] "[llength $macros] SRAMs, 4 expected"
report sram_grid [expr {[llength $bad_grid] == 0}] "[llength $bad_grid] SRAMs off the manufacturing grid $bad_grid"
report sram_orientation [expr {[llength $bad_facing] == 0}] \
    "[llength $bad_facing] SRAMs whose pin edge faces no rows $bad_facing"
report sram_interface [expr {[llength $bad_edge] == 0}] \
    "[llength $bad_edge] SRAMs within 20 um of the interface edge $bad_edge"

# Pin sides
proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [pin_side $bterm]
    lassign [pin_center $bterm] x y
    if {$level eq "igs_slice"} {
        set wanted north
    } elseif {[string match rpt_* $name]} {
        set wanted east
    } else {
        set wanted west
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on $side"
        continue
    }
    set spine [expr {([$die yMin] + [$die yMax]) / 2}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$name eq "clk" && $level eq "igs_slice" && abs($x - $middle) > 0.6 * $dbu} {
        lappend misplaced "clk [um [expr {$x - $middle}]] um off the middle"
    }
    if {$level eq "igs_est"} {
        set offset [um [expr {$y - $spine}]]
        if {[regexp {^(in_|rd_en|rd_bin|rd_lane|clk)} $name] && abs($offset) > 10.0} {
            lappend misplaced "$name $offset um from the spine"
        }
        if {[regexp {^rd_data\[(\d+)\]$} $name -> bit]} {
            if {($bit < 128 && $offset <= 0) || ($bit >= 128 && $offset >= 0) || abs($offset) > 45.0} {
                lappend misplaced "$name at [format %.1f $offset] um from the spine"
            }
        }
    }
}
report pin_sides [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
    "$signal_pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Scan chains
# Each chain is traced from its scan_in port through buffers to an SI pin,
# then from that flip-flop's QN to the next SI, up to its scan_out port.
proc scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set scan_flops {}
foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_lengths {}
set chain_faults {}
foreach chain {0 1} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops ([llength $next] loads)"
            break
        }
        lassign [lindex $next 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends on $target"
            }
            break
        }
        set name [$target getName]
        if {![dict exists $scan_flops $name]} {
            lappend chain_faults "chain $chain reaches $name"
            break
        }
        dict incr scan_flops $name
        if {[dict get $scan_flops $name] > 1} {
            lappend chain_faults "$name on two chains or twice"
            break
        }
        incr length
        set last $name
        set net [[$target findITerm QN] getNet]
    }
    if {[string match *stage1* $last]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage $last"
    }
    lappend chain_lengths $length
}
set missing 0
dict for {name count} $scan_flops {
    if {$count != 1} {
        incr missing
    }
}
set plain 0
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match *reset_sync* [$inst getName]]} {
        incr plain
    }
}
set spread [expr {[llength $chain_lengths] == 2 ? abs([lindex $chain_lengths 0] - [lindex $chain_lengths 1]) : -1}]
report scan_chains [expr {[llength $chain_faults] == 0 && $missing == 0 && $plain == 0
    && $spread >= 0 && $spread <= 1 && [dict size $scan_flops] > 0}] \
    "lengths [join $chain_lengths { and }] of [dict size $scan_flops] scan flops,\
 $missing not on exactly one chain, $plain plain flops [lrange $chain_faults 0 2]"

# Routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set high {}
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $limit} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high "[$bterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
report routing_layers [expr {$top_layer eq "M6" && [llength $high] == 0}] \
    "MAX_ROUTING_LAYER $top_layer, [llength $high] shapes above it [lrange [lsort -unique $high] 0 2]"

# M6 bands for the top
set m6 [$tech findLayer M6]
set track_grid [$block findTrackGrid $m6]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_pitch
set band_tracks 0
set all_tracks 0
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend blocked [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set strap_clash 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            foreach band $blocked {
                if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
                    incr strap_clash
                }
            }
        }
    }
}
for {set index 0} {$index < $track_count} {incr index} {
    set y [expr {$track_origin + $index * $track_pitch}]
    if {$y < [$die yMin] || $y > [$die yMax]} continue
    incr all_tracks
    foreach band $blocked {
        if {$y > [lindex $band 0] && $y < [lindex $band 1]
            && [lindex $band 2] <= [$die xMin] && [lindex $band 3] >= [$die xMax]} {
            incr band_tracks
            break
        }
    }
}
# Routed wires and vias of the partition on M6 inside a band
set wire_clash {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set on_m6 [expr {[$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6}]
            } else {
                set on_m6 [expr {[$shape getTechLayer] eq $m6}]
            }
            if {!$on_m6} continue
            foreach band $blocked {
                if {[$shape yMax] > [lindex $band 0] && [$shape yMin] < [lindex $band 1]} {
                    lappend wire_clash [$net getName]
                }
            }
        }
    }
}
set wire_clash [lsort -unique $wire_clash]

set share [expr {$all_tracks ? 100.0 * $band_tracks / $all_tracks : 0.0}]
report m6_bands [expr {$share >= 100.0 / 3 && $strap_clash == 0 && [llength $wire_clash] == 0}] \
    [format "%d of %d M6 tracks (%.1f%%) reserved across the partition, %d straps and %d routed nets in a band %s, at least 33.3%% needed" \
        $band_tracks $all_tracks $share $strap_clash [llength $wire_clash] [lrange $wire_clash 0 2]]

if {$failures} {
    puts "check_floorplan $level: $failures checks failed"
    exit 1
}
puts "check_floorplan $level: all checks passed"
