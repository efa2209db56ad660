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

![Routed top of release 1.2 (top run 21) from its merged GDS: four slices in two rows about the spine, the estimator on the east side, SRAMs in yellow, M1 to M4](runs/igs_top_route.png)

## Targets and measured results

Three releases are signed off: release 1.0 (commit `1f4abf5`), release 1.1
(`c6ea663`, records at `76bdc29`), which gates every SRAM's clock by its
access, and release 1.2, which adds spare cells, decap, the REVISION
register and a metal-only ECO stage. Every figure below comes from the
release build of release 1.2: `make all NUM_CORES=7 SIGNOFF_FLAGS=--record`
of commit `4f1e8ca` from a fresh clone with an empty `build/`, without a
break, then `signoff run signoff/NAME.toml --release` at every level
(record "Release 1.2"). That build is slice run 18, estimator run 14 and
top run 21. The release 1.2 commit is the one that lands that record with
its figures in `runs/signoff.csv`; against `4f1e8ca` it changes the ECO
stage and documents, and no file that `make all` reads. "flat" is `make
flat-timing` in the same build. Slack figures rest on the fakeram views,
which have a typical corner only, so they are estimates.

| target | specification or goal | measured | run |
|---|---|---|---|
| power at TT, workload | slice <= 19.5 mW, estimator <= 18.0 mW, top <= 112 mW (goals) | slice 17.39 mW, estimator 16.46 mW, top 102.91 mW | slice 18, estimator 14, top 21 |
| setup at SS, 1.0 GHz | slack >= 0 at every level and flat | slice +8.7 ps, estimator +31.1 ps, top +16.8 ps; flat +12.0 ps (func), +44.2 ps (shift) | slice 18, estimator 14, top 21, flat |
| hold at SS and FF | slack >= 0 | at FF slice +8.7 ps, estimator +4.8 ps, top +8.3 ps; at SS +12.9, +21.7, +23.9 ps; flat +6.1 ps at FF and +12.9 ps at SS, both modes | as above |
| uncertainty, port budgets | 30/10 ps; 450, 550, 500 ps; APB 4.0 ns | from the mean clock arrival; sign-off's sdc check passes at every level | slice 18, estimator 14, top 21 |
| insertion delay | <= 595 ps | 494.5 ps at SS, 304.3 ps at FF, flat | top 21, flat |
| skew | <= 80 ps in a partition, <= 100 ps across | 32.2 ps (estimator) and 40.6 ps (slices), 51.2 ps in the top's own registers, 60.8 ps across the design at SS (43.7 ps at FF) | top 21, flat |
| flat insertion against budget | within 25 ps | clock pins -2.2 ps (estimator), -2.7, +4.7, -2.6, +4.6 ps (slices); the top's own registers -1.9 ps against T | top 21, flat |
| partition sinks about their mean | within 25 ps (clock budget) | slice -19.7/+20.9 ps, estimator -16.7/+15.5 ps | slice 18, estimator 14 |
| hold buffers | < 8% slice, < 10% elsewhere | 4.44% slice, 5.24% estimator, 5.00% top | slice 18, estimator 14, top 21 |
| SLVT share | <= 32% of cells | 3.1% slice, 0% estimator, 9.4% top | as above |
| outline | 2:1, fixed at RTL freeze | 373.68 x 186.84 um (69,818 um2); slice 138.24 x 78.30 um, estimator 74.304 x 182.52 um, each within its die-area goal | top 21, slice 18, estimator 14 |
| utilization | 54% slice, 52% estimator | 53.56% and 52.14% of logic on the routed layouts, spares beside it | slice 18, estimator 14 |
| spare cells | about 1% of each level's logic area | 252 (0.93%) slice, 224 (0.89%) estimator, 448 (0.88%) top; every partition logic cell within 35.3 um of a cluster | slice 18, estimator 14, top 21 |
| decap | the kit's DECAP cells in the fill | 4,008 um2 slice, 5,248 um2 estimator, 4,287 um2 top; DRC and LVS pass | as above |
| plain top channels | <= 12 um | 9.312 um | top 21 |
| M6 left to the top over partitions | >= 1/3 of tracks | 38.6% slice, 38.0% estimator | slice 18, estimator 14 |
| static IR drop | <= 3% (1.5% per level) | slice 0.43% VDD, 0.42% VSS; estimator 0.47%, 0.39%; top 0.78%, 0.75%; design sum 1.25% VDD, 1.17% VSS (`make check-ir-sum`) | slice 18, estimator 14, top 21 |
| throughput | <= 3,840 cycles a 3,840-subcarrier symbol | 3,840 (`FIGURE symbol_cycles`) | top-level bench, workload run |
| latency port to accumulator write | <= 9 cycles | 8 cycles (edge 1 to edge 8) | `tests/accum` checks the write at edge 8 |
| size | about 110,000 cells, 20 SRAMs | 122,934 at synthesis (4 x 18,753 slice, 16,720 estimator, 31,202 top); sign-off's size check passes at every level; 20 SRAMs | slice 18, estimator 14, top 21 |
| mutants | 85% and 70% (control), by each level's own bench at a release | top 93% and 95%; estimator 97% and 75%; slice 93% and 70% | release runs |
| coverage | 90% lines and branches | top 100%; slice 98.8% and 98.4%; estimator 99.7% and 99.8%, each by its own bench | release runs |
| final-netlist bench | every run from random and all-ones starts | passes at every level | sign-off gatesim, as above |
| DRC, LVS, routing | clean | pass at every level | slice 18, estimator 14, top 21 |
| scan_en at the SE pins | setup and hold in the shift mode at every level and flat | every SE pin timed: slice 1,576, estimator 2,132, top 2,577 (75 in the APB bridge); worst hold at FF +22.8, +43.4, +18.6 ps; flat: 11,013 SE pins, hold +16.8 ps at FF and +32.2 ps at SS, setup +8.22 ns | rebuild of 2a6a010 (record "Timing of scan_en at the scan flip-flops") |
| scan | 13 chains, shift of every chain | 5,856 bits through all 13 chains of the routed design pass | top 21 (`scripts/scan_shift.py`) |
| REVISION | read-only, 0 in this release, set by metal alone | reads 0 after each reset in the top-level bench, and a write gets an error response and changes nothing | sign-off bench, top 21 |
| metal-only ECO | tested on planted changes of the release build | slice case (5 spare gates, 12 nets rerouted, 40 min to GDS): frozen, equiv, timing, bench, gatesim, routing, DRC and LVS pass, and flat timing passes (setup +11.7 ps, hold +6.1 ps at FF); the two top cases (REVISION to 1 by ties, a few gates in the index check) had not ended at this commit | slice 18 with `make eco-case` at 41caf9f (record "Release 1.2", section "ECO tests") |

