# Read-back of one level's hand-off views (CHECK_STEP netlist, constraints, timing or model)

source scripts/check_common.tcl

set step $::env(CHECK_STEP)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
# OpenSTA alone, which times the model, has no message filter
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

proc read_libraries {corner extra} {
    global kit
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${corner}_nldm_{211120,220122,220123}.lib*]] {
        read_liberty $lib
    }
    foreach lib [list $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram_256x128.lib {*}$extra] {
        read_liberty $lib
    }
}

# The hand-off netlist on the kit's LEF and Liberty, with the LEF and
# Liberty views of the levels named
proc read_netlist {level corner} {
    global kit
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $kit/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] {
        read_lef $lef
    }
    foreach lef [list $kit/lef/fakeram_256x64.lef $kit/lef/fakeram_256x128.lef {*}$::env(CHECK_LEFS)] {
        read_lef $lef
    }
    read_libraries $corner $::env(CHECK_LIBS)
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
}

# Sign-off's parasitics name their hierarchy with their own divider
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# Functional constraints with the port budgets, driving cells, derates and
# uncertainty left out. The Liberty model holds none of these, so both sides
# are timed without them, and each named port gets a zero delay instead.
proc read_constraints {sdc} {
    foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate set_clock_uncertainty} {
        rename $command saved_$command
        proc $command {args} {}
    }
    set ::SIGNOFF_MODE func
    uplevel #0 [list source $sdc]
}

# Setup at each named input and clock-to-output at each named output, per
# data edge, in ps. The setup figure is the latest data arrival after the
# clock edge at the clk port, which is what a setup_rising arc holds.
proc measure {inputs outputs} {
    foreach {name clock} $inputs {
        saved_set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }
    foreach {name clock} $outputs {
        saved_set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }
    foreach {name clock} $inputs {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay max]
            set value none
            if {[llength $ends] && [[lindex $ends 0] is_check]} {
                set end [lindex $ends 0]
                set value [format %.2f [expr {([[$end target_clk] period] - [$end slack]) * 1e12}]]
            }
            puts "MEASURE $name $edge setup $value"
        }
    }
    foreach {name clock} $outputs {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay max]
            set value none
            if {[llength $ends]} {
                set value [format %.2f [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]]
            }
            puts "MEASURE $name $edge clock_to_output $value"
        }
    }
}

