# Hand-off views of the routed top at one corner (HANDOFF_CORNER slow,
# typical or fast): Liberty, and with the slow corner the LEF abstract, the
# netlist, the parasitics, the constraints and the pin order

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set views $::env(HANDOFF_VIEWS)
set kit $::env(FLOW_HOME)/platforms/asap7

# Libraries of this corner alone, the partitions' views among them
set process [dict get {slow SS typical TT fast FF} $corner]
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${process}_nldm_*]] {
    read_liberty $lib
}
foreach partition {igs_slice igs_est} {
    read_liberty $views/${partition}_$corner.lib
}
read_lef $views/igs_slice.lef
read_lef $views/igs_est.lef
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints, without the ports' driving cells, which the model
# would count into every arc
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source constraints/igs_top.sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name igs_top_$corner -cell_name igs_top $folder/igs_top_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $folder/igs_top.lef
    write_verilog $folder/igs_top.v
    file copy -force $::env(HANDOFF_SPEF) $folder/igs_top.spef
    file copy -force constraints/igs_top.sdc $folder/igs_top.sdc

    # Pin order: edge, position along it and layer of every port
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[$box yMax] == [$die yMax]} {
                    set edge north
                    set along $x
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge south
                    set along $x
                } elseif {[$box xMin] == [$die xMin]} {
                    set edge west
                    set along $y
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                    set along $y
                } else {
                    set edge inside
                    set along $x
                }
                lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName]]
            }
        }
    }
    set order [open $folder/igs_top_pins.csv w]
    puts $order "edge,position_um,port,layer"
    foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
        lassign $row edge along name layer
        puts $order [format "%s,%.3f,%s,%s" $edge $along $name $layer]
    }
    close $order
}
utl::info FLW 795 "Hand-off views of igs_top at $corner in $folder"
