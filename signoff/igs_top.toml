include = "signoff/igs_top.limits.toml"
design = "$design"

# The flow's results of the top; another run is judged with -D top=FOLDER,
# and the ECO stage points them at its own variant (signoff/eco)
[vars]
design = "design.json"
build = "build"
top = "$build/flow/igs_top"
results = "$top/results/asap7/igs_top/base"
synth = "$results/1_2_yosys.v"

[files]
synth = "$synth"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# SRAMs inside the partitions, for simulation of the RTL
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Hardened partitions, by the views written from their own databases
[[macro]]
name = "igs_slice"
lef = "$build/top-views/igs_slice.lef"
gds = "$build/flow/igs_slice/results/asap7/igs_slice/base/6_final.gds"
lib = { slow = "$build/top-views/igs_slice_slow.lib", typical = "$build/top-views/igs_slice_typical.lib", fast = "$build/top-views/igs_slice_fast.lib" }

[[macro]]
name = "igs_est"
lef = "$build/top-views/igs_est.lef"
gds = "$build/flow/igs_est/results/asap7/igs_est/base/6_final.gds"
lib = { slow = "$build/top-views/igs_est_slow.lib", typical = "$build/top-views/igs_est_typical.lib", fast = "$build/top-views/igs_est_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/igs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/igs_top.sdc"]

# Ports that the specification gives no budget: scan in both modes, and the
# functional ports while the core clock runs at the shift rate.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the partition and top flows after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets at the ports, each asserted at once and released through igs_reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers hold no scan flip-flop, so shift leaves them as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "APB request level, passed to the core through igs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_seq.core_busy"]
reason = "acknowledge and core_busy levels, passed to the bridge through igs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_addr", "u_apb_bridge.request_wdata"]
reason = "held in the bridge from the start of a transfer, and used by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held in the core from the access until the request falls, and taken by the bridge only after the synchronized acknowledge rises"

# Inputs that the netlist does not read
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the bridge starts the core access at the first pclk edge with apb_sel high and ends the transfer with apb_ready, so the access phase that apb_enable marks carries nothing more for this slave"

[[allow]]
what = "unread_input"
names = ["apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register field is wider than 23 bits and writes to unlisted bits are ignored, so synthesis drops these bits of the held write data"

# Code that no input sequence reaches
[[coverage.exclude]]
module = "igs_accum"
text = ["need_read & busy_a & busy_b"]
reason = "The schedule error is set only when a close finds both read slots taken. The bin rule never lets more than two distinct bins of one bank close within eight cycles, so one slot is always free. The flag is kept for the unit test of the accumulator."

[[coverage.exclude]]
module = "igs_accum"
text = ["addr_1 = write_enable[1]"]
reason = "A read in the second slot of the odd bank needs two different odd bins to close four cycles apart. Closes that near each other are always of consecutive bins or include bin 0, so only the even bank ever reads in its second slot."

[[coverage.exclude]]
module = "igs_zc_sin"
text = ["default: magnitude = 11'd0"]
reason = "The table index is the angle fraction r (0 to 255) or 256 - r (1 to 256), so codes 257 to 511 never occur."

# Activity for power: the workload's measured stream, before the trailing checks
[power]
workload = "test=workload"
to_ns = "workload_end_ns"

# Power at TT on the workload, release 1.1
[[goal]]
figure = "power_mw"
max = 112
