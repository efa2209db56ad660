# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, a mix of lower layers. The
# tree's trunks are routed on M5 and above, so they are estimated as M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a separate macro tree and clock
# them far from the flip-flops. Their clock pins are taken off the net here
# and hung on the register tree once it is built (POST_CTS_TCL).
set ::igs_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 751 "SRAM [$inst getName] has no clock net"
    }
    lappend ::igs_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 752 "Clock tree: [llength $::igs_sram_clocks] SRAM clock pins held back"
