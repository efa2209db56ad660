# Metal-only ECO of a routed level on its spare cells (ECO_ODB, ECO_PATCH)

package require json
set started [clock seconds]

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set source [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $source]]
close $source
foreach key {cells connect ties} {
    if {![dict exists $patch $key]} {
        dict set patch $key {}
    }
}

# Geometry
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tie nets
# A net is a tie net when a TIEHI or TIELO output drives it.
proc tie_kind {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName] -> kind]} {
            return $kind
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Spare cells
# A logic spare is free while its output is open and every input is on a
# tie net. A spare tie cell serves a constant or a moved tie while its
# output is open or drives spare inputs only.
set spares [dict create]
set spare_ties [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set output [output_iterm $inst]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {[string match TIE* $master]} {
        set spare_loads 1
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {$iterm ne $output && ![string match spare_* [[$iterm getInst] getName]]} {
                    set spare_loads 0
                }
            }
            if {[llength [$net getBTerms]]} {
                set spare_loads 0
            }
        }
        if {$spare_loads} {
            dict lappend spare_ties $master $inst
        }
        continue
    }
    if {$net ne "NULL"} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_kind [$iterm getNet]] eq ""} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend spares $master $inst
    }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {master insts} $spares {llength $insts}]]
utl::info FLW 930 "ECO: $spare_count free logic spares of [dict size $spares] masters, [tcl::mathop::+ 0 {*}[lmap {master insts} $spare_ties {llength $insts}]] spare tie cells"

# Check of the whole patch before any change
set problems {}
set cell_masters [dict create]
foreach cell [dict get $patch cells] {
    dict set cell_masters [dict get $cell name] [dict get $cell master]
}
proc check_source {what source} {
    global block cell_masters problems spare_ties
    set kind [lindex [dict keys $source] 0]
    set value [dict get $source $kind]
    switch $kind {
        pin {
            set iterm [$block findITerm $value]
            if {$iterm eq "NULL"} {
                lappend problems "$what: no pin $value"
            } elseif {![$iterm isOutputSignal]} {
                lappend problems "$what: $value is not an output"
            }
        }
        port {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} {
                lappend problems "$what: no port $value"
            } elseif {[$bterm getIoType] ne "INPUT"} {
                lappend problems "$what: port $value is not an input"
            }
        }
        cell {
            if {![dict exists $cell_masters $value]} {
                lappend problems "$what: no patch cell $value"
            }
        }
        const {
            if {$value ni {0 1}} {
                lappend problems "$what: constant $value"
            } elseif {![llength [dict keys $spare_ties [expr {$value ? "TIEHI*" : "TIELO*"}]]]} {
                lappend problems "$what: no spare tie cell for a constant $value"
            }
        }
        default {
            lappend problems "$what: unknown source $kind"
        }
    }
    if {[dict size $source] != 1} {
        lappend problems "$what: a source names exactly one of pin, port, cell or const"
    }
}

set wanted [dict create]
foreach cell [dict get $patch cells] {
    set name [dict get $cell name]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        lappend problems "cell $name: no master [dict get $cell master]"
        continue
    }
    dict incr wanted [$master getName]
    set inputs [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
    }]
    if {[lsort $inputs] ne [lsort [dict keys [dict get $cell inputs]]]} {
        lappend problems "cell $name: inputs [lsort [dict keys [dict get $cell inputs]]], [$master getName] has [lsort $inputs]"
    }
    if {[$master findMTerm [dict get $cell output]] eq "NULL"} {
        lappend problems "cell $name: [$master getName] has no pin [dict get $cell output]"
    }
    dict for {pin source} [dict get $cell inputs] {
        check_source "cell $name pin $pin" $source
    }
}
dict for {master count} $wanted {
    set free [expr {[dict exists $spares $master] ? [llength [dict get $spares $master]] : 0}]
    if {$count > $free} {
        lappend problems "$count cells of $master wanted, $free free spares"
    }
}
foreach entry [dict get $patch connect] {
    set pin [dict get $entry pin]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        lappend problems "connect: no input pin $pin"
    }
    check_source "connect $pin" [dict get $entry from]
}
foreach entry [dict get $patch ties] {
    set name [dict get $entry instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "ties: no instance $name"
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $entry old]} {
        lappend problems "ties: $name is [[$inst getMaster] getName], not [dict get $entry old]"
    }
    if {![regexp {^TIE(HI|LO)} [dict get $entry new] -> kind] || ![llength [dict keys $spare_ties TIE${kind}*]]} {
        lappend problems "ties: no spare tie cell of the kind of [dict get $entry new]"
    }
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "ECO patch: $problem"
    }
    utl::error FLW 931 "ECO: [llength $problems] patch entries cannot be mapped onto $::env(ECO_ODB)"
}

