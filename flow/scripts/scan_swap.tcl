# Scan flip-flops
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both
# have only QN, with the same polarity. Scan inputs stay open until the chains
# are stitched after global placement. Clock gates keep their own cells.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue

    # A reset synchronizer keeps its plain flip-flops
    if {[string match *reset_sync* $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 701 "Scan: $swapped flip-flops swapped to SDFH, $kept kept in reset synchronizers"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match *reset_sync* [$inst getName]]} {
        utl::error FLW 702 "Scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