# Netlist with the LEF views and one corner's parasitics
if {$step eq "netlist"} {
    if {[catch {read_netlist $level $corner} message]} {
        report "link $level $corner" 0 "$::env(CHECK_NETLIST) does not link: $message"
        exit 1
    }
    set block [ord::get_db_block]

    # Every cell of the netlist has a LEF master (or the link stops) and a
    # Liberty view at this corner
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    set untimed {}
    foreach name [dict keys $masters] {
        if {![llength [get_lib_cells -quiet */$name]]} {
            lappend untimed $name
        }
    }
    report "link $level $corner" [expr {[dict size $masters] > 0 && ![llength $untimed]}] \
        "[llength [$block getInsts]] instances of [dict size $masters] cells linked, [llength $untimed] without Liberty $untimed"

    # The level's own LEF against the netlist's ports
    if {$corner eq "SS"} {
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            report "lef_pins $level" 0 "no LEF macro $level"
        } else {
            set lef_pins [dict create]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    dict set lef_pins [$mterm getName] [$mterm getIoType]
                }
            }
            set absent {}
            set turned {}
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {![dict exists $lef_pins $name]} {
                    lappend absent $name
                } elseif {[dict get $lef_pins $name] ne [$bterm getIoType]} {
                    lappend turned $name
                }
                dict unset lef_pins $name
            }
            set extra [dict keys $lef_pins]
            report "lef_pins $level" [expr {![llength $absent] && ![llength $turned] && ![llength $extra]}] \
                "[llength [$block getBTerms]] ports; missing from the LEF: [llength $absent] $absent; other direction: [llength $turned] $turned; not in the netlist: [llength $extra] $extra"
        }

        # M6 bands left free over a partition
        if {$master ne "NULL" && $level ne "igs_top"} {
            set m6 [[ord::get_db_tech] findLayer M6]
            set blocked 0.0
            set rows 0
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $m6} {
                    set blocked [expr {$blocked + double([$box getDX]) * [$box getDY]}]
                    incr rows
                }
            }
            set free [expr {100.0 * (1.0 - $blocked / (double([$master getWidth]) * [$master getHeight]))}]
            report "lef_m6_bands $level" [expr {$rows > 1 && $free > 0}] \
                [format "%d M6 obstructions with %.1f%% of the M6 area open between them" $rows $free]
        }

        # Partitions in the top: LEF pins against Liberty pins. The timing
        # model lists the supply pins as inputs, so they are compared too.
        foreach name $::env(CHECK_PARTITIONS) {
            set partition [[ord::get_db] findMaster $name]
            set lef_pins [lmap mterm [$partition getMTerms] { $mterm getName }]
            set names [lmap pin [get_lib_pins -quiet */$name/*] { get_property $pin name }]
            set lib_pins [lmap pin $names { if {[lsearch -glob $names "$pin\\\[*"] >= 0} continue; set pin }]
            set lef_only [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
            set lib_only [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
            report "partition_pins $level $name" [expr {[llength $lef_pins] && ![llength $lef_only] && ![llength $lib_only]}] \
                "[llength $lef_pins] LEF pins, [llength $lib_pins] Liberty pins; LEF only: [llength $lef_only] $lef_only; Liberty only: [llength $lib_only] $lib_only"
        }
    }

    # Parasitics on every net that connects a driver to a load
    # The netlist keeps the escaped names, which the SPEF matches with the
    # reader's own divider, so it is read as it stands.
    read_spef $::env(CHECK_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
    if {[llength $counts] != 4} {
        report "spef $level $corner" 0 "annotation report not understood: $annotation"
        exit 1
    }
    set partial [lindex $counts 3]
    set bare 0
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set slash [string last / $name]
        if {$slash < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        }
        if {$term eq "NULL"} {
            lappend missing "$name (not found)"
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend missing $name
        } else {
            incr bare
        }
    }
    report "spef $level $corner" [expr {![llength $missing] && !$partial}] \
        "[llength $missing] driven nets without parasitics, drivers [lrange $missing 0 9]; $partial partly annotated; $bare drivers of no load left out"
}

# Each mode's constraints on the netlist
if {$step eq "constraints"} {
    read_netlist $level $corner
    puts CHECK_HANDOFF_SDC_BEGIN
    flush stdout
    read_sdc $::env(CHECK_SDC)
    puts CHECK_HANDOFF_SDC_END
    flush stdout
    puts "CHECK_HANDOFF_CLOCKS [lmap clock [all_clocks] { get_name $clock }]"
}

# The level's own timing from its routed database and parasitics
if {$step eq "timing"} {
    read_libraries $corner $::env(CHECK_LIBS)
    read_db $::env(CHECK_ODB)
    read_parasitics $::env(CHECK_SPEF)
    read_constraints $::env(CHECK_SDC)
    read_parasitics $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
    measure $::env(CHECK_INPUTS) $::env(CHECK_OUTPUTS)
}

# The Liberty view in a netlist that holds the level alone, with the ports
# declared as in the level's netlist
if {$step eq "model"} {
    read_liberty $::env(CHECK_LIB)
    set source [open $::env(CHECK_NETLIST)]
    set text [read $source]
    close $source
    set inside 0
    set ports {}
    set declarations {}
    foreach line [split $text \n] {
        if {!$inside} {
            set inside [regexp "^module $level " $line]
        } elseif {[regexp {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> name]} {
            lappend ports $name
            lappend declarations "  [string trim $line]"
        } elseif {[llength $ports]} {
            break
        }
    }
    if {![llength $ports]} {
        report "model $level $corner" 0 "no ports of module $level in $::env(CHECK_NETLIST)"
        exit 1
    }
    set wrapper $::env(CHECK_WRAPPER)
    set target [open $wrapper w]
    puts $target "module handoff_model ([join $ports {, }]);"
    puts $target [join $declarations \n]
    puts $target "  $level u_model ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    link_design handoff_model
    read_constraints $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    measure $::env(CHECK_INPUTS) $::env(CHECK_OUTPUTS)
}
puts "CHECK_HANDOFF_END $step"
