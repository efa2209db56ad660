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

![Routed top of top run 15 from its merged GDS: four slices in two rows about the spine, the estimator on the east side, SRAMs in yellow, M1 to M4](runs/igs_top_route.png)

## Targets and measured results

Every figure below comes from the sign-off build of commit `c8701dd`: `make
all` from a fresh clone with an empty `build/` and `NUM_CORES=7`, without a
break, with every level's full `signoff run` and the project's checks (record
"Sign-off build of commit c8701dd"). That build repeated slice run 13,
estimator run 10 and top run 15 figure for figure, so the table names those
runs. "flat" is `make flat-timing` in the same build. Slack figures rest on
the fakeram views, which have a typical corner only, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | slack >= 0 at every level and flat | slice +7.7 ps, estimator +54.4 ps, top +17.4 ps; flat +11.0 ps (func), +67.6 ps (shift) | slice 13, estimator 10, top 15, flat |
| hold at SS and FF | slack >= 0 | slice +6.5 ps, estimator +9.6 ps, top +7.3 ps at FF; flat +2.6 ps at FF and +24.8 ps at SS, both modes | as above |
| uncertainty, port budgets | 30/10 ps; 450, 550, 500 ps; APB 4.0 ns | from the mean clock arrival; sign-off's sdc check passes at every level | slice 13, estimator 10, top 15 |
| insertion delay | <= 595 ps | 498.2 ps at SS, 319.7 ps at FF, flat | top 15, flat |
| skew | <= 80 ps in a partition, <= 100 ps across | 41.4 ps (estimator) and 43.5 ps (slices), 51.4 ps in the top's own registers, 75.0 ps across the design at SS (65.6 ps at FF) | top 15, flat |
| flat insertion against budget | within 25 ps | clock pins +16.6 ps (estimator), -12.4, +3.7, -12.5, +3.6 ps (slices); the top's own registers -2.3 ps against T | top 15, flat |
| hold buffers | < 8% slice, < 10% elsewhere | 3.63% slice, 5.32% estimator, 5.15% top | slice 13, estimator 10, top 15 |
| SLVT share | <= 32% of cells | 0% slice, 0% estimator, 9.4% top | as above |
| outline | 2:1, fixed at RTL freeze | 373.68 x 186.84 um (69,818 um2); slice 138.24 x 78.30 um, estimator 74.304 x 182.52 um, each within its die-area goal | top 15, slice 13, estimator 10 |
| utilization | 54% slice, 52% estimator | 54.27% and 52.07% on the routed layouts | slice 13, estimator 10 |
| plain top channels | <= 12 um | 9.312 um | top 15 |
| M6 left to the top over partitions | >= 1/3 of tracks | 38.6% slice, 38.0% estimator | slice 13, estimator 10 |
| static IR drop | <= 3% (1.5% per level) | slice 0.50% VDD, 0.51% VSS; estimator 0.44%, 0.70%; top 1.20%, 1.10%; design sum 1.70% VDD, 1.80% VSS (`make check-ir-sum`) | slice 13, estimator 10, top 15 |
| throughput | <= 3,840 cycles a 3,840-subcarrier symbol | 3,840 (`FIGURE symbol_cycles`) | bench, workload run |
| latency port to accumulator write | <= 9 cycles | 8 cycles (edge 1 to edge 8) | `tests/accum` checks the write at edge 8 |
| size | about 110,000 cells, 20 SRAMs | 122,534 at synthesis (4 x 18,749 slice, 16,690 estimator, 30,848 top); sign-off's size check passes at every level; 20 SRAMs | slice 13, estimator 10, top 15 |
| mutants | 85% and 70% (control) | top 93% and 95%; estimator 97% and 75%; slice 93% and 70% (both partitions 60% and 65% by the top-level bench alone, which binds at a release) | sign-off, as above |
| coverage | 90% lines and branches | top 100%; slice 98.8% and 98.4%; estimator 99.7% and 99.8% | sign-off, as above |
| final-netlist bench | every run from random and all-ones starts | passes at every level | sign-off gatesim, as above |
| DRC, LVS, routing | clean | pass at every level | slice 13, estimator 10, top 15 |
| scan | 13 chains, shift of every chain | 5,856 bits through all 13 chains of the routed design pass | top 15 (`scripts/scan_shift.py`) |

The top's cell count is more than twice the 12,000-cell estimate, almost
all in the eight reference generators (2,396 cells each). The spine that
holds the top's logic grew from the planned 14 um to 25.92 um, and the die
stays 2:1 with the partitions sized from their routed areas ("Floorplan"
document).

## What is closed and what is open

**Every level signs off.** In the sign-off build of commit `c8701dd` every
level gives SIGNOFF PASS (slice 29 checks passed, estimator 29, top 30 with
the levels check), flat timing passes at SS and FF in both modes, and every
project check passes: floorplan, hold buffers, SLVT, clock budgets and
insertion, the IR sum, the four-state check and the scan shift of all 13
chains. `make check-handoff` reads every hand-off view back. The partitions'
and the top's databases of that build are those of slice run 13, estimator
run 10 and top run 15, file for file (the GDS differs only in its dates).

Since that build, commit 64cc750 signs off each partition on its own bench,
whose `workload` run replays the pins of slice 0 or the estimator in the
top-level workload cycle for cycle, and lays out the input scan chains
through the spine after global routing. With that configuration the
partitions meet the release bars by their own benches alone (control
mutants 14 of 20 each, bar 14; mutants and coverage record, section
"Partition benches with the workload at their pins"), and their power on
the replayed workload is 27.47 mW and 26.55 mW against 27.45 mW and
26.55 mW on the top-level bench. Top run 16, with the new input chains,
signs off with flat timing passing at SS and FF in both modes (record
"Top run 16"). The ECO no longer needs an SLVT swap on a scan input.
`signoff/pending` is empty and removed.

Not yet recorded: the release build of these commits (`make all` from a
fresh clone and `signoff run ... --release` at every level).

## Building and testing

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks (the test command): lock, design, bench, coverage and mutants at every level, the model's and the units' tests, the slice through global placement with its gate checks, the early sign-off runs and the floorplan check; prints `N passed, M failed` |
| `make signoff` | every level from a clean checkout to GDS (with the top's ECO stage), `signoff run` at every level, the project's checks of the partitions and the top, flat timing, the scan shift of all 13 chains and the four-state check, in four phases on 15 cores; about three and a half hours |
| `make handoff` | the hand-off views of every level in `build/handoff/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode and pin order, written from the sign-off runs |
| `make check-handoff` | reads every view back (`check-handoff-bad` shows each read-back failing on a bad input) |
| `make` | `make signoff`, then the hand-off views and their read-back |
| `make place-slice place-est` | partitions through placement (`build/flow/LEVEL/`) |
| `make views-slice views-est` | partitions to GDS and their views for the top (`build/top-views/`) |
| `make finish-top` | the top to GDS on the partition views |
| `make flat-timing` | flat timing over both levels at SS and FF in both modes |
| `make check-ir-sum` | the top's IR drop plus each partition's, per rail |
| `make picture-top` | pictures of the placed and the routed top |
| `tb/run_bench.sh` | the twelve bench runs in Verilator |
| `python3 model/check_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates the top-level cases in `tests/cases/` |
| `make partition-cases` | regenerates the partition benches' workload cases from the top-level workload run |

Every figure above was made with `NUM_CORES=7`, at which the flow repeats
exactly.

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