The top's cell count is more than twice the 12,000-cell estimate, almost
all in the eight reference generators (2,396 cells each). The spine that
holds the top's logic grew from the planned 14 um to 25.92 um, and the die
stays 2:1 with the partitions sized from their routed areas ("Floorplan"
document).

### What changed from release 1.1 to release 1.2

* Spare gate clusters at every level, about 1% of the logic area and denser
  at the control logic, and the kit's decap cells in the fill ("Floorplan"
  document, section "Spare cells").
* REVISION (0x020) reads the metal revision from four tie cells, 0 in this
  release ("Integration notes", section "APB map").
* A metal-only ECO stage: `make eco-case` and `make eco-tests` run a fix
  from changed RTL onto the spares of a routed build, as a variant of its
  own ("Integration notes", section "Metal-only fixes").
* The slice's flow times the hold of its input pins 25 ps early, so its
  hold at SS went from +0.05 ps to +12.9 ps, and flat hold into the slices
  at FF from +7.1 ps to +34.9 ps.
* The estimator's tree script gives a leaf more than 15 ps ahead of the
  mean a copy of its driver: -16.7/+15.5 ps about the mean, where the
  spares had moved one leaf to -25.5 ps in the candidate build.

Release 1.1 (record "Release 1.1", slice run 15, estimator run 11, top run
18) stays buildable at its commit: power 17.32, 16.34 and 102.45 mW; setup
+8.0, +32.9 and +15.7 ps; flat setup +11.3 ps and flat hold at FF +7.1 ps;
skew 65.4 ps across at SS; insertion 495.3 ps; IR sum 1.34% VDD and 1.40%
VSS. It gated every SRAM's clock by its access, which took the 20 macros'
clock pins from 53.8 mW to 4.95 mW. Release 1.0 (record "Release 1.0",
slice run 13, estimator run 10, top run 16) stays buildable too: power
27.47, 26.55 and 153.03 mW; setup +7.7, +54.4 and +16.5 ps; flat hold at
FF +0.4 ps; skew 76.8 ps across at SS; insertion 501.9 ps.

## What is closed and what is open

**Release 1.2 signs off.** In its release build every level gives SIGNOFF
PASS, in `make all` and again in `signoff run --release` (slice 29 checks
passed, estimator 29, top 30 with the levels check, which read the partitions' release
runs), with the power goals met at every level. Flat timing passes at SS
and FF in both modes, and every project check passes: floorplan, hold
buffers, SLVT, the sinks of each partition about their mean, clock budgets
and insertion, spare cells, the IR sum, the four-state check and the scan
shift of all 13 chains. `make check-handoff` reads every hand-off view
back. Nothing is pending: `tb/pending` holds only the locked rows, and
there is no `signoff/pending`.

**Open: the top's ECO tests.** The two top cases of `make eco-tests` ran on
the release build's top (run 21), but their results were lost with that
build before they were recorded, and they have not been run again.

**Open: scan_en in the top's flow.** The shift mode now times `scan_en` at
every SE pin (commit 2a6a010). The top's flow keeps the whole-clock clk to
pclk hold cut from its floorplan stage, so its hold repair did not see
`scan_en` at the APB bridge's SE pins. Sign-off times them with +537.8 ps of
hold at FF (record "Timing of scan_en at the scan flip-flops").

Thin margins of release 1.2:

* The estimator's hold at FF is +4.8 ps in its own run and +6.1 ps flat
  (`u_est/u_readout/slice_word[172]` into `u_est/win_q`).
* The slice meets the release bar for control mutants exactly, 14 of 20.
  Its survivors hold a clock gate's enable, a read request or a clearing
  step open and change no output, and no port or register shows them
  (record "Release 1.2 candidate build").
* The top's ECO moves 96 cells to SLVT for setup (+16.8 ps after).

## Building and testing

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks (the test command): lock, design, bench, coverage and mutants at every level, the model's and the units' tests, the slice through global placement with its gate checks, the early sign-off runs and the floorplan check; prints `N passed, M failed` |
| `make signoff` | every level from a clean checkout to GDS (with the top's ECO stage), `signoff run` at every level, the project's checks of the partitions and the top, flat timing, the scan shift of all 13 chains and the four-state check, in four phases on the machine's 15 cores with `NUM_CORES=7`; 2 h 42 min in the release 1.2 build (record "Release 1.2"), and 2 h 57 min with the hand-off views of `make`. `SIGNOFF_FLAGS=--record` records every level's figures in `runs/signoff.csv` |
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
