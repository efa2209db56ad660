# Spare cell mix of a level from its synthesized netlist (MIX_ODB)

read_db $::env(MIX_ODB)
set block [ord::get_db_block]

# Logic spares in one cluster, besides its two tie cells
set cluster_size 12

# Logic functions that a fix of a few gates needs, the cells of the netlist
# that count for each, and the spare cell that serves it
# An AND or OR gate counts for its inverting twin, and an AO or OA gate for
# its inverting form, since a spare inverter completes either. ASAP7 has no
# mux, so AO22 (with an inverter on the select) stands in for one.
set functions {
    inv   {INV CKINVDC}                  INVx1_ASAP7_75t_L
    buf   {BUF HB*}                      BUFx2_ASAP7_75t_L
    nand2 {NAND* AND*}                   NAND2x1_ASAP7_75t_L
    nor2  {NOR* OR*}                     NOR2x1_ASAP7_75t_L
    ao22  {AO22 AOI22 AO222 AOI222}      AO22x1_ASAP7_75t_L
    aoi21 {AOI* AO* A2O1A1*}             AOI21x1_ASAP7_75t_L
    oai21 {OAI* OA* O2A1O1*}             OAI21x1_ASAP7_75t_L
    xor2  {XOR* XNOR*}                   XOR2x2_ASAP7_75t_L
}

# Cells by function
set counts [dict create]
set other [dict create]
foreach {function patterns cell} $functions {
    dict set counts $function 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {![regexp {^(.*?)x(p?\d+)\w*_ASAP7_75t_(L|R|SL)$} [$master getName] -> base]} {
        dict incr other [$master getName]
        continue
    }
    set found ""
    foreach {function patterns cell} $functions {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                set found $function
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} {
        dict incr other $base
    } else {
        dict incr counts $found
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    puts "FAIL spare_mix: no logic cells in $::env(MIX_ODB)"
    exit 1
}

# Cluster recipe
# Every function gets one spare, and the rest of the cluster goes by share,
# largest remainder first.
set spare [dict create]
set remainders {}
set extra [expr {$cluster_size - [dict size $counts]}]
dict for {function count} $counts {
    set exact [expr {double($extra) * $count / $total}]
    dict set spare $function [expr {1 + int($exact)}]
    lappend remainders [list $function [expr {$exact - int($exact)}]]
}
set left [expr {$cluster_size - [tcl::mathop::+ {*}[dict values $spare]]}]
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$left <= 0} break
    dict incr spare [lindex $entry 0]
    incr left -1
}

puts [format "%-6s %7s %6s  %-22s %s" function cells share cell spares]
foreach {function patterns cell} $functions {
    set count [dict get $counts $function]
    puts [format "%-6s %7d %5.1f%%  %-22s %d" $function $count [expr {100.0 * $count / $total}] \
        $cell [dict get $spare $function]]
}
puts "Left out: [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $other] {format "%s %d" $name $count}] {, }]"
set line {}
foreach {function patterns cell} $functions {
    lappend line $function $cell [dict get $spare $function]
}
puts "IGS_SPARE_CLUSTER = [join $line { }] tielo TIELOx1_ASAP7_75t_L 1 tiehi TIEHIx1_ASAP7_75t_L 1"
