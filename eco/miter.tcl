# Miter of two netlists' logic as an AIG, one output for each compare point
yosys -import

read_verilog $::env(ECO_GOLD) $::env(ECO_GATE) $::env(ECO_MITER)
hierarchy -top miter
yosys proc
flatten
techmap
aigmap
opt_clean
write_aiger -map $::env(ECO_MAP) $::env(ECO_AIG)
