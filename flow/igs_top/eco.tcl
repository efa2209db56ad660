# Timing ECO on the routed database
# Cells on setup paths that still miss the setup margin after routing move to
# their SLVT twin. Cells under dont_touch (the spares, the revision ties) keep
# their cell.
# The twin has the same footprint and pins, so no wire changes and the
# database needs only a new GDS. A round that makes hold at FF worse than it
# was (or negative) is undone, and SLVT stays under the specification's 32% of
# cells with room to spare.
#
# The session is started by final_pre.tcl and writes no database, because
# extraction drops the router's patches. It lists its renames and swaps for
# the final report, which makes them on the routed wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set changes [open $::env(RESULTS_DIR)/6_eco_changes.txt w]

# Instances named like a net
# The clock script of top runs 8 and 9 gave its trunk and leaf buffers the names of
# the nets they drive, which a Verilog netlist cannot hold. Such instances
# take a suffix, which changes no shape.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        puts $changes [list rename [$inst getName] "[$inst getName]_buffer"]
        $inst rename "[$inst getName]_buffer"
        incr renamed
    }
}
utl::info FLW 790 "ECO: $renamed instances renamed apart from nets"
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Read once for each corner, as sign-off does, or hold at FF reads a few ps off
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
set slvt_cap [expr {$::env(IGS_ECO_SLVT_SHARE) / 100.0}]
# The flow's SETUP_SLACK_MARGIN of config.mk, in ps, which the final stage
# does not pass on
set setup_margin 15

proc eco_cell_counts {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[regexp {^spare_\d+_} [$inst getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

proc eco_slack {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

set hold_floor [expr {min([eco_slack min], 0.0)}]
utl::info FLW 791 [format "ECO: setup %.1f ps, hold %.1f ps before" [eco_slack max] [eco_slack min]]
set swapped_total 0
set kept {}

for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 400 -endpoint_path_count 1]
    if {![llength $paths]} break

    # Data path cells of every failing path, clock tree cells left out
    set candidates [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
            set clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                dict set candidates [$inst getName] [list $inst [$inst getMaster] $twin]
            }
        }
    }
    lassign [eco_cell_counts] cells slvt
    set room [expr {int($slvt_cap * $cells) - $slvt}]
    if {$room <= 0 || ![dict size $candidates]} break

    set swapped {}
    dict for {name entry} $candidates {
        if {[llength $swapped] >= $room} break
        lassign $entry inst old twin
        $inst swapMaster $twin
        lappend swapped [list $inst $old]
    }
    set setup [eco_slack max]
    set hold [eco_slack min]
    if {$hold < $hold_floor} {
        foreach entry $swapped {
            lassign $entry inst old
            $inst swapMaster $old
        }
        utl::info FLW 792 [format "ECO round %d undone: %d swaps left hold at %.1f ps" $round [llength $swapped] $hold]
        break
    }
    incr swapped_total [llength $swapped]
    lappend kept {*}$swapped
    utl::info FLW 793 [format "ECO round %d: %d failing paths, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
        $round [llength $paths] [llength $swapped] $setup $hold]
}

# Drivers near the slew limit
# A long net can come out of detailed routing slower than the repair after
# global routing saw it (top run 15: input173, the BUFx2 of scan_in[3], drove
# u_slice_1 across slice 3 at 331 ps against 320 ps). A driver within a tenth
# of the limit moves to its SLVT twin, unless that leaves hold negative.
set slew_limit [expr {0.9 * [sta::max_slew_check_limit]}]
set slow_drivers {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    lappend slow_drivers [list $inst [$inst getMaster] [get_full_name $pin] $slew]
    $inst swapMaster $twin
}
if {[eco_slack min] < $hold_floor} {
    foreach entry $slow_drivers {
        lassign $entry inst old
        $inst swapMaster $old
    }
    utl::info FLW 796 [format "ECO: %d slew swaps undone, hold at %.1f ps" [llength $slow_drivers] [eco_slack min]]
} else {
    foreach entry $slow_drivers {
        lassign $entry inst old pin slew
        utl::info FLW 797 [format "ECO: %s to SLVT for its slew of %.1f ps, now %.1f ps" $pin $slew \
            [get_property [get_pins $pin] slew_max]]
    }
    incr swapped_total [llength $slow_drivers]
    lappend kept {*}$slow_drivers
}

lassign [eco_cell_counts] cells slvt
utl::info FLW 794 [format "ECO: %d cells to SLVT in all, SLVT %d of %d cells (%.1f%%), setup %.1f ps, hold %.1f ps" \
    $swapped_total $slvt $cells [expr {100.0 * $slvt / $cells}] [eco_slack max] [eco_slack min]]

# Swaps kept
foreach entry $kept {
    set inst [lindex $entry 0]
    puts $changes [list swap [$inst getName] [[$inst getMaster] getName]]
}
close $changes
