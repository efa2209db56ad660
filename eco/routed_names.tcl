# Instance, port and pin names of a routed database, as OpenDB spells them
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_NAMES) w]

foreach inst [$block getInsts] {
    puts $out "inst [$inst getName] [[$inst getMaster] getName]"
}

foreach bterm [$block getBTerms] {
    puts $out "port [$bterm getName]"
}

foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            puts $out "pin [$master getName] [$mterm getName] [$mterm getIoType]"
        }
    }
}

close $out
