# Helpers of the project's checks

set failures 0

proc report {name passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
    }
}

# Die edge that holds a port's first pin
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# Arrival of clk's rising edge at a pin, in ps, with one corner loaded
proc sink_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        return ""
    }
    return [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
}

# Settings exported by a level's configuration, continued lines joined
proc level_settings {level} {
    set config [open flow/$level/config.mk]
    set text [regsub -all {\\\n\s*} [read $config] " "]
    close $config
    set settings [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    return $settings
}

# A level's database, which must hold that level
proc read_level {odb level} {
    read_db $odb
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        report design 0 "$odb does not hold $level"
        exit 1
    }
    return $block
}
