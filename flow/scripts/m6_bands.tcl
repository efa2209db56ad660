# M6 bands for the top
# Between every two neighbouring M6 straps, a band of whole M6 tracks is kept
# free of the partition's own routing by an M6 routing blockage, so the top
# can route over the partition there. The blockage covers only the band
# tracks' wire footprint, which still leaves the spacing to the next track.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set share $::env(IGS_M6_BAND_SHARE)

# M6 tracks
set grid [$block findTrackGrid $m6]
set track_origin [lindex [$grid getGridPatternY 0] 0]
set track_pitch [lindex [$grid getGridPatternY 0] 2]
set half_width [expr {[$m6 getWidth] / 2}]

# M6 strap centers
set centers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m6 || [$box isVia]} continue
            if {[$box getDX] < [$box getDY]} continue
            lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
set centers [lsort -integer -unique $centers]
if {[llength $centers] < 2} {
    utl::error FLW 721 "M6 bands: found [llength $centers] M6 straps"
}

# Bands
set band_tracks 0
foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set reach [expr {$share * ($high - $low) / 2.0}]
    set first [expr {int(ceil(($middle - $reach - $track_origin) / double($track_pitch)))}]
    set last [expr {int(floor(($middle + $reach - $track_origin) / double($track_pitch)))}]
    if {$last < $first} continue
    set bottom [expr {$track_origin + $first * $track_pitch - $half_width}]
    set top [expr {$track_origin + $last * $track_pitch + $half_width}]
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
    incr band_tracks [expr {$last - $first + 1}]
}

set all_tracks [expr {([$die yMax] - [$die yMin]) / $track_pitch}]
utl::info FLW 722 "M6 bands: [expr {[llength $centers] - 1}] bands, $band_tracks of $all_tracks\
 tracks ([format %.1f [expr {100.0 * $band_tracks / $all_tracks}]]%) left to the top"
