# Before the clock tree

# Clock wires are estimated on M5, where the trunk and the tree's upper
# levels run.
set_wire_rc -clock -layer M5

# Partition clock pins
# The tree builder would put the partitions on a macro tree of their own,
# balanced by its estimate of their insertion. Their pins are taken off the
# net here, and the trunk script (POST_CTS_TCL) feeds each one from the spine
# at its own budget, after the tree of the top's registers is built.
set ::igs_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        utl::error FLW 781 "partition [$inst getName] has no clock pin on clk"
    }
    lappend ::igs_partition_clocks [$inst getName]
    $pin disconnect
}
utl::info FLW 782 "Clock tree: [llength $::igs_partition_clocks] partition clock pins held back"
