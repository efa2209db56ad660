# Interference group sounding engine

This block sits in the downstream path of a full-duplex DOCSIS 4.0 cable modem.
While neighboring modems send their upstream sounding sequences, it correlates
our downstream residual against up to eight Zadoff-Chu patterns, one
subcarrier per cycle at 1.0 GHz. For every bin of eight used subcarriers it
estimates the complex coupling of each neighbor over a window of symbols, and
at the end of the window it reports the interference power each neighbor
would add and the MER it would cost, in quarter-dB steps, on a 64-bit
valid/ready port. It is built in ASAP7 with OpenROAD-flow-scripts as two
levels: four correlator slices (`igs_slice`) and one estimator (`igs_est`) as
hardened partitions, and the top (`igs_top`) that holds the input registers,
the reference generators, the window sequencer and the APB register file.
There are 20 SRAM macros.

![Top level after placement](runs/igs_top_place.png)

**Status: not signed off.** The RTL, its testbench and the reference model
are complete at full size. Every level is placed on its floorplan within
50 ps of the 1.0 GHz period at SS; both partitions are routed to GDS with
their clock trees. The top's clock tree, routing and the full sign-off runs
are open, and `signoff/pending` lists every open item with its figure.

## Targets and measured results

Each figure names the run that made it (run records in `runs/`) and the
commit it was measured on. Slack figures rest on the fakeram views, which
have a typical corner only, so they are estimates.

| target | specification | measured | run (recorded in commit `c08527b`) |
|---|---|---|---|
| setup at SS, 1.0 GHz | slack >= 0 at every level and flat | slice +15.6 ps, estimator +38.7 ps routed; top -6.5 ps at placement, not routed | partition run 8, top run 6 |
| hold at FF | slack >= 0 | slice +13.0 ps, estimator +10.4 ps routed; top not routed | partition run 8 |
| uncertainty, port budgets | 30/10 ps; 450, 550, 500 ps; APB 4.0 ns | in the constraints, from the mean clock arrival; early sign-off passes at every level | CI early runs |
| insertion delay | <= 595 ps | slice 238.0 ps, estimator 258.4 ps inside the partition (mean); top tree not built | partition run 8 |
| skew | <= 80 ps in a partition, <= 100 ps across | spread 36.4 ps (slice), 38.0 ps (estimator); across the design not measured | partition run 8 |
| flat insertion against budget | within 25 ps | not measured (no routed top) | open |
| hold buffers | < 8% slice, < 10% elsewhere | 3.83% slice, 5.61% estimator; top not built | partition run 8 |
| SLVT share | <= 32% of cells | 0% slice, 0% estimator, 22.5% of the top's cells | partition run 8, top run 4 |
| outline | 2:1 | 369.36 x 184.68 um | top run 6 |
| utilization | 54% slice, 52% estimator | 53.82% and 52.01% at placement, 56.21% and 54.10% routed (**missed**) | partition run 8 |
| plain top channels | <= 12 um | 11.016 um | top run 6 |
| M6 left to the top over partitions | >= 1/3 of tracks | 33.5% slice, 38.4% estimator | partition run 8 |
| static IR drop | <= 3% (1.5% per level) | not run | open |
| throughput | <= 3,840 cycles a 3,840-subcarrier symbol | 3,840 (`FIGURE symbol_cycles`) | bench, workload run |
| latency port to accumulator write | <= 9 cycles | 8 cycles (edge 1 to edge 8) | `tests/accum` checks the write at edge 8 |
| size | about 110,000 cells, 20 SRAMs | 120,951 cells at synthesis (4 x 18,753 slice, 17,086 estimator, 28,851 top); 20 SRAMs | first synthesis, top run 6 |
| mutants | 26 of 30 and 14 of 20 (control) | top 28/30, 19/20; slice 27/30, 12/20 and estimator 29/30, 13/20 (**control bar missed**) | `runs/verify_mutants.rst` |
| coverage | 90% lines and branches | 100% and 100% at the top | `runs/verify_mutants.rst` |

The top's cell count is more than twice the 12,000-cell estimate, almost all
in the eight reference generators (2,230 cells each). The spine that holds
the top's logic grew from the planned 14 um to 25.92 um to hold it, and the
die stayed at 2:1 by reshaping the partitions.

Open items, each with its figure, are in `signoff/pending`. No level has a
full `signoff run` yet: the partitions ran every layout, timing, crossing and
LVS check (all passing), the estimator's DRC passed on its sampled windows,
and the slice's DRC did not finish. The top is not routed, so flat timing,
the clock budget report and the top's sign-off are open.

## Building and testing

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks (the test command): lock, design and bench at every level, the model's and the units' tests, the slice through global placement with its gate checks, the early sign-off runs and the floorplan check; prints `N passed, M failed` |
| `make place-slice place-est` | partitions through placement (`build/flow/LEVEL/`) |
| `make -f flow/top.mk place-top` | top views, synthesis, floorplan and placement |
| `tb/run_bench.sh` | the twelve bench runs in Verilator |
| `python3 model/check_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is a scratch folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `igs_params.vh` sets `LANES` |
| `tb/` | top-level testbench and simulation models of the macros |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | unit tests, the four-state reset check, the generated cases |
| `constraints/` | SDC per level, both modes |
| `flow/` | ORFS configurations and Tcl hooks per level |
| `scripts/` | project checks (floorplan, scan shift, CI gates) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, clock budget, floorplan, design review |
| `runs/` | run table, run records and layout pictures |
