# Spare cells for metal-only fixes, named spare_<cluster>_<function>_<n>
# A caller may set spare_region (x0 y0 x1 y1, in database units) to keep the
# clusters inside it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster recipe
set recipe $::env(IGS_SPARE_CLUSTER)
set cluster_area 0.0
set cluster_width 0
foreach {function cell count} $recipe {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 820 "Spare cells: the kit has no cell $cell"
    }
    set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cluster_width [expr {$count * [$master getWidth]}]
}
set functions [lmap {function cell count} $recipe {set function}]
if {"tielo" ni $functions || "tiehi" ni $functions} {
    utl::error FLW 821 "Spare cells: the recipe has no tielo or tiehi"
}

# Region
if {![info exists spare_region]} {
    set core [$block getCoreArea]
    set spare_region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $spare_region region_x0 region_y0 region_x1 region_y1

# Logic cells and the control logic among them
# Control patterns match whole instance names.
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $region_x0 || $x >= $region_x1 || $y < $region_y0 || $y >= $region_y1} continue
    set control 0
    foreach pattern $::env(IGS_SPARE_CONTROL) {
        if {[regexp "^(?:$pattern)\$" [$inst getName]]} {
            set control 1
            break
        }
    }
    lappend logic [list $x $y $control]
}

# Cluster count, about IGS_SPARE_SHARE percent of the logic area
set clusters [expr {max(1, round($::env(IGS_SPARE_SHARE) / 100.0 * $logic_area / $cluster_area))}]

# Tiles
# The tiles are sized so that about half the clusters fall one to a tile.
set region_width [expr {double($region_x1 - $region_x0)}]
set region_height [expr {double($region_y1 - $region_y0)}]
set side [expr {sqrt($region_width * $region_height / max(1.0, $clusters / 2.0))}]
set columns [expr {max(1, round($region_width / $side))}]
set tile_rows [expr {max(1, round($region_height / $side))}]
set tile_width [expr {$region_width / $columns}]
set tile_height [expr {$region_height / $tile_rows}]
set tiles [dict create]
foreach cell $logic {
    lassign $cell x y control
    set column [expr {min($columns - 1, int(($x - $region_x0) / $tile_width))}]
    set row [expr {min($tile_rows - 1, int(($y - $region_y0) / $tile_height))}]
    dict lappend tiles [list $column $row] $cell
}

# Middle of a list of cells
proc spare_middle {cells} {
    set count [expr {double([llength $cells])}]
    return [list [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / $count}]]
}

# One cluster at the middle of the logic of every tile that holds a tenth of
# an average tile's logic or more
set points {}
set least [expr {0.1 * [llength $logic] / max(1, [dict size $tiles])}]
foreach tile [lsort -dictionary [dict keys $tiles]] {
    set cells [dict get $tiles $tile]
    if {[llength $cells] >= $least} {
        lappend points [concat [spare_middle $cells] tile]
    }
}

# The rest at the control logic: its cells tile by tile and along x, cut into
# equal shares, with a cluster at the middle of each share
set control {}
foreach tile [lsort -dictionary [dict keys $tiles]] {
    lappend control {*}[lsort -real -index 0 [lsearch -all -inline -index 2 [dict get $tiles $tile] 1]]
}
set left [expr {min($clusters - [llength $points], [llength $control])}]
for {set part 0} {$part < $left} {incr part} {
    set first [expr {$part * [llength $control] / $left}]
    set last [expr {($part + 1) * [llength $control] / $left - 1}]
    lappend points [concat [spare_middle [lrange $control $first $last]] control]
}

# Free row spans in the region
# Rows already stop at the SRAM halos. Placement blockages (the top's
# partitions with their halos) cut them further.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $region_y0 || [$box yMax] > $region_y1} continue
    set pieces [list [list [expr {max([$box xMin], $region_x0)}] [expr {min([$box xMax], $region_x1)}]]]
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$bx0 > $x0} {
                lappend cut [list $x0 [expr {min($x1, $bx0)}]]
            }
            if {$bx1 < $x1} {
                lappend cut [list [expr {max($x0, $bx1)}] $x1]
            }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece x0 x1
        if {$x1 - $x0 >= $cluster_width} {
            lappend spans [list $x0 $x1 [$box yMin] [$box yMax] [$row getOrient]]
        }
    }
}
if {![llength $spans]} {
    utl::error FLW 822 "Spare cells: no row in the region is wide enough for a cluster"
}

# Clusters
# Each cluster goes side by side in the free span nearest its point, and the
# detailed placer legalizes it with the logic around it. The cluster's TIELO
# ties every spare input low, every spare output stays open, and the TIEHI
# stands by for a fix that needs a constant one.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set cluster_file [open $::env(RESULTS_DIR)/spare_clusters.txt w]
puts $cluster_file "# cluster x y (um) placed for"
set index 0
foreach point $points {
    lassign $point x y kind
    set best ""
    foreach span $spans {
        lassign $span x0 x1 y0 y1 orient
        set left_x [expr {min(max($x - $cluster_width / 2.0, $x0), $x1 - $cluster_width)}]
        set distance [expr {abs($left_x + $cluster_width / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left_x $y0 $orient]
        }
    }
    lassign $best distance left_x row_y orient
    set cell_x [expr {int($left_x / $site_width) * $site_width}]

    set low [odb::dbNet_create $block "spare_${index}_low"]
    foreach {function cell count} $recipe {
        set master [$db findMaster $cell]
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master "spare_${index}_${function}_$number"]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            incr cell_x [$master getWidth]
            if {$function eq "tielo"} {
                [$inst findITerm L] connect $low
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
    }
    puts $cluster_file [format "%d %.3f %.3f %s" $index [expr {double($left_x) / $dbu}] [expr {double($row_y) / $dbu}] $kind]
    incr index
}
close $cluster_file
global_connect

# Spares and their tie nets are left alone by every later repair
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

utl::info FLW 823 [format "Spare cells: %d clusters (%d on tiles, %d at control logic) of %.2f um2, %.1f um2 for %.1f um2 of logic (%.2f%%)" \
    $index [llength [lsearch -all -index 2 $points tile]] [llength [lsearch -all -index 2 $points control]] \
    $cluster_area [expr {$index * $cluster_area}] $logic_area [expr {100.0 * $index * $cluster_area / $logic_area}]]
