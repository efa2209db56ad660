# Reopen M6 over the partitions for signal routes
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != 5} {
    utl::error FLW 771 "expected five M6 blockages over the partitions, removed $removed"
}

# M6 to M7 vias onto each partition
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {igs_slice igs_est}} continue
    set box [$inst getBBox]
    set vias 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M6"} continue
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] \
                        && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
    }
    if {!$vias} {
        utl::error FLW 772 "[$inst getName] has no M6 to M7 supply vias"
    }
    utl::info FLW 773 "[$inst getName]: $vias M6 to M7 supply vias"
}
