# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, a mix of lower layers. The
# tree's trunks are routed on M5 and above, so they are estimated as M5.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Every SRAM is clocked through a clock gate of its own, placed here beside
# the SRAM's clock pin. The tree builder would put the gates on a separate
# tree and clock the SRAMs far from the flip-flops, so each gate's clock pin
# is taken off the net here and hung on the register tree once it is built
# (POST_CTS_TCL).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::igs_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 751 "SRAM [$inst getName] has no clock net"
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 750 "SRAM [$inst getName] is not clocked by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL"} {
        utl::error FLW 749 "Clock gate [$gate getName] of SRAM [$inst getName] has no clock net"
    }

    # Clock buffer at the SRAM pin
    # The gate is an ICGx1, which takes about 180 ps at SS to drive the
    # SRAM's 25 fF clock pin. A BUFx4 beside the pin drives it instead, as
    # the last buffer of the tree did before the gates.
    set index [llength $::igs_sram_clocks]
    set gated_net [$pin getNet]
    set buffer_net [odb::dbNet_create $block "sram_clock_gated_$index"]
    $buffer_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_driver_$index"]
    $pin disconnect
    $pin connect $buffer_net
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $buffer_net

    # Both just outside the SRAM halo, level with the pin
    lassign [$pin getAvgXY] placed pin_x pin_y
    set box [$inst getBBox]
    set gap [expr {round(2.0 * $dbu)}]
    set buffer_width [$buffer_master getWidth]
    set gate_width [[$gate getMaster] getWidth]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $gap - $buffer_width}]
        set gate_x [expr {$buffer_x - $gate_width}]
    } else {
        set buffer_x [expr {[$box xMax] + $gap}]
        set gate_x [expr {$buffer_x + $buffer_width}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED

    lappend ::igs_sram_clocks [list [$inst getName] [[$gate_clock getNet] getName] [$gate getName]]
    $gate_clock disconnect
}
global_connect
detailed_placement
utl::info FLW 752 "Clock tree: [llength $::igs_sram_clocks] SRAM clock gates placed at their SRAMs and held back"
