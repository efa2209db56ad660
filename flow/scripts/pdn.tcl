# Partition power grid
# Straps alternate VDD and VSS and are symmetric about both center lines of
# the core, with a VDD strap on each center line. A copy mirrored about x (or
# y) then has every strap where the unmirrored copy has it, so all copies
# line up under the same top straps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set center_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set center_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

# Strap pitches per net
# M5 keeps the stock 5.4 um per net. M6 runs at 10.8 um per net, so a VDD or
# VSS strap comes every 5.4 um and each 5.4 um gap holds one band of free
# tracks for the top.
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8

# pdngen counts the offset from the core edge to the first strap's center.
# The first strap is the one nearest that edge, VDD or VSS, so that the
# pattern reaches both ends of the core alike.
proc igs_strap_start {center origin pitch} {
    set steps [expr {int(floor(($center - $origin) / ($pitch / 2)))}]
    set offset [expr {$center - $origin - $steps * $pitch / 2}]
    set first [expr {$steps % 2 ? "GROUND" : "POWER"}]
    return [list -offset [format %.3f $offset] -starts_with $first]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch \
    {*}[igs_strap_start $center_x $core_left $m5_pitch]
add_pdn_stripe -grid core -layer M6 -width $m6_width \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch \
    {*}[igs_strap_start $center_y $core_bottom $m6_pitch]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supply pins are M4 rails across the macro, picked up by M5 straps
# and tied to the M6 straps above.
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
        lappend srams [$master getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [lsort -unique $srams] -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
