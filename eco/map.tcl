# Changed cones mapped onto the spare masters alone
yosys -import

read_liberty -lib $::env(ECO_SPARES)
read_verilog $::env(ECO_CONE)
hierarchy -top cone
yosys proc
opt
techmap
opt -fast

# Area mapping, since the patch is judged by its cell count and not its delay
abc -liberty $::env(ECO_SPARES) -script "+strash;dch,-f;map,-a;topo"
opt_clean -purge

write_json $::env(ECO_JSON)
