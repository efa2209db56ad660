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

# One group of pins, centred on a point of an edge, three tracks apart
proc place_group {names edge centre} {
    global die_width die_height
    set pitch 0.144
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set layer M4; set location [list 0 $first]; set size {0.24 0.024} }
            east  { set layer M4; set location [list $die_width $first]; set size {0.24 0.024} }
            north { set layer M5; set location [list $first $die_height]; set size {0.024 0.24} }
            south { set layer M5; set location [list $first 0]; set size {0.024 0.24} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}

# West: stream, MAC, clock and reset, centred on the spine
set west [ports_of {ds_valid ds_sos ds_excl ds_index* ds_res_i* ds_res_q* ds_dec_i* ds_dec_q* mac_win_start mac_sym_count*}]
set west [linsert $west [expr {[llength $west] / 2}] clk rst_n]
place_group $west west $spine_middle

# East: report, centred on the estimator
place_group [ports_of {rpt_valid rpt_last rpt_ready rpt_data*}] east [expr {$est_south + $est_height / 2}]

# North: APB, over the channel between the upper slices
set upper_channel [expr {($column_west + $slice_width + $column_east) / 2}]
place_group [ports_of {pclk presetn apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* apb_ready apb_slverr}] north $upper_channel

# South: scan, under the channel between the lower slices
place_group [ports_of {scan_en scan_in* scan_out*}] south $upper_channel
