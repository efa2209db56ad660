# Metal-only ECO of igs_est on the spare cells of a routed build
include = "signoff/igs_est.toml"
name = "igs_est-eco"

# The make target eco-tests sets build, results (the ECO variant's results
# folder) and synth (the changed netlist) for each case.
[frozen]
start = "$build/flow/igs_est/results/asap7/igs_est/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires spare cells in place and adds, removes or moves no cell, fill included"

