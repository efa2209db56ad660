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

![Routed top of release 1.1 (top run 18) from its merged GDS: four slices in two rows about the spine, the estimator on the east side, SRAMs in yellow, M1 to M4](runs/igs_top_route.png)

## Targets and measured results

Two releases are signed off: release 1.0, commit `1f4abf5`, and release
1.1, which gates every SRAM's clock by its access. Every figure below comes
from the release build of release 1.1: `make all` of commit `c6ea663` from
a fresh clone with an empty `build/` and `NUM_CORES=7`, without a break,
then `signoff run signoff/NAME.toml --release` at every level (record
"Release 1.1"). That build is slice run 15, estimator run 11 and top run
18. The release 1.1 commit is the one that lands that record with its
figures in `runs/signoff.csv`; against `c6ea663` it changes no file that a
flow or a sign-off run reads. "flat" is `make flat-timing` in the same
build. Slack figures rest on the fakeram views, which have a typical corner
only, so they are estimates.

| target | specification or goal | measured | run |
|---|---|---|---|
| power at TT, workload | slice <= 19.5 mW, estimator <= 18.0 mW, top <= 112 mW (goals of release 1.1) | slice 17.32 mW, estimator 16.34 mW, top 102.45 mW (release 1.0: 27.47, 26.55, 153.03 mW) | slice 15, estimator 11, top 18 |
| setup at SS, 1.0 GHz | slack >= 0 at every level and flat | slice +8.0 ps, estimator +32.9 ps, top +15.7 ps; flat +11.3 ps (func), +54.7 ps (shift) | slice 15, estimator 11, top 18, flat |
| hold at SS and FF | slack >= 0 | slice +2.4 ps, estimator +10.4 ps, top +5.3 ps at FF; slice +0.05 ps at SS; flat +7.1 ps at FF and +32.2 ps at SS, both modes | as above |
| uncertainty, port budgets | 30/10 ps; 450, 550, 500 ps; APB 4.0 ns | from the mean clock arrival; sign-off's sdc check passes at every level | slice 15, estimator 11, top 18 |
| insertion delay | <= 595 ps | 495.3 ps at SS, 305.1 ps at FF, flat | top 18, flat |
| skew | <= 80 ps in a partition, <= 100 ps across | 35.7 ps (estimator) and 40.2 ps (slices), 53.7 ps in the top's own registers, 65.4 ps across the design at SS (43.1 ps at FF) | top 18, flat |
| flat insertion against budget | within 25 ps | clock pins -3.7 ps (estimator), -1.2, +2.8, -1.1, +2.6 ps (slices); the top's own registers -3.9 ps against T | top 18, flat |
| partition sinks about their mean | within 25 ps (clock budget) | slice -19.8/+20.4 ps, estimator -18.7/+16.9 ps | slice 15, estimator 11 |
| hold buffers | < 8% slice, < 10% elsewhere | 3.69% slice, 5.34% estimator, 5.09% top | slice 15, estimator 11, top 18 |
| SLVT share | <= 32% of cells | 3.2% slice, 0% estimator, 9.5% top | as above |
| outline | 2:1, fixed at RTL freeze | 373.68 x 186.84 um (69,818 um2); slice 138.24 x 78.30 um, estimator 74.304 x 182.52 um, each within its die-area goal | top 18, slice 15, estimator 11 |
| utilization | 54% slice, 52% estimator | 53.34% and 52.07% on the routed layouts | slice 15, estimator 11 |
| plain top channels | <= 12 um | 9.312 um | top 18 |
| M6 left to the top over partitions | >= 1/3 of tracks | 38.6% slice, 38.0% estimator | slice 15, estimator 11 |
| static IR drop | <= 3% (1.5% per level) | slice 0.39% VDD, 0.42% VSS; estimator 0.52%, 0.55%; top 0.82%, 0.85%; design sum 1.34% VDD, 1.40% VSS (`make check-ir-sum`) | slice 15, estimator 11, top 18 |
| throughput | <= 3,840 cycles a 3,840-subcarrier symbol | 3,840 (`FIGURE symbol_cycles`) | top-level bench, workload run |
| latency port to accumulator write | <= 9 cycles | 8 cycles (edge 1 to edge 8) | `tests/accum` checks the write at edge 8 |
| size | about 110,000 cells, 20 SRAMs | 122,554 at synthesis (4 x 18,753 slice, 16,694 estimator, 30,848 top); sign-off's size check passes at every level; 20 SRAMs | slice 15, estimator 11, top 18 |
| mutants | 85% and 70% (control), by each level's own bench at a release | top 93% and 95%; estimator 97% and 75%; slice 93% and 70% | release runs |
| coverage | 90% lines and branches | top 100%; slice 98.8% and 98.4%; estimator 99.7% and 99.8%, each by its own bench | release runs |
| final-netlist bench | every run from random and all-ones starts | passes at every level | sign-off gatesim, as above |
| DRC, LVS, routing | clean | pass at every level | slice 15, estimator 11, top 18 |
| scan | 13 chains, shift of every chain | 5,856 bits through all 13 chains of the routed design pass | top 18 (`scripts/scan_shift.py`) |

The top's cell count is more than twice the 12,000-cell estimate, almost
all in the eight reference generators (2,396 cells each). The spine that
holds the top's logic grew from the planned 14 um to 25.92 um, and the die
stays 2:1 with the partitions sized from their routed areas ("Floorplan"
document).

### What changed from release 1.0 to release 1.1

* Each SRAM wrapper clocks its macro through its own clock gate, enabled by
  the access, with the scan enable on its test enable. No port, value or
  cycle at a port changed, and the benches and their cases are those of
  release 1.0, byte for byte. The 20 macros' clock pins drop from 53.8 mW
  to 4.95 mW of the workload's power.
