# Top scan chains: 10 and 11 on clk, 12 on pclk
# Chains 0 to 9 belong to the partitions and pass the top straight from port
# to partition pin. Each link runs from QN to SI, so the shifted value is
# inverted at every flip-flop, as in the partitions.

set block [ord::get_db_block]
set db [ord::get_db]
set column_width [expr {round(6.0 * [$block getDbUnitsPerMicron])}]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - INV* - CKINV* { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Scan flip-flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        utl::error FLW 781 "Scan: [$inst getName] is clocked from '$source', neither clk nor pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y]
}
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set apb_flops [dict get $domains pclk]
if {[llength $core_flops] < 2 || [llength $apb_flops] < 1} {
    utl::error FLW 782 "Scan: [llength $core_flops] flip-flops on clk and [llength $apb_flops] on pclk"
}

# The clk flip-flops split at the median x, west half on chain 10
set half [expr {([llength $core_flops] + 1) / 2}]
set chains [dict create \
    10 [lrange $core_flops 0 [expr {$half - 1}]] \
    11 [lrange $core_flops $half end] \
    12 [lsort -integer -index 1 $apb_flops]]

# Serpentine through columns, west to east
proc chain_order {flops column_width} {
    set columns [dict create]
    set start [lindex $flops 0 1]
    foreach flop $flops {
        dict lappend columns [expr {([lindex $flop 1] - $start) / $column_width}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap flop $members {lindex $flop 0}]
        set upward [expr {!$upward}]
    }
    return $order
}

# Net behind an input port, past its port buffer
# The flow buffers only the ports that the netlist reads, and a scan input
# that the RTL leaves open gets its buffer here, at the port.
proc port_load_net {bterm chain} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set buffered 0
    while {[llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} break
        set net [[$inst findITerm Y] getNet]
        set buffered 1
    }
    if {$buffered} {
        return $net
    }
    set load_net [odb::dbNet_create $block "scan_in_chain_$chain"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $load_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    return $load_net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance (each link QN to SI, inverting)"
set lengths {}
dict for {chain flops} $chains {
    set order [chain_order $flops $column_width]

    # A chain never ends on a synchronizer's first stage
    if {[string match *stage1* [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *stage1* [[lindex $order $index] getName]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Scan input to the first SI, then QN to SI along the chain
    set previous [port_load_net [$block findBTerm "scan_in\[$chain\]"] $chain]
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

    # The RTL ties the top's scan outputs low. The port gets its own net and
    # a buffer from the last QN, and the tie goes once nothing else uses it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    set driver [$tie_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set buffer_input [$buffer findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        $port disconnect
        set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        $port connect $port_net
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
    }
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
    lappend lengths $chain:[llength $order]
}
close $chain_file

utl::info FLW 783 "Scan: top chains [join $lengths {, }] flip-flops, order in scan_chains.txt"
