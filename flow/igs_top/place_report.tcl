# Placement summary: worst paths, hold, area by region
source flow/igs_top/geometry.tcl

estimate_parasitics -placement

proc path_lines {paths limit} {
    set count 0
    foreach path $paths {
        if {$count >= $limit} break
        puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        incr count
    }
}

# Setup at the slow corner
puts "Worst setup paths at placement (slow corner)"
path_lines [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 20
set partition_pins [get_pins -quiet {u_slice_*/* u_est/*}]
puts "Worst setup paths into the partitions"
path_lines [find_timing_paths -path_delay max -corner slow -to $partition_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 5
puts "Worst setup paths out of the partitions"
path_lines [find_timing_paths -path_delay max -corner slow -from $partition_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 5
report_tns
report_wns
puts "Hold at placement, ideal clocks (fast corner):"
report_worst_slack -min

# Area by region
set block [ord::get_db_block]
set spine_cells 0
set spine_area 0.0
set cell_count 0
set cell_area 0.0
set tap_count 0
set spare_count 0
set spare_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set partition_area [expr {$partition_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        incr tap_count
        continue
    }
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set y [expr {([lindex [$inst getLocation] 1] + [$master getHeight] / 2.0) / $dbu}]
    if {$y > $spine_bottom && $y < $spine_top} {
        incr spine_cells
        set spine_area [expr {$spine_area + $area}]
    }
}
set free_area [expr {$die_width * $die_height - $partition_area}]
set spine_length [expr {$est_west - 1.08}]
puts [format "Top cells %d and %d taps, %.1f um2 without taps and spares, over the free area of %.1f um2: %.1f%%" \
    $cell_count $tap_count $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
puts [format "Spare cells %d, %.1f um2 (%.2f%% of the cell area)" $spare_count $spare_area \
    [expr {100.0 * $spare_area / max($cell_area, 1.0)}]]
puts [format "Spine %.3f x %.3f um: %d cells, %.1f um2, %.1f%%" $spine_length $spine \
    $spine_cells $spine_area [expr {100.0 * $spine_area / ($spine_length * ($spine - 2.16))}]]
puts [format "Die %.3f x %.3f um, channels %.3f um, west band %.3f um" \
    $die_width $die_height $channel $west_band]

# Threshold voltage mix of the top's own cells, spares apart
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_\d+_} [$inst getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "Cells %-2sVT %6d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
