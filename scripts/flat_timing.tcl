# Flat timing of igs_top over both levels, at one corner and mode, in sta
# (FLAT_CORNER slow or fast, FLAT_MODE func or shift, FLAT_TARGET in ps,
# FLAT_VIEWS for the partitions' measured insertion). Netlists and
# parasitics are those that each level's sign-off run extracted from its
# final layout, under build/signoff.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set kit $::env(FLOW_HOME)/platforms/asap7
set runs [expr {[info exists ::env(FLAT_RUNS)] ? $::env(FLAT_RUNS) : "build/signoff"}]
set target $::env(FLAT_TARGET)
set views $::env(FLAT_VIEWS)

# A partition's ECO case (FLAT_ECO, its level and case folder) stands in for
# that partition of the build, with the case's own sign-off run and views.
set level_runs [dict create igs_slice $runs/igs_slice igs_est $runs/igs_est igs_top $runs/igs_top]
set level_views [dict create igs_slice $views igs_est $views]
if {[info exists ::env(FLAT_ECO)]} {
    lassign $::env(FLAT_ECO) eco_level eco_folder
    dict set level_runs $eco_level $eco_folder/signoff
    dict set level_views $eco_level $eco_folder/views
}
source scripts/check_common.tcl

proc need {path} {
    if {![file exists $path]} {
        puts "FAIL flat_timing: $path is missing"
        exit 1
    }
    return $path
}

# Libraries of this corner alone
set process [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${process}_nldm_*]] {
    read_liberty $lib
}
foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty $kit/lib/NLDM/$ram.lib
}

# Final netlists of every level
foreach level {igs_slice igs_est igs_top} {
    read_verilog [need [dict get $level_runs $level]/layout/final.v]
}
link_design igs_top

# Parasitics: the top's nets, then each partition copy under its instance
set partitions {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in {igs_slice igs_est}} {
        lappend partitions [get_full_name $cell] $master
    }
}
if {[llength $partitions] != 10} {
    puts "FAIL flat_timing: found [expr {[llength $partitions] / 2}] partitions, expected 5"
    exit 1
}
set extraction [dict get {slow SS fast FF} $corner]
read_spef [need [dict get $level_runs igs_top]/parasitics/$extraction.spef]
foreach {instance master} $partitions {
    read_spef -path $instance [need [dict get $level_runs $master]/parasitics/$extraction.spef]
}

# The top's constraints, in the mode under test, on the built trees
# (FLAT_SDC names another file, for the check's own test)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/igs_top.sdc"}]
set_propagated_clock [all_clocks]

# Nets without parasitics, listed for the log
report_parasitic_annotation -report_unannotated