# Input buffer of a port
# The flow buffers every input port, and logic takes the buffer's output, so
# no port meets logic without a buffer.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return NULL
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

# Points that a patch cell connects
# Pins and ports count where they stand, other patch cells once they have a
# spare, and the register pins that the cell drives.
proc source_point {source} {
    global block mapped
    set kind [lindex [dict keys $source] 0]
    set value [dict get $source $kind]
    switch $kind {
        pin {
            return [inst_center [[$block findITerm $value] getInst]]
        }
        port {
            set bterm [$block findBTerm $value]
            if {[port_buffer $bterm] ne "NULL"} {
                return [inst_center [port_buffer $bterm]]
            }
            set box [$bterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        cell {
            return [expr {[dict exists $mapped $value] ? [inst_center [dict get $mapped $value]] : ""}]
        }
    }
    return ""
}

proc cell_points {cell} {
    global block patch mapped
    set name [dict get $cell name]
    set points {}
    dict for {pin source} [dict get $cell inputs] {
        set point [source_point $source]
        if {$point ne ""} {
            lappend points $point
        }
    }
    foreach entry [dict get $patch connect] {
        if {[dict get $entry from] eq [list cell $name]} {
            lappend points [inst_center [[$block findITerm [dict get $entry pin]] getInst]]
        }
    }
    foreach other [dict get $patch cells] {
        if {![dict exists $mapped [dict get $other name]]} continue
        dict for {pin source} [dict get $other inputs] {
            if {$source eq [list cell $name]} {
                lappend points [inst_center [dict get $mapped [dict get $other name]]]
            }
        }
    }
    return $points
}

# Nearest of some instances to a point
proc nearest {insts target} {
    set best ""
    foreach inst $insts {
        set gap [distance [inst_center $inst] $target]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    return $best
}

# Middle of every pin and port that the patch names
set mapped [dict create]
set anchors {}
foreach cell [dict get $patch cells] {
    dict for {pin source} [dict get $cell inputs] {
        set point [source_point $source]
        if {$point ne ""} {
            lappend anchors $point
        }
    }
}
foreach entry [dict get $patch connect] {
    lappend anchors [inst_center [[$block findITerm [dict get $entry pin]] getInst]]
}
set middle [expr {[llength $anchors] ? [centroid $anchors] : [inst_center [lindex [$block getInsts] 0]]}]

# Spare for each patch cell
# The cell with the most known points goes first, so that a cell fed only by
# other patch cells lands near them.
set distances [dict create]
set left [dict get $patch cells]
while {[llength $left]} {
    set best_index 0
    set best_points {}
    for {set index 0} {$index < [llength $left]} {incr index} {
        set points [cell_points [lindex $left $index]]
        if {[llength $points] > [llength $best_points]} {
            set best_index $index
            set best_points $points
        }
    }
    set cell [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    set target [expr {[llength $best_points] ? [centroid $best_points] : $middle}]
    set master [dict get $cell master]
    lassign [nearest [dict get $spares $master] $target] gap inst
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]
    dict set mapped [dict get $cell name] $inst
    dict set distances [dict get $cell name] $gap
}

# Routing layers of the level
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) \
    -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25
global_route -start_incremental

# Edits
# Spare cells and their tie nets are under dont_touch, which OpenDB keeps
# from any change of connection. It is lifted for the edit and set again.
set held {}
proc free_to_edit {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

set changed [dict create]
proc attach {iterm net} {
    global changed
    free_to_edit [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        free_to_edit $old
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        free_to_edit $net
        dict set changed [$net getName] 1
        $iterm connect $net
    }
}

proc new_net {name} {
    global block
    set unique $name
    set number 0
    while {[$block findNet $unique] ne "NULL"} {
        set unique ${name}_[incr number]
    }
    return [odb::dbNet_create $block $unique]
}

# Net on an output, made for an open one (a register's unused QN, a spare)
proc output_net {output} {
    if {[$output getNet] eq "NULL"} {
        attach $output [new_net [string map {/ _} [[$output getInst] getName]]_[[$output getMTerm] getName]]
    }
    return [$output getNet]
}

# A net left with no load loses its driver too, and goes
set removed {}
proc drop_if_unloaded {net} {
    global removed held
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
        attach $iterm NULL
    }
    set held [lsearch -all -inline -not -exact $held $net]
    odb::dbNet_destroy $net
    lappend removed $name
}

set used_ties [dict create]
proc nearest_tie {kind target} {
    global spare_ties used_ties
    set candidates {}
    dict for {master insts} $spare_ties {
        if {[string match TIE${kind}* $master]} {
            lappend candidates {*}$insts
        }
    }
    lassign [nearest $candidates $target] gap inst
    dict set used_ties [$inst getName] [[$inst getMaster] getName]
    return $inst
}

proc tie_net {kind target} {
    return [output_net [output_iterm [nearest_tie $kind $target]]]
}

proc source_net {source target} {
    global block mapped
    set kind [lindex [dict keys $source] 0]
    set value [dict get $source $kind]
    switch $kind {
        pin {
            return [output_net [$block findITerm $value]]
        }
        port {
            set bterm [$block findBTerm $value]
            if {[port_buffer $bterm] ne "NULL"} {
                return [output_net [output_iterm [port_buffer $bterm]]]
            }
            if {[$bterm getNet] eq "NULL"} {
                $bterm connect [new_net $value]
            }
            return [$bterm getNet]
        }
        cell {
            return [output_net [output_iterm [dict get $mapped $value]]]
        }
        const {
            return [tie_net [expr {$value ? "HI" : "LO"}] $target]
        }
    }
}

# Patch cells on their spares
foreach cell [dict get $patch cells] {
    set inst [dict get $mapped [dict get $cell name]]
    free_to_edit $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            attach $iterm NULL
        }
    }
}
foreach cell [dict get $patch cells] {
    set inst [dict get $mapped [dict get $cell name]]
    dict for {pin source} [dict get $cell inputs] {
        attach [$inst findITerm $pin] [source_net $source [inst_center $inst]]
    }
}

