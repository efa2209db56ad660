# Before the floorplan: outline, and the revision tie cells held
source flow/igs_top/outline.tcl

# Revision tie cells
# Each bit of the REVISION register is a tie cell of its own in the RTL, so
# that a metal fix can turn it over. repair_tie_fanout, which the floorplan
# step runs next, replaces a tie cell of the platform's kind (LVT here) by
# new ones named after its loads, and later repairs may resize it. The
# revision's cells are RVT and escape that step while the platform's tie is
# LVT. dont_touch keeps them from it and from the later repairs either way.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_revision* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
utl::info FLW 824 "Revision: $revision_ties cells under dont_touch"
