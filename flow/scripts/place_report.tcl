# Placement summary: worst setup paths, hold, threshold voltage mix

estimate_parasitics -placement

# Worst setup endpoints with their start points
puts "Worst setup paths at placement (slow corner)"
foreach path [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    puts [format "  %8.1f ps  %s -> %s" $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_tns
report_wns
puts "Hold at placement, ideal clocks (fast corner):"
report_worst_slack -min

# Threshold voltage mix, spares apart
set counts [dict create LVT 0 RVT 0 SLVT 0]
set total 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        incr spares
        continue
    }
    incr total
    switch -glob $master {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
dict for {vt count} $counts {
    puts [format "Cells %-4s %6d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts "Spare cells $spares, LVT"