# Slack over the whole design
sta::worst_slack_cmd max
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
if {$corner eq "slow"} {
    report setup [expr {$setup >= 0}] [format "%s %s: worst %.1f ps, total %.1f ps" $corner $mode \
        [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}]]
}
report hold [expr {$hold >= 0}] [format "%s %s: worst %.1f ps, total %.1f ps" $corner $mode \
    [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]

# Worst endpoints, for the log
foreach side {max min} {
    if {$side eq "max" && $corner ne "slow"} continue
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay $side -format full_clock_expanded -digits 1
}

# Every scan flip-flop timed
# A scan input with no path in this mode would leave its chain unchecked.
set untimed_scan {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set pin [get_pins [get_full_name $cell]/SI]
    if {![llength [find_timing_paths -to $pin -path_delay min]]} {
        lappend untimed_scan [get_full_name $pin]
    }
}
report scan_timed [expr {![llength $untimed_scan]}] [format "%s %s: %d scan inputs with no timed path%s" \
    $corner $mode [llength $untimed_scan] [expr {[llength $untimed_scan] ? ", first [lindex $untimed_scan 0]" : ""}]]

# Every scan enable timed
# In the shift mode scan_en must reach the SE pin of every scan flip-flop and
# clock gate with both a setup and a hold check.
if {$mode eq "shift"} {
    set untimed_enable {}
    set enable_count 0
    set enable_slack [dict create max "" min ""]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*"] {
        set pin [get_pins [get_full_name $cell]/SE]
        incr enable_count
        foreach side {max min} {
            set paths [find_timing_paths -to $pin -path_delay $side]
            if {![llength $paths]} {
                lappend untimed_enable "[get_full_name $pin] ($side)"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            set worst [dict get $enable_slack $side]
            if {$worst eq "" || $slack < $worst} {
                dict set enable_slack $side $slack
            }
        }
    }
    set worst_text ""
    foreach side {max min} {
        set slack [dict get $enable_slack $side]
        if {$slack ne ""} {
            append worst_text [format ", worst %s %.1f ps" [dict get {max setup min hold} $side] $slack]
        }
    }
    report scan_enable_timed [expr {$enable_count > 0 && ![llength $untimed_enable]}] \
        [format "%s %s: %d SE pins, %d checks with no timed path%s%s" $corner $mode $enable_count \
        [llength $untimed_enable] [expr {[llength $untimed_enable] ? ", first [lindex $untimed_enable 0]" : ""}] $worst_text]
}

# Boundary paths
# Every path that enters or leaves a partition passes one of its
# hierarchical pins, and each side is reported on its own.
proc boundary_slack {pins side} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
foreach {instance master} $partitions {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    foreach {label pins} [list into $inputs out_of $outputs] {
        foreach side {max min} {
            if {$side eq "max" && $corner ne "slow"} continue
            set slack [boundary_slack $pins $side]
            set check [dict get {max setup min hold} $side]
            if {$slack eq ""} {
                report boundary_$check 0 "$corner $mode $label $instance has no constrained path"
                continue
            }
            report boundary_$check [expr {$slack >= 0}] [format "%s %s %s %s: worst %.1f ps" \
                $corner $mode $label $instance $slack]
        }
    }
}

# Clock arrivals
# Sinks are flip-flop and SRAM clock pins on clk, clock gates left out, and
# each is grouped by the partition that holds it.
sta::worst_slack_cmd max
set groups [dict create]
set untimed 0
set sinks [sta::all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
    lappend sinks [get_pins [get_full_name $cell]/clk]
}
foreach pin $sinks {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    set time [sink_arrival $pin]
    if {$time eq ""} {
        # pclk registers of the APB bridge
        continue
    }
    set name [get_full_name $pin]
    set group top
    foreach {instance master} $partitions {
        if {[string match $instance/* $name]} {
            set group $instance
        }
    }
    dict lappend groups $group $time
}

set all {}
dict for {group times} $groups {
    lappend all {*}$times
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "Clock %s: %d sinks on clk, insertion %.1f to %.1f ps" $corner [llength $all] $low $high]
puts [format "  %-10s %6s %8s %8s %8s %8s %8s %8s" group sinks pin budget mean min max spread]
dict for {group times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set group_low [tcl::mathfunc::min {*}$times]
    set group_high [tcl::mathfunc::max {*}$times]
    set pin_time ""
    set budget ""
    if {$group ne "top"} {
        set master [dict get $partitions $group]
        # The clock pin is hierarchical and has no timing vertex, so the
        # arrival is read at the first load of the partition's own clock net.
        set pin_time ""
        foreach load [get_pins -quiet -of_objects [get_nets $group/clk]] {
            if {[get_property $load direction] ne "input"} continue
            set time [sink_arrival $load]
            if {$time ne "" && ($pin_time eq "" || $time < $pin_time)} {
                set pin_time $time
            }
        }
        if {$pin_time eq ""} {
            puts "FAIL flat_timing: no clock arrival at $group/clk"
            exit 1
        }
        set file [open [need [dict get $level_views $master]/${master}_$corner.insertion]]
        set internal [string trim [read $file]]
        close $file
        if {$corner eq "slow"} {
            set budget [expr {$target - $internal}]
        }
    } elseif {$corner eq "slow"} {
        set budget $target
    }
    puts [format "  %-10s %6d %8s %8s %8.1f %8.1f %8.1f %8.1f" $group [llength $times] \
        [expr {$pin_time eq "" ? "-" : [format %.1f $pin_time]}] \
        [expr {$budget eq "" ? "-" : [format %.1f $budget]}] \
        $mean $group_low $group_high [expr {$group_high - $group_low}]]
    report skew_$group [expr {$group_high - $group_low <= 80.0}] \
        [format "%s: %.1f ps between the earliest and latest sink, limit 80 ps" $corner [expr {$group_high - $group_low}]]
    if {$budget ne ""} {
        set measured [expr {$group eq "top" ? $mean : $pin_time}]
        report budget_$group [expr {abs($measured - $budget) <= 25.0}] \
            [format "%s: %s %.1f ps against a budget of %.1f ps (%+.1f), within 25 ps needed" $corner \
            [expr {$group eq "top" ? "mean sink arrival" : "clock pin"}] $measured $budget [expr {$measured - $budget}]]
    }
}
report skew_design [expr {$high - $low <= 100.0}] \
    [format "%s: %.1f ps between the earliest and latest sink on clk, limit 100 ps" $corner [expr {$high - $low}]]
report insertion [expr {$high <= 595.0}] [format "%s: largest %.1f ps, limit 595 ps" $corner $high]

puts "flat_timing $corner $mode: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
