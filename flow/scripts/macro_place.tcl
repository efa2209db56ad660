# SRAM placement
# The two banks of each accumulator (or of the result store) form a pair with
# their pin edges facing a shared channel, so both banks' flip-flops sit in one
# strip of rows between them. Pairs stand against the edge opposite the
# partition's interface.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set site_width 0.054

# SRAM pins are 0.048 um apart on M4, 0.060 um above the macro's origin, and
# the M4 tracks lie at 0.012 um plus multiples of 0.048. An SRAM therefore
# stands at a multiple of 0.048 um in y, so that every pin is on a track.
# Off the tracks, the detailed router left open nets (DRT-0206) or hundreds
# of M4 shorts and spacing errors at the pin edge.
set m4_pitch 0.048
set sram_bottom [expr {$m4_pitch * ceil($core_bottom / $m4_pitch - 1e-6)}]
# With a 10 um channel, the R0 bank of the slice's lane 0 had its pin edge
# 0.09 um inside the edge of a detailed-routing tile (every 3.99 um), and
# the router found no path to six of its pins (DRT-0255). 11 um keeps every
# pin edge of both partitions clear of the tile edges.
set channel 11.0

# Pairs by owner
set pairs [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set owner [join [lrange [split [$inst getName] /] 0 end-2] /]
    dict lappend pairs $owner $inst
}

# One pair with its lower left corner at x, y
# The first bank is mirrored so that its pins (on the left edge in R0) face
# east into the channel, the second keeps R0 with its pins facing west.
proc igs_place_pair {banks x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] first second
    set width [expr {double([[$first getMaster] getWidth]) / $dbu}]
    set second_x [expr {$x + $width + $::igs_channel}]
    $first setOrient MY
    $first setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $second setOrient R0
    $second setLocation [expr {round($second_x * $dbu)}] [expr {round($y * $dbu)}]
    foreach bank [list $first $second] {
        $bank setPlacementStatus FIRM
        utl::info FLW 711 "SRAM [$bank getName] [$bank getOrient] at\
 [format {%.3f %.3f} [expr {double([lindex [$bank getLocation] 0]) / $dbu}] [expr {double([lindex [$bank getLocation] 1]) / $dbu}]]"
    }
}

proc igs_snap {value origin step} {
    return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}

set ::igs_channel [expr {$site_width * ceil($channel / $site_width)}]
set owners [lsort [dict keys $pairs]]

if {$::env(DESIGN_NAME) eq "igs_slice"} {
    # Slice: lane 0 at the west end, lane 1 at the east end, both against the
    # south edge, away from the interface on the north edge
    if {[llength $owners] != 2} {
        utl::error FLW 712 "Macro placement: expected two SRAM pairs, found [llength $owners]"
    }
    set sample [lindex [dict get $pairs [lindex $owners 0]] 0]
    set pair_width [expr {2.0 * [[$sample getMaster] getWidth] / $dbu + $::igs_channel}]
    igs_place_pair [dict get $pairs [lindex $owners 0]] $core_left $sram_bottom
    set east_x [igs_snap [expr {$core_right - $pair_width}] $core_left $site_width]
    igs_place_pair [dict get $pairs [lindex $owners 1]] $east_x $sram_bottom
} else {
    # Estimator: result banks in the north-east corner, power banks in the
    # south-east corner, away from the interface on the west edge
    foreach owner $owners {
        set banks [dict get $pairs $owner]
        set master [[lindex $banks 0] getMaster]
        set pair_width [expr {2.0 * [$master getWidth] / $dbu + $::igs_channel}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set x [igs_snap [expr {$core_right - $pair_width}] $core_left $site_width]
        if {[$master getName] eq "fakeram_256x128"} {
            set y [igs_snap [expr {$core_top - $height}] 0.0 $m4_pitch]
        } else {
            set y $sram_bottom
        }
        igs_place_pair $banks $x $y
    }
}
