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

![Routed top of release 1.0 (top run 16) from its merged GDS: four slices in two rows about the spine, the estimator on the east side, SRAMs in yellow, M1 to M4](runs/igs_top_route.png)

## Targets and measured results

Release 1.0 is commit `1f4abf5`. Every figure below comes from its release
build: `make all` from a fresh clone with an empty `build/` and
`NUM_CORES=7`, without a break, then `signoff run signoff/NAME.toml
--release` at every level (record "Release 1.0"). That build is slice run
13, estimator run 10 and top run 16. "flat" is `make flat-timing` in the same
build. Slack figures rest on the fakeram views, which have a typical corner
only, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | slack >= 0 at every level and flat | slice +7.7 ps, estimator +54.4 ps, top +16.5 ps; flat +11.0 ps (func), +66.3 ps (shift) | slice 13, estimator 10, top 16, flat |
| hold at SS and FF | slack >= 0 | slice +6.5 ps, estimator +9.6 ps, top +6.1 ps at FF; flat +0.4 ps at FF and +24.3 ps at SS, both modes | as above |
| uncertainty, port budgets | 30/10 ps; 450, 550, 500 ps; APB 4.0 ns | from the mean clock arrival; sign-off's sdc check passes at every level | slice 13, estimator 10, top 16 |
| insertion delay | <= 595 ps | 501.9 ps at SS, 322.6 ps at FF, flat | top 16, flat |
| skew | <= 80 ps in a partition, <= 100 ps across | 41.4 ps (estimator) and 43.5 ps (slices), 54.9 ps in the top's own registers, 76.8 ps across the design at SS (67.5 ps at FF) | top 16, flat |
| flat insertion against budget | within 25 ps | clock pins +20.3 ps (estimator), -10.6, +7.4, -10.6, +7.4 ps (slices); the top's own registers +0.8 ps against T | top 16, flat |
| hold buffers | < 8% slice, < 10% elsewhere | 3.63% slice, 5.32% estimator, 5.15% top | slice 13, estimator 10, top 16 |
| SLVT share | <= 32% of cells | 0% slice, 0% estimator, 9.4% top | as above |
| outline | 2:1, fixed at RTL freeze | 373.68 x 186.84 um (69,818 um2); slice 138.24 x 78.30 um, estimator 74.304 x 182.52 um, each within its die-area goal | top 16, slice 13, estimator 10 |
| utilization | 54% slice, 52% estimator | 54.27% and 52.07% on the routed layouts | slice 13, estimator 10 |
| plain top channels | <= 12 um | 9.312 um | top 16 |
| M6 left to the top over partitions | >= 1/3 of tracks | 38.6% slice, 38.0% estimator | slice 13, estimator 10 |
| static IR drop | <= 3% (1.5% per level) | slice 0.50% VDD, 0.51% VSS; estimator 0.44%, 0.70%; top 1.20%, 1.10%; design sum 1.70% VDD, 1.80% VSS (`make check-ir-sum`) | slice 13, estimator 10, top 16 |
| throughput | <= 3,840 cycles a 3,840-subcarrier symbol | 3,840 (`FIGURE symbol_cycles`) | top-level bench, workload run |
| latency port to accumulator write | <= 9 cycles | 8 cycles (edge 1 to edge 8) | `tests/accum` checks the write at edge 8 |
| size | about 110,000 cells, 20 SRAMs | 122,534 at synthesis (4 x 18,749 slice, 16,690 estimator, 30,848 top); sign-off's size check passes at every level; 20 SRAMs | slice 13, estimator 10, top 16 |
| mutants | 85% and 70% (control), by each level's own bench at a release | top 93% and 95%; estimator 97% and 70%; slice 93% and 70% | release runs |
| coverage | 90% lines and branches | top 100%; slice 98.8% and 98.4%; estimator 99.7% and 99.8%, each by its own bench | release runs |
| final-netlist bench | every run from random and all-ones starts | passes at every level | sign-off gatesim, as above |
| DRC, LVS, routing | clean | pass at every level | slice 13, estimator 10, top 16 |
| scan | 13 chains, shift of every chain | 5,856 bits through all 13 chains of the routed design pass | top 16 (`scripts/scan_shift.py`) |

### Release 1.1, in preparation

Release 1.1 gates the clock of every SRAM by its access, which takes the
workload's power down by a third at every level, and gives the estimator's
unregistered `rpt_ready` a hold margin by design. The design is commit
`cc15be4`. Its first clean build (record "Release 1.1 candidate": `make all`
from a fresh clone with an empty `build/` and `NUM_CORES=7`; slice run 14,
estimator run 11, top run 17) meets the power goals and every target above
but one project check, and is not the release build. The figures that
changed:

