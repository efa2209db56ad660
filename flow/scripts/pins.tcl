# Partition pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Hooks are sourced inside a procedure, so the procedures below read the
# outline from global variables.
set ::igs_die_width [expr {double([$die xMax]) / $dbu}]
set ::igs_die_height [expr {double([$die yMax]) / $dbu}]
set die_width $::igs_die_width
set die_height $::igs_die_height

# Port names matching a pattern, buses in ascending bit order
proc igs_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend found [list $index $name]
    }
    if {![llength $found]} {
        error "pins: no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc igs_group {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[igs_ports $pattern]
    }
    return $names
}

# Pins on the north edge on M5, from x onwards in steps of pitch (negative goes west)
proc igs_north {names x pitch} {
    set die_height $::igs_die_height
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Pins on the west or east edge on M4, from y onwards in steps of pitch
proc igs_side {names edge y pitch} {
    set die_width $::igs_die_width
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] \
            -pin_size {0.192 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# Track positions
proc igs_m5_track {x} {
    return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}
proc igs_m4_track {y} {
    return [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
}

if {$::env(DESIGN_NAME) eq "igs_slice"} {
    # Slice: one interface edge, clk in the middle
    # The upper row of slices is mirrored about x at the top, so this order
    # holds on every slice as seen from the spine.
    set pitch [expr {12 * 0.048}]
    set center [igs_m5_track [expr {$die_width / 2}]]
    set west [igs_group {in_valid in_last in_flush in_win in_bin* in_res_i* in_res_q* \
        ref_i* ref_q* rst_n scan_en scan_in*}]
    set east [igs_group {scan_out* rd_en rd_lane* rd_bin* rd_data*}]
    place_pin -pin_name clk -layer M5 -location [list $center $die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    igs_north [lreverse $west] [expr {$center - $pitch}] [expr {-$pitch}]
    igs_north $east [expr {$center + $pitch}] $pitch
} else {
    # Estimator west edge: clk at the spine, the stream and readout request
    # beside it, the readout data of the upper slices above and of the lower
    # slices below
    set spine [igs_m4_track [expr {$die_height / 2}]]
    set near [expr {3 * 0.048}]
    set far [expr {5 * 0.048}]
    set above [igs_group {rst_n scan_en scan_in* scan_out* win_start win_bins* st_* \
        rd_en rd_lane* rd_bin* in_valid in_last in_flush in_win in_bin*}]
    set below [igs_group {in_res_i* in_res_q* in_dec_i* in_dec_q*}]
    set data [igs_ports rd_data*]
    set half [expr {[llength $data] / 2}]
    place_pin -pin_name clk -layer M4 -location [list 0.0 $spine] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    igs_side $above west [expr {$spine + $near}] $near
    igs_side $below west [expr {$spine - $near}] [expr {-$near}]
    set top_of_above [expr {$spine + $near * ([llength $above] + 1)}]
    set foot_of_below [expr {$spine - $near * ([llength $below] + 1)}]
    igs_side [lrange $data 0 [expr {$half - 1}]] west [expr {$top_of_above + $far}] $far
    igs_side [lrange $data $half end] west [expr {$foot_of_below - $far}] [expr {-$far}]

    # Estimator east edge: the report, in the gap between the SRAM pairs
    # The result banks stand against the north edge and the power banks
    # against the south edge (macro placement), so the gap is known here.
    set db [ord::get_db]
    set tall [expr {double([[$db findMaster fakeram_256x128] getHeight]) / $dbu}]
    set short [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
    set gap_middle [expr {($short + ($die_height - $tall)) / 2}]
    set report [igs_group {rpt_ready rpt_valid rpt_last rpt_data*}]
    set report_pitch [expr {4 * 0.048}]
    set start [igs_m4_track [expr {$gap_middle - $report_pitch * [llength $report] / 2}]]
    igs_side $report east $start $report_pitch
}
