# One level's synthesized netlist, flattened, with every cell a black box
yosys -import

foreach library $::env(ECO_LIBRARIES) {
    read_liberty -lib $library
}
read_verilog -defer $::env(ECO_NETLIST)
hierarchy -top $::env(ECO_TOP)

# The flow keeps each module apart
setattr -mod -unset keep_hierarchy
flatten

write_json $::env(ECO_JSON)
