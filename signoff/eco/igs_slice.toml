# Metal-only ECO of igs_slice on the spare cells of a routed build
include = "signoff/igs_slice.toml"
name = "igs_slice-eco"

# The make target eco-tests sets build, results (the ECO variant's results
# folder) and synth (the changed netlist) for each case.
[frozen]
start = "$build/flow/igs_slice/results/asap7/igs_slice/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells in place and adds, removes or moves no cell, fill included"

