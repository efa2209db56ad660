# Top pins, by interface and edge
source flow/igs_top/geometry.tcl

# Ports in bit order, least significant first
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend group $name
            }
        }
        if {![llength $group]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# One group of pins centred on a point of an edge, three tracks apart
# West and east pins are on M4 and north and south pins on M5, whose tracks
# start at 0.012 um with a pitch of 0.048 um.
proc place_group {names edge centre} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set pitch 0.144
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set first [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
    foreach name $names {
        switch $edge {
            west  { set layer M4; set location [list 0 $first]; set size {0.192 0.024} }
            east  { set layer M4; set location [list $width $first]; set size {0.192 0.024} }
            north { set layer M5; set location [list $first $height]; set size {0.024 0.192} }
            south { set layer M5; set location [list $first 0]; set size {0.024 0.192} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
    utl::info FLW 761 [format "%d pins on the %s edge around %.3f um" [llength $names] $edge $centre]
}

# West: stream, MAC, clock and reset, centred on the spine
set west [ports_of {ds_valid ds_sos ds_excl ds_index* ds_res_i* ds_res_q* ds_dec_i* ds_dec_q* mac_win_start mac_sym_count*}]
set west [linsert $west [expr {[llength $west] / 2}] clk rst_n]
place_group $west west $spine_middle

# East: report, level with the estimator's own report pins
set report_heights {}
foreach mterm [$est_master getMTerms] {
    if {![string match rpt_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend report_heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set report_middle [expr {$est_south + ([tcl::mathfunc::min {*}$report_heights] + [tcl::mathfunc::max {*}$report_heights]) / 2}]
place_group [ports_of {rpt_valid rpt_last rpt_ready rpt_data*}] east $report_middle

# North and south: APB and scan, over the channels between the slice columns
set channel_middle [expr {($column_west + $slice_width + $column_east) / 2}]
place_group [ports_of {pclk presetn apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* apb_ready apb_slverr}] \
    north $channel_middle
place_group [ports_of {scan_en scan_in* scan_out*}] south $channel_middle