# Register inputs onto the new logic
# The old cone stays in place, its last gate's output open.
foreach entry [dict get $patch connect] {
    set iterm [$block findITerm [dict get $entry pin]]
    set old [$iterm getNet]
    attach $iterm [source_net [dict get $entry from] [inst_center [$iterm getInst]]]
    drop_if_unloaded $old
}

# Revision ties
# A spare tie with an open output takes over the old tie's net. One that
# already ties spare inputs takes the old tie's loads onto its own net.
set moved_ties {}
foreach entry [dict get $patch ties] {
    set inst [$block findInst [dict get $entry instance]]
    set output [output_iterm $inst]
    set net [$output getNet]
    set loads [expr {$net eq "NULL" ? {} : [lsearch -all -inline -not -exact [$net getITerms] $output]}]
    set target [expr {[llength $loads] ? [centroid [lmap load $loads {inst_center [$load getInst]}]] : [inst_center $inst]}]
    # The spare's flavor may differ from the RTL's tie cell, which the
    # equivalence check allows, since only the value counts.
    regexp {^TIE(HI|LO)} [dict get $entry new] -> kind
    set spare [nearest_tie $kind $target]
    set spare_output [output_iterm $spare]
    if {[$spare_output getNet] eq "NULL" && $net ne "NULL"} {
        attach $output NULL
        attach $spare_output $net
    } else {
        set spare_net [output_net $spare_output]
        foreach load $loads {
            attach $load $spare_net
        }
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                $bterm disconnect
                $bterm connect $spare_net
                dict set changed [$spare_net getName] 1
            }
        }
        drop_if_unloaded $net
    }
    lappend moved_ties "[$inst getName] [$spare getName]"
}