| target | specification or goal | release 1.0 | release 1.1 candidate |
|---|---|---|---|
| power at TT, workload | slice <= 19.5 mW, estimator <= 18.0 mW, top <= 112 mW (goals of release 1.1) | 27.47, 26.55, 153.03 mW | 17.59, 16.34, 104.24 mW |
| setup at SS | slack >= 0 | slice +7.7, estimator +54.4, top +16.5 ps; flat +11.0 ps (func) | slice +6.8, estimator +32.9, top +15.3 ps; flat +10.1 ps (func), +74.1 ps (shift) |
| hold at FF | slack >= 0 | flat +0.4 ps (`rpt_ready` into the estimator) | flat +2.6 ps (`ds_sos` into `g_gen[2].u_sos`); into the estimator +28.4 ps |
| skew | <= 80 ps in a partition, <= 100 ps across | 76.8 ps across at SS | 35.7 ps estimator, 49.6 ps slices, 54.3 ps top, 77.8 ps across at SS (55.7 ps at FF) |
| insertion, flat against budget | <= 595 ps; within 25 ps | 501.9 ps; +20.3 ps worst | 505.2 ps; +10.8 ps worst (slice 3) |
| static IR drop, design sum | <= 3% | 1.70% VDD, 1.80% VSS | 1.55% VDD, 1.55% VSS |
| control mutants, own bench | 70% | slice 70%, estimator 70% | slice 70%, estimator 75% |
| project check: partition sinks within 25 ps of their mean | clock budget | pass | slice -28.2 ps, open (below) |

The top's cell count is more than twice the 12,000-cell estimate, almost
all in the eight reference generators (2,396 cells each). The spine that
holds the top's logic grew from the planned 14 um to 25.92 um, and the die
stays 2:1 with the partitions sized from their routed areas ("Floorplan"
document).

## What is closed and what is open

**Release 1.0 signs off.** In the release build of commit `1f4abf5` every
level gives SIGNOFF PASS, in `make all` and again in `signoff run
--release` (slice 29 checks passed, estimator 29, top 30 with the levels
check, which read the partitions' release runs). Flat timing passes at SS
and FF in both modes, and every project check passes: floorplan, hold
buffers, SLVT, clock budgets and insertion, the IR sum, the four-state check
and the scan shift of all 13 chains. `make check-handoff` reads every
hand-off view back. Each partition is signed off on its own bench, whose
`workload` run replays the pins of slice 0 or the estimator in the
top-level workload cycle for cycle, and the top's sign-off still runs the
top-level bench over both partitions where they stand. Nothing was pending
at release 1.0.

Thin margins of release 1.0:

* Flat hold at FF is +0.4 ps on `rpt_ready` into
  `u_est/u_report/read_slot[1]`. The port's input delay counts from the
  design's mean clock arrival, and at FF the estimator's sinks came 16 ps
  after that mean. Release 1.1 times this hold 25 ps early in the
  estimator's constraints.
* Both partitions meet the release bar for control mutants exactly, 14 of
  20. The estimator's count rests on one equivalence proof (mutant 96),
  which runs under a CPU limit of 20 s that signoff fixes and that
  `patience` does not change. When it completes, the estimator reaches 15
  of 20, as it did in both estimator runs of the release 1.1 candidate.
* The top's ECO still moves one driver to SLVT for slew: the BUFx2 that fans
  the estimator's `rd_en` out to the four slices, at 299.2 ps against the
  limit of 320 ps before the swap. In the release 1.1 candidate it moves
  two (`place14897` at 295.1 ps and `place14613` at 291.5 ps before the
  swap).

**Release 1.1 is open.** In its candidate build every level passes every
check of `signoff` but `record`, which compared the run with release 1.0's
figures in `runs/signoff.csv`. The new figures were written with `signoff
run --record` from that build, and the `--release` runs of all three levels
with them pass (record "Release 1.1 candidate"). One
project check failed there and stood in `tb/pending`: the slice's earliest sinks
are 28.2 ps ahead of the slice's mean, against the 25 ps that the clock
budget allows. The register tree trim set the 249 stream pin registers one
buffer early for the multiplier paths, and with the SRAM gates the rest of
the tree came out later on average. Without the trim the slice met the
rule, but its setup was then -1.2 ps (one trial on the same placement).
Commit `b4b189f` therefore drops the trim and offers SLVT to the slice's
timing repair, as the top does. A clean build of the slice with those
settings passes the rule (-19.8/+20.4 ps) with the flow's final setup at
+8.0 ps and 3.2% SLVT cells, but its hold at the stream input pins is only
+0.05 ps at SS and +2.4 ps at FF, and no whole `make signoff` of that design
had run. The row is taken out of `tb/pending` for the release build, a clean
rebuild of the commit that holds the recorded figures and this fix, whose
check decides the item: should it fail there, the row goes back with that
build's figure. That build has not been run yet. Flat
hold at FF is +2.6 ps at its worst in the candidate, from the top port
`ds_sos`.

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
| `make partition-cases` | captures the partition pins in the top-level workload run and compares them with the committed workload cases, which stay as written from the release 1.0 RTL (`WRITE_CASES=FOLDER` writes the new capture there); run by `.ci/run` as `test_capture` |

Every figure above was made with `NUM_CORES=7`, at which the flow repeats
exactly.

`build/` is a scratch folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `igs_params.vh` sets `LANES` |
| `tb/` | top-level testbench, simulation models of the macros, and the open items (`tb/pending`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | unit tests, the four-state reset check, the generated cases |
| `constraints/` | SDC per level, both modes |
| `flow/` | ORFS configurations and Tcl hooks per level |
| `scripts/` | project checks (floorplan, scan shift, CI gates) and the power table of a run record |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, integration notes, clock budget, floorplan, design review |
| `runs/` | run table, run records and layout pictures |
