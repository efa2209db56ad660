# Scan chain stitching by location
# The scan flip-flops are split at the median x into a west and an east half
# of equal size, one chain each, and each chain runs through its half in
# columns, from the middle of the partition outwards. Each link goes from QN
# to SI, so the shifted value is inverted at every flip-flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round(6.0 * $dbu)}]

# Scan flip-flops and their positions
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < 2} {
    utl::error FLW 731 "Scan: found [llength $flops] scan flip-flops"
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lreverse [lrange $flops 0 [expr {$half - 1}]]] [lrange $flops $half end]]

# Serpentine through columns, starting at the partition's middle
proc igs_chain_order {flops column_width} {
    set columns [dict create]
    set start [lindex $flops 0 1]
    foreach flop $flops {
        set column [expr {abs([lindex $flop 1] - $start) / $column_width}]
        dict lappend columns $column $flop
    }
    set order {}
    set downward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 2 [dict get $columns $column]]
        if {$downward} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap flop $members {lindex $flop 0}]
        set downward [expr {!$downward}]
    }
    return $order
}

# Net that feeds the logic behind an input port (after a port buffer)
proc igs_port_load_net {bterm} {
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Chains
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance (each link QN to SI, inverting)"
set lengths {}
foreach chain {0 1} flops_of_chain $halves {
    set order [igs_chain_order $flops_of_chain $column_width]

    # A chain never ends on a synchronizer's first stage
    set last [lindex $order end]
    if {[string match *stage1* [$last getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *stage1* [[lindex $order $index] getName]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Scan input to the first SI, QN to SI along the chain
    set previous [igs_port_load_net [$block findBTerm "scan_in\[$chain\]"]]
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }

    # The RTL ties scan_out low: the tie (or the port buffer behind it) now
    # takes the last QN instead
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 732 "Scan: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set buffer_input [$driver_inst findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
        set tie [[$tie_net getFirstOutput] getInst]
    } else {
        set tie $driver_inst
        set tie_net "NULL"
        $driver disconnect
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[$tie getLocation]
        $buffer setPlacementStatus PLACED
    }

    # Remove the tie cell once nothing else uses it
    if {[string match TIE* [[$tie getMaster] getName]]} {
        set other_loads 0
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                incr other_loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {!$other_loads} {
            odb::dbInst_destroy $tie
            if {$tie_net ne "NULL"} {
                odb::dbNet_destroy $tie_net
            }
        }
    }
    lappend lengths [llength $order]
}
close $chain_file

utl::info FLW 733 "Scan: chains of [join $lengths { and }] flip-flops, order in scan_chains.txt"
