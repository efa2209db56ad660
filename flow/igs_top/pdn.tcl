# Top power grid: rails and M5/M6 in the spine and channels, M7 down to the
# partitions' M6 straps, M8 and M9 over the die

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# The revision's tie cells are under dont_touch from before the floorplan,
# and OpenDB connects no pin of such a cell, so they are released for the
# supply connection. In top run 20 their supply pins stayed open.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the top's M6 off the partitions
# The abstracts leave the M6 bands open for signal routes, and a top strap
# trimmed into a band would take them. These blockages hold the core grid's
# M6 straps to the spine, channels and edge bands. They are removed again
# right after pdngen, so signal routes can still use the bands.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {igs_slice igs_est}} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at 5.4 um in the spine, the channels and the edge bands (over the
# partitions it comes from their own grids below). M8 and M9 at 5.4 um, so
# that the current from M7 reaches an M9 pin within about 2.7 um: at 10.8 um
# slice 1's current ran up to 5.8 um of M8 (top run 11).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock V6 cuts stand 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Stock V8 arrays break the GDS wire check between the wide straps.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M6 straps, which the M7 straps of a grid of each
# partition's own cross. A partition's current is counted at the middle of
# each supply strap, and with the die-wide M7 pattern that point lay up to
# 2.6 um of M6 from the nearest via (16.9 mV on slice 0, top run 11). Here a
# VDD and VSS pair straddles the center line, a second pair of the other
# order stands 1.5 um out, and the rest follow at 5.4 um.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {igs_slice igs_est}} continue
    set name [$inst getName]
    set center [expr {[[$inst getBBox] getDX] / 2000.0}]
    define_pdn_grid -name over_$name -voltage_domains CORE -macro -instances $name \
        -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid over_$name -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -nets {VDD VSS} \
        -offset [expr {$center - 0.512 - 5.4 * floor(($center - 1.0) / 5.4)}]
    add_pdn_stripe -grid over_$name -layer M7 -width 0.544 -spacing 2.528 -pitch 200 -nets {VSS VDD} \
        -offset [expr {$center - 1.536}]
    add_pdn_connect -grid over_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid over_$name -layers {M7 M8}
}
