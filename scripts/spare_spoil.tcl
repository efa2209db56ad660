# Copy of a level's database with one spare spoiled (SPOIL_ODB, SPOIL_KIND,
# SPOIL_OUT): an input untied, a spare removed, a spare input on the clock or
# on a scan chain

read_db $::env(SPOIL_ODB)
set block [ord::get_db_block]
set spare [$block findInst spare_0_nand2_0]
if {$spare eq "NULL"} {
    puts "FAIL spare_spoil: no spare_0_nand2_0 in $::env(SPOIL_ODB)"
    exit 1
}
# The database refuses to change a dont_touch instance
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
switch $::env(SPOIL_KIND) {
    untie {
        [$spare findITerm A] disconnect
    }
    remove {
        odb::dbInst_destroy $spare
    }
    clock {
        set clock [$block findNet clk]
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect $clock
    }
    chain {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} break
        }
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect [[$inst findITerm QN] getNet]
    }
    default {
        puts "FAIL spare_spoil: unknown SPOIL_KIND $::env(SPOIL_KIND)"
        exit 1
    }
}
write_db $::env(SPOIL_OUT)
