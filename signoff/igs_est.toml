include = "signoff/igs_est.limits.toml"
design = "$design"

# Results of the build, which the ECO stage points at its own variant
# (signoff/eco)
[vars]
design = "designs/igs_est.json"
build = "build"
results = "$build/flow/igs_est/results/asap7/igs_est/base"
synth = "$results/1_2_yosys.v"

[files]
synth = "$synth"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/igs_est.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/igs_est.sdc"]

# Boundary budget of the partition pins, as the partition constraints derive it
[[timing.port]]
name = "rpt_ready"
input_ns = [-0.025, 0.6]

[[timing.port]]
name = "*"
input_ns = [0.035, 0.6]
output_ns = [-0.035, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the partition flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["win_bins[9]"]
reason = "B = 512 arrives with zero low bits and the readout takes B - 1 modulo 512, so the estimator never reads the tenth bit"

# Power at TT on the workload, release 1.1
[[goal]]
figure = "power_mw"
max = 18.0