* The partition tree scripts place each gate beside its SRAM with a BUFx4
  to the clock pin, and land the SRAM pin on the flip-flops' mean.
* The estimator's constraints time the hold of the unregistered
  `rpt_ready` 25 ps early; flat hold on it at FF goes from +0.4 ps to
  +30.8 ps.
* The slice has no register tree trim and offers SLVT cells to its timing
  repair (3.2% SLVT), which keeps its sinks within 25 ps of their mean.
* Power goals in each level's own configuration.

Release 1.0 (record "Release 1.0", slice run 13, estimator run 10, top run
16) stays buildable at its commit: power 27.47, 26.55 and 153.03 mW; setup
+7.7, +54.4 and +16.5 ps; flat setup +11.0 ps and flat hold at FF +0.4 ps;
skew 76.8 ps across at SS; insertion 501.9 ps; IR sum 1.70% VDD and 1.80%
VSS.

### Release 1.2, in progress

Release 1.2 makes the block ready for metal-only fixes. Every level carries
clusters of spare gates (about 1% of its logic area, "Floorplan" document,
section "Spare cells"), the fill takes the kit's decap cells, REVISION
(0x020) reads the metal revision from four tie cells, and `make eco-case`
and `make eco-tests` run a metal-only fix on the routed database of a build
("Integration notes", section "Metal-only fixes"). The slice's constraints
give its input pins hold margin by design.

Its first full build, of commit `52dcd31` (record "Release 1.2 candidate
build", slice run 17, estimator run 13, top run 20), signs off both
partitions (SIGNOFF PASS), and flat timing passes at SS and FF in both
modes. The slice's hold at SS went from +0.05 ps to +12.9 ps. Three items
stand open. The top's sign-off failed its grid and IR checks because the
four revision tie cells, held under dont_touch, were left off the supply
(the top's grid script now connects them, not yet run in a flow). The
estimator misses the project's rule that every sink lies within 25 ps of
its mean by 0.5 ps (-25.5 ps), which needs another run of its tree. The ECO
tests on that build's databases had not routed to the end. No release run
was made, so release 1.2 is not signed off and the figures above stay those
of release 1.1.

## What is closed and what is open

**Release 1.1 signs off.** In its release build every level gives SIGNOFF
PASS, in `make all` and again in `signoff run --release` (slice 29 checks
passed, estimator 29, top 30 with the levels check, which read the
partitions' release runs), with the power goals met at every level. Flat
timing passes at SS and FF in both modes, and every project check passes:
floorplan, hold buffers, SLVT, the sinks of each partition about their
mean, clock budgets and insertion, the IR sum, the four-state check and the
scan shift of all 13 chains. `make check-handoff` reads every hand-off view
back. Nothing is pending: `tb/pending` holds only the locked rows, and
there is no `signoff/pending`. Release 1.0 signed off the same way at its
commit.

Thin margins of release 1.1:

* The slice's hold at SS is +0.05 ps, from its input pin `in_res_q[6]` into
  `in_res_q_q[6]`: without the tree trim the stream pin registers are no
  longer early, and the 35 ps of minimum input delay is nearly all the
  margin there. Flat hold into the slices, where a top register drives the
  pin, is +36.2 ps at SS and +7.1 ps at FF.
* The slice meets the release bar for control mutants exactly, 14 of 20.
  Its six control survivors hold a clock gate's enable, a read request or a
  clearing step open and change no output (record "Release 1.1"). The
  estimator's 15 of 20 rests on the equivalence proof of mutant 96, which
  runs under a CPU limit of 20 s that signoff fixes and that `patience`
  does not change.
* The top's ECO moves 151 cells to SLVT for setup (from +0.1 ps to
  +15.7 ps on the routed database) and one driver for slew (`place14929`,
  314.3 ps against the limit of 320 ps before the swap).

## Building and testing

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks (the test command): lock, design, bench, coverage and mutants at every level, the model's and the units' tests, the slice through global placement with its gate checks, the early sign-off runs and the floorplan check; prints `N passed, M failed` |
| `make signoff` | every level from a clean checkout to GDS (with the top's ECO stage), `signoff run` at every level, the project's checks of the partitions and the top, flat timing, the scan shift of all 13 chains and the four-state check, in four phases on the machine's 15 cores with `NUM_CORES=7`; 3 h 31 min in the release 1.1 build (record "Release 1.1"), and 3 h 40 min with the hand-off views of `make` |
| `make handoff` | the hand-off views of every level in `build/handoff/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode and pin order, written from the sign-off runs |
| `make check-handoff` | reads every view back (`check-handoff-bad` shows each read-back failing on a bad input) |
| `make` | `make signoff`, then the hand-off views and their read-back |
| `make place-slice place-est` | partitions through placement (`build/flow/LEVEL/`) |
| `make views-slice views-est` | partitions to GDS and their views for the top (`build/top-views/`) |
| `make finish-top` | the top to GDS on the partition views |
| `make flat-timing` | flat timing over both levels at SS and FF in both modes |
| `make spares-slice spares-est spares-top` | record of the spare cells and the decap of each final layout ("Floorplan" document, section "Spare cells"); `make spares-bad` shows it failing on spoiled copies of the slice |
| `make spare-mix` | cells by logic function in each synthesized netlist, and the spare cluster in proportion |
| `make eco-tests ECO_BUILD=FOLDER` | every planted ECO case on the routed databases of that build: patch, spare wiring and routing to GDS, sign-off (`signoff/eco`), and for a partition its views and flat timing ("ECO patches on the routed layout" document) |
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
