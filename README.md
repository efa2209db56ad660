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

![Routed top of run 10 from its merged GDS: four slices in two rows about the spine, the estimator on the east side, SRAMs in yellow, M1 to M4](runs/igs_top_route.png)

**Status: not signed off.** Every level is routed to GDS and has a full
`signoff run`. The estimator ends **SIGNOFF PASS**. The slice ends OPEN on
its mutant control bar alone (12 of 20 against 14). The top of record, run
10, passes every check but two: static IR drop (4.35% on VDD and 5.98% on
VSS against 1.5% a level) and the levels check, which waits on the slice.
Top run 11, with the grid fixes now committed, brings the top's drop to 2.42%
and 2.10% (the design's sum within 3%), but not yet to 1.5%, and has only a
partial sign-off.
Flat timing over both levels is clean at SS and FF in both modes. The RTL is
frozen (commit `69d4282`) and the outline is fixed. `signoff/pending` lists
every open item with its figure. A clean `make signoff` and the release run
have not been made yet; the figures below come from the staged runs named in
each row.

## Targets and measured results

Each figure names the run that made it (records in `runs/`). The partition
layouts are slice run 12 and estimator run 9, on the frozen RTL; their
sign-off runs and the top's were made on commit `45c0466`, whose top flow
scripts (commit `0e9a490`) built top run 10. "Flat" figures come from
`make flat-timing` over all three levels (`runs/igs_top_clock_budget.rst`).
Slack figures rest on the fakeram views, which have a typical corner only, so
they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | slack >= 0 at every level and flat | slice +7.7 ps, estimator +45.4 ps, top +1.1 ps; flat +1.1 ps (func), +48.4 ps (shift) | slice 12, estimator 9, top 10 (sign-off), flat |
| hold at SS and FF | slack >= 0 | slice +6.5 ps, estimator +11.7 ps, top +6.7 ps at FF; flat +2.6 ps at FF and +31.7 ps at SS, both modes | as above |
| uncertainty, port budgets | 30/10 ps; 450, 550, 500 ps; APB 4.0 ns | from the mean clock arrival; sign-off's sdc check passes at every level | slice 12, estimator 9, top 10 |
| insertion delay | <= 595 ps | 499.7 ps at SS, 323.4 ps at FF, flat | top 10, flat |
| skew | <= 80 ps in a partition, <= 100 ps across | 37.1 to 43.4 ps per partition, 69.4 ps in the top's own registers, 69.4 ps across the design at SS (68.8 ps at FF) | top 10, flat |
| flat insertion against budget | within 25 ps | clock pins +22.9 ps (estimator), -7.5, +13.0, -7.5, +12.9 ps (slices); the top's own registers -6.7 ps against T | top 10, flat |
| hold buffers | < 8% slice, < 10% elsewhere | 3.63% slice, 5.78% estimator, 5.01% top | slice 12, estimator 9, top 10 |
| SLVT share | <= 32% of cells | 0% slice, 0% estimator, 6.3% top | as above |
| outline | 2:1, fixed at RTL freeze | 373.68 x 186.84 um (69,818 um2); slice 138.24 x 78.30 um, estimator 74.304 x 182.52 um, each within its die-area goal | top 10, slice 12, estimator 9 |
| utilization | 54% slice, 52% estimator | 54.27% and 52.14% on the routed layouts | slice 12, estimator 9 |
| plain top channels | <= 12 um | 9.312 um | top 10 |
| M6 left to the top over partitions | >= 1/3 of tracks | 38.6% slice, 38.0% estimator | slice 12, estimator 9 |
| static IR drop | <= 3% (1.5% per level) | slice 0.51%, estimator 0.70%; top **2.42% VDD, 2.10% VSS** (run 10: 4.35%, 5.98%); design sum 2.92% VDD, 2.80% VSS (`scripts/check_ir_sum.py`) | slice 12, estimator 9, top 11 (partial sign-off) |
| throughput | <= 3,840 cycles a 3,840-subcarrier symbol | 3,840 (`FIGURE symbol_cycles`) | bench, workload run |
| latency port to accumulator write | <= 9 cycles | 8 cycles (edge 1 to edge 8) | `tests/accum` checks the write at edge 8 |
| size | about 110,000 cells, 20 SRAMs | 122,486 at synthesis (4 x 18,749 slice, 16,642 estimator, 30,848 top); sign-off's size check passes at every level; 20 SRAMs | top 10 |
| mutants | 85% and 70% (control) | top passes; estimator 15 of 20 control; slice **12 of 20** control | sign-off, as above |
| coverage | 90% lines and branches | top 100%; slice 98.8% and 98.4%; estimator 99.7% and 99.8% | sign-off, as above |
| final-netlist bench | every run from random and all-ones starts | passes at every level | sign-off gatesim, as above |
| DRC, LVS, routing | clean | pass at every level | slice 12, estimator 9, top 10 |
| scan | 13 chains, shift of every chain | 5,856 bits through all 13 chains of the routed design pass | top 10 (`make scan-shift`) |

The top's cell count is more than twice the 12,000-cell estimate, almost
all in the eight reference generators (2,396 cells each). The spine that
holds the top's logic grew from the planned 14 um to 25.92 um, and the die
stays 2:1 with the partitions sized from their routed areas ("Floorplan"
document).

## What is closed and what is open

Closed in top run 10, each with a run record in `runs/`: the design-rule
markers in the spine (the ECO hook dropped the router's patches), the
final-netlist bench (the testbench wrote inputs at the clock edge), the hold
miss on a scan input and the top registers' clock budget (one tree per trunk
segment), clock slew, a scan input without a port buffer, and a slew miss.
Shift-mode timing now covers every scan flip-flop at every level and flat.

Open, each in `signoff/pending` with its figure:

* Static IR drop at the top, 2.42% on VDD and 2.10% on VSS in run 11
  against 1.5%. Run 11 connected the spine's edge rails (42 mV in run 10)
  and halved the pitch of the top's M7 to M9 straps. The worst points are now
  where the slices' current meets the top's M7 straps
  (`runs/igs_top_run11.rst`).
* Flat setup of run 11, -7.5 ps on ``scan_out[3]`` in the functional mode
  (run 10 is clean).
* The slice's control mutants (12 of 20 against 14). Its eight survivors
  change no pin for any allowed input, or change `rd_data` only between a
  reset and its first answer, where the specification leaves it undefined
  (`runs/verify_mutants.rst`).
* The top's levels check, which waits on the slice.

## Building and testing

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks (the test command): lock, design, bench, coverage and mutants at every level, the model's and the units' tests, the slice through global placement with its gate checks, the early sign-off runs and the floorplan check; prints `N passed, M failed` |
| `make signoff` | every level from a clean checkout to GDS (with the top's ECO stage), `signoff run` at every level, the project's checks of the partitions and the top, flat timing, the scan shift of all 13 chains and the four-state check; runs for hours |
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
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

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
