# CI gate on a globally placed database (CI_ODB, CI_SDC, CI_LIBS, CI_MODE)

set failures 0
proc fail {message} {
    global failures
    puts "CI-GPL FAIL $message"
    incr failures
}

foreach name {CI_ODB CI_SDC CI_LIBS CI_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CI-GPL FAIL $name is not set"
        exit 1
    }
}

# Design and constraints
foreach lib $::env(CI_LIBS) {
    read_liberty $lib
}
read_db $::env(CI_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "CI-GPL FAIL $::env(CI_ODB) holds no block"
    exit 1
}
set ::SIGNOFF_MODE $::env(CI_MODE)
set ::env(SIGNOFF_MODE) $::env(CI_MODE)

# Object queries that come back empty are collected here. The timer only
# warns on them, so an SDC with a misspelled name would still load.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_$command
    proc ::$command {args} [format {
        set found [::ci_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "%1$s $args"
        }
        return $found
    } $command]
}
if {[catch {tee -variable sdc_log [list source $::env(CI_SDC)]} message]} {
    fail "the SDC does not load: $message"
}
foreach query $unmatched {
    fail "constraint matches nothing: $query"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {(STA|ORD)-\d+.*(not found|no valid|ignored|unknown)} $line]} {
        fail "SDC warning: [string trim $line]"
    }
}

# Unconstrained endpoints
# Every endpoint must be timed in both modes, so any count here fails.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set listing 0
foreach line [split $setup_log "\n"] {
    if {[regexp {Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked register|combinational loop|generated clocks?)} $line -> verb count what]} {
        fail "$count $what"
        set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
        puts "  [string trim $line]"
    }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies
# Cells that placement added (port buffers) are joined to the supplies only
# later in the flow, so the stored connection rules are applied first.
global_connect
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {![llength $supplies]} {
    fail "the block has no supply net"
}
foreach net $supplies {
    if {![llength [$net getBTerms]]} {
        fail "supply [$net getName] has no block pin"
    }
    if {![llength [$net getSWires]]} {
        fail "supply [$net getName] has no grid"
    }
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins are unconnected"
}
foreach net $supplies {
    if {[catch {tee -quiet -variable grid_log [list check_power_grid -floorplanning -net [$net getName]]} message]} {
        puts $grid_log
        fail "supply [$net getName] fails check_power_grid: $message"
    }
}

puts "CI-GPL [expr {$failures ? "FAIL" : "PASS"}] [llength $macros] macros, [llength $supplies] supplies, mode $::env(CI_MODE)"
exit [expr {$failures ? 1 : 0}]
