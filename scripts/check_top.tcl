# Floorplan check of the top (CHECK_ODB): partitions, channels, outline, pin
# sides and routing layers

source scripts/check_common.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "igs_top"} {
    puts "FAIL design: $::env(CHECK_ODB) does not hold igs_top"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
report outline [expr {abs($ratio - 2.0) < 1e-3}] [format "die %.3f x %.3f um (%.1f um2), width over height %.4f, 2:1 needed" \
    [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] $ratio]

# Partitions
# Slices stand in two rows about the spine, the upper row mirrored about x
# so that every slice faces the spine.
set partitions {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {igs_slice igs_est}} continue
    lappend partitions $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[$inst getName] [$inst getPlacementStatus]"
    }
    if {$master eq "igs_slice"} {
        set upper [expr {[$box yMin] > $middle}]
        set wanted [expr {$upper ? "MX" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
}
set counts [lmap master {igs_slice igs_est} {llength [lsearch -all [lmap inst $partitions {[$inst getMaster] getName}] $master]}]
report partitions [expr {$counts eq {4 1} && ![llength $wrong]}] \
    "[lindex $counts 0] slices and [lindex $counts 1] estimator, [llength $wrong] misplaced $wrong"

# Plain channels
# A channel is the gap between two partitions side by side whose heights
# overlap, with no partition between them.
set channels {}
foreach left $partitions {
    set left_box [$left getBBox]
    set nearest ""
    foreach right $partitions {
        set right_box [$right getBBox]
        if {$right eq $left || [$right_box xMin] < [$left_box xMax]} continue
        if {[$right_box yMin] >= [$left_box yMax] || [$right_box yMax] <= [$left_box yMin]} continue
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap [$right getName]]
        }
    }
    if {$nearest ne ""} {
        lappend channels [list [um [lindex $nearest 0]] "[$left getName] to [lindex $nearest 1]"]
    }
}
set widest 0.0
foreach channel $channels {
    set widest [expr {max($widest, [lindex $channel 0])}]
}
report channels [expr {[llength $channels] == 4 && $widest <= 12.0}] \
    [format "%d channels, widest %.3f um, limit 12 um (%s)" [llength $channels] $widest \
    [join [lmap channel $channels {format "%s %.3f" [lindex $channel 1] [lindex $channel 0]}] ", "]]

# Pin sides
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    switch -regexp -- $name {
        {^(ds_|mac_|clk$|rst_n$)} { set wanted west }
        {^rpt_} { set wanted east }
        {^(apb_|pclk$|presetn$)} { set wanted north }
        {^scan_} { set wanted south }
        default { set wanted none }
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} {
        lappend misplaced "$name on $side"
    }
}
report pin_sides [expr {$signal_pins > 0 && ![llength $misplaced]}] \
    "$signal_pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Routing layers
# Signals route up to M7, and M8 and M9 carry only the supplies.
set tech [ord::get_db_tech]
set high_layers {}
foreach name {M8 M9} {
    lappend high_layers [$tech findLayer $name]
}
set high_signals {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && $layer in $high_layers} {
            dict set layers [$layer getName] 1
        }
    }
    if {[dict size $layers]} {
        lappend high_signals "[$net getName] on [join [dict keys $layers] /]"
    }
}
report routing_layers [expr {$routed > 0 && ![llength $high_signals]}] \
    "$routed routed signal nets, [llength $high_signals] with wires on M8 or M9 [lrange $high_signals 0 3]"

puts "check_top igs_top: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
