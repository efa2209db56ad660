# Spare cells and fill of a level (CHECK_ODB, CHECK_LEVEL, optional SPARE_USED)
# The clusters planned at placement are listed in spare_clusters.txt beside
# the database. SPARE_USED names the spares that a metal fix has taken, which
# are counted but not held to the tie and open-output rules.

source scripts/check_common.tcl
set level $::env(CHECK_LEVEL)
set used_patterns [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]

# Cluster recipe from the level's configuration
set settings [level_settings $level]
foreach name {IGS_SPARE_CLUSTER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        report spares 0 "flow/$level/config.mk sets no $name"
        exit 1
    }
}
set recipe [dict get $settings IGS_SPARE_CLUSTER]

set block [read_level $::env(CHECK_ODB) $level]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Planned clusters
set cluster_list [file join [file dirname $::env(CHECK_ODB)] spare_clusters.txt]
if {![file exists $cluster_list]} {
    report spares 0 "no cluster list $cluster_list"
    exit 1
}
set planned {}
set file [open $cluster_list]
foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) } $line -> cluster]} {
        lappend planned $cluster
    }
}
close $file

# Keep-outs: SRAM or partition halos, and at the top everything outside the
# spine
set keep_outs {}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] "the halo of [$inst getName]"]
    }
}
set region {}
if {$level eq "igs_top"} {
    foreach name {IGS_SPINE_HEIGHT IGS_CHANNEL_LIMIT} {
        set ::env($name) [dict get $settings $name]
    }
    source flow/igs_top/geometry.tcl
    set region [lmap value [list 0 $spine_bottom $est_west $spine_top] {expr {round($value * $dbu)}}]
}

# Instances by kind
set spares [dict create]
set logic {}
set logic_area 0.0
set fill_area [dict create decap 0.0 filler 0.0]
set fill_count [dict create decap 0 filler 0]
set revision_ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master isFiller]} {
        set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}]
        dict set fill_area $kind [expr {[dict get $fill_area $kind] + [area $master]}]
        dict incr fill_count $kind
        continue
    }
    if {[regexp {^spare_\d+_} $name]} {
        dict set spares $name $inst
        continue
    }
    if {[string match *u_revision* $name] && [string match TIE* [$master getName]]} {
        lappend revision_ties $name
    }
    set logic_area [expr {$logic_area + [area $master]}]
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set inside 1
    if {[llength $region]} {
        lassign $region x0 y0 x1 y1
        set inside [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
    }
    lappend logic [list $x $y $name $inside]
}

# Every planned spare, in its place, untouchable, off the clock and the
# chains, inputs on its cluster's tie, output open
set faults {}
set count_by_cell [dict create]
set spare_area 0.0
set used {}
set cluster_points [dict create]
set type_clusters [dict create]
foreach cluster $planned {
    foreach {function cell count} $recipe {
        for {set number 0} {$number < $count} {incr number} {
            set name "spare_${cluster}_${function}_$number"
            if {![dict exists $spares $name]} {
                lappend faults "$name missing"
                continue
            }
            set inst [dict get $spares $name]
            dict unset spares $name
            set master [$inst getMaster]
            dict incr count_by_cell [$master getName]
            set spare_area [expr {$spare_area + [area $master]}]
            if {[$master getName] ne $cell} {
                lappend faults "$name is [$master getName], not $cell"
            }
            if {![$inst isPlaced]} {
                lappend faults "$name unplaced"
            }
            if {![$inst isDoNotTouch]} {
                lappend faults "$name not dont_touch"
            }
            lassign [$inst getLocation] x y
            dict lappend cluster_points $cluster [list $x $y]
            set box [$inst getBBox]
            foreach keep_out $keep_outs {
                lassign $keep_out x0 y0 x1 y1 what
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend faults "$name in $what"
                }
            }
            if {[llength $region]} {
                lassign $region x0 y0 x1 y1
                if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
                    lappend faults "$name outside the spine"
                }
            }

            set is_used 0
            foreach pattern $used_patterns {
                if {[string match $pattern $name]} {
                    set is_used 1
                }
            }
            if {$is_used} {
                lappend used $name
                continue
            }
            if {$function ni {tielo tiehi}} {
                dict lappend type_clusters $function $cluster
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                set pin "$name/[[$iterm getMTerm] getName]"
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    lappend faults "$pin on clock net [$net getName]"
                }
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        set other_name [[$other getInst] getName]
                        if {![regexp "^spare_${cluster}_\[a-z\]" $other_name]} {
                            lappend faults "$pin shares net [$net getName] with $other_name/[[$other getMTerm] getName]"
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        lappend faults "$pin reaches a port on [$net getName]"
                    }
                }
                if {[$iterm isInputSignal]} {
                    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                        lappend faults "$pin not tied"
                    }
                } elseif {$function ni {tielo tiehi} && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend faults "$pin drives [$net getName]"
                }
            }
            if {[$inst findITerm SI] ne "NULL" || [$inst findITerm CLK] ne "NULL"} {
                lappend faults "$name is a register"
            }
        }
    }
}
dict for {name inst} $spares {
    lappend faults "$name is not in the plan"
}