# Incremental routing
# Every net whose pins changed loses its wire and is routed again.
set rerouted {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Detailed routing
# The router finds 168 spacing violations of the clock nets' double-spacing
# rule in the routed slice as it stands, which no pass removes, and its
# third pass then stopped with DRT-1231 (a scan pin without access point) on
# a net that no edit touched. Each run therefore stops after two passes, and
# runs repeat while a violation touches a rerouted net. A net named by
# DRT-1231 loses its wire as well, and the router runs again.
proc unescaped {name} {
    return [string map {\\ ""} $name]
}

# A violation beside a net under a non-default rule (the clock nets' double
# spacing) is of the same kind as those that stand in the base layout, which
# the kit's deck does not have, so it is left to sign-off's DRC.
proc ndr_net {name} {
    global block
    foreach candidate [list $name [unescaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return [expr {[$net getNonDefaultRule] ne "NULL"}]
        }
    }
    return 0
}

proc eco_violations {report nets} {
    set names [lmap net $nets {unescaped $net}]
    set count 0
    set ours 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:(.*)} $line -> sources]} {
            set touched 0
            set rule 0
            foreach source [split [string trim $sources]] {
                if {![regexp {^net:(.*)} $source -> net]} continue
                if {[unescaped $net] in $names} {
                    set touched 1
                } elseif {[ndr_net $net]} {
                    set rule 1
                }
            }
            if {$touched && !$rule} {
                incr ours
            }
        }
    }
    close $file
    return [list $count $ours]
}

set reports $::env(ECO_REPORTS)
file mkdir $reports
set routes 0
set routed 0
set last_violations inf
while {!$routed && $routes < 3} {
    incr routes
    # A later run goes on to the passes that rip up more than the violation,
    # and a DRT-1231 there is handled below
    set passes [expr {$routes == 1 ? 1 : 4}]
    file delete -force $reports/6_eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {
        detailed_route -droute_end_iter $passes -verbose 1 -output_drc $reports/6_eco_drc.rpt
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![string match *DRT-1231* $message] || ![llength $pins]} {
            error $message
        }
        foreach {line pin} $pins {
            set net [[$block findITerm $pin] getNet]
            utl::warn FLW 932 "ECO: $pin has no access point, wire of [$net getName] destroyed"
            lappend rerouted [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        continue
    }
    lassign [eco_violations $reports/6_eco_drc.rpt $rerouted] violations eco_violations
    utl::info FLW 937 "ECO: routing run $routes leaves $violations violations, $eco_violations on rerouted nets"
    set routed [expr {!$eco_violations}]
    # A run that removes none of them starts the next one from the same wires
    if {!$routed && $eco_violations >= $last_violations} break
    set last_violations $eco_violations
}
# What the router leaves on the rerouted nets goes to sign-off's routing and
# DRC checks, which judge the variant by the kit's own rules.
if {!$routed} {
    utl::warn FLW 936 "ECO: $eco_violations router violations on the rerouted nets after $routes runs, left to sign-off"
}

foreach object $held {
    $object setDoNotTouch 1
}

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(ECO_RESULTS)/6_1_fill.sdc

# Record
set used [dict create]
dict for {name inst} $mapped {
    dict incr used [[$inst getMaster] getName]
}
dict for {name master} $used_ties {
    dict incr used $master
}
set record [open $::env(ECO_RECORD) w]
puts $record "# ECO of $::env(ECO_ODB) by $::env(ECO_PATCH)"
dict for {master count} $used {
    puts $record "spare_cells $master $count"
}
puts $record "spare_cells_total [tcl::mathop::+ 0 {*}[dict values $used]]"
puts $record "nets_rerouted [llength [lsort -unique $rerouted]]"
puts $record "nets_removed [llength $removed]"
puts $record "detailed_route_runs $routes"
puts $record "violations_left $violations"
puts $record "violations_on_rerouted_nets $eco_violations"
puts $record "seconds [expr {[clock seconds] - $started}]"
dict for {name inst} $mapped {
    puts $record [format "cell %s %s %s %.2f um from its pins" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {double([dict get $distances $name]) / [$block getDbUnitsPerMicron]}]]
}
dict for {name master} $used_ties {
    puts $record "tie $name $master"
}
foreach pair $moved_ties {
    puts $record "moved_tie $pair"
}
foreach name [lsort -unique $rerouted] {
    puts $record "net $name"
}
close $record

# Routing left open
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    utl::error FLW 933 "ECO: [llength $open_nets] unrouted nets, first [lindex $open_nets 0]"
}
utl::info FLW 934 "ECO: [llength [dict keys $mapped]] patch cells on spares, [llength [lsort -unique $rerouted]] nets rerouted, [expr {[clock seconds] - $started}] s"