# Figures
set spare_total [tcl::mathop::+ 0 {*}[dict values $count_by_cell]]
puts "Spare cells of $level: [llength $planned] clusters, $spare_total cells"
dict for {cell count} $count_by_cell {
    puts [format "  %-22s %4d" $cell $count]
}
puts [format "Spare area %.2f um2, %.2f%% of %.1f um2 of logic (cells without fill, taps and spares)" \
    $spare_area [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}] $logic_area]
if {[llength $used]} {
    puts "Spares taken by a fix: [llength $used] ([join $used {, }])"
}

# Largest distance from a logic cell to the nearest cluster that still holds
# a spare of each function, Manhattan, from the middle of the cluster. At the
# top, the port buffers and repeaters outside the spine are counted apart.
set middles [dict create]
dict for {cluster points} $cluster_points {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set middles $cluster [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc reach_figures {distances} {
    if {![llength $distances]} {
        return {0.0 none 0.0}
    }
    set distances [lsort -real -index 0 $distances]
    set typical [lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}] 0]
    return [concat [lindex $distances end] $typical]
}
set reach [dict create]
foreach {function cell count} $recipe {
    if {$function in {tielo tiehi}} continue
    if {![dict exists $type_clusters $function]} {
        lappend faults "no $function spare left"
        continue
    }
    set holders [lsort -unique [dict get $type_clusters $function]]
    if {![dict exists $reach $holders]} {
        set centers [lmap cluster $holders {dict get $middles $cluster}]
        set inner {}
        set outer {}
        foreach cell_point $logic {
            lassign $cell_point x y name inside
            set nearest ""
            foreach center $centers {
                set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            lappend [expr {$inside ? "inner" : "outer"}] [list [expr {double($nearest) / $dbu}] $name]
        }
        dict set reach $holders [list [reach_figures $inner] [reach_figures $outer] [llength $outer]]
    }
    lassign [dict get $reach $holders] inner outer outside
    lassign $inner largest farthest typical
    puts [format "  %-6s %-22s in %2d clusters, every logic cell%s within %.1f um (%s), 99%% within %.1f um" \
        $function $cell [llength $holders] [expr {[llength $region] ? " of the spine" : ""}] $largest $farthest $typical]
    if {$outside} {
        lassign $outer largest farthest typical
        puts [format "         %d cells outside the spine within %.1f um (%s), 99%% within %.1f um" \
            $outside $largest $farthest $typical]
    }
}

# Fill
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach kind {decap filler} {
    puts [format "Fill %-6s %6d cells, %8.2f um2 (%.2f%% of the core)" $kind [dict get $fill_count $kind] \
        [dict get $fill_area $kind] [expr {100.0 * [dict get $fill_area $kind] / $core_area}]]
}
if {$level eq "igs_top"} {
    puts "Revision tie cells (*u_revision*): [llength $revision_ties] [lsort $revision_ties]"
}

report spares [expr {[llength $planned] > 0 && ![llength $faults]}] \
    [format "%s: %d clusters, %d spares, %.2f%% of the logic area, %d faults %s" $level [llength $planned] \
        $spare_total [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}] [llength $faults] \
        [lrange $faults 0 4]]
exit [expr {$failures ? 1 : 0}]
