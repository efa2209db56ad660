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

![Top level after routing, top run 9: slices in two rows about the spine, the estimator on the east side](runs/igs_top_route.png)

**Status: not signed off.** Every level is routed to GDS and has a full
`signoff run`. Both partitions end OPEN, on their mutant control bars alone.
The top fails: its setup passes, but hold misses by 13.3 ps on one scan
input, its routing and DRC show corner spacing, minimum area and via
enclosure markers that the router did not report, and its final netlist
fails the bench while the synthesized one passes and the two are proved
equal. Flat timing over both levels misses setup by 19.0 ps on one boundary
and hold by up to 34.8 ps. The RTL is frozen (commit `69d4282`) and the
outline is fixed. `signoff/pending` lists every open item with its figure.

## Targets and measured results

Each figure names the run that made it (records in `runs/`); all rest on the
RTL frozen at commit `69d4282` (the partitions' RTL has not changed since
their runs).
Slack figures rest on the fakeram views, which have a typical corner only, so
they are estimates. "Flat" figures come from `make flat-timing` over all three
levels (top run 9, slice run 12, estimator run 9).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | slack >= 0 at every level and flat | slice +7.7 ps, estimator +45.4 ps, top met at every corner; flat **-19.0 ps** (one path from `u_slice_1` to the top) | partition runs 12 and 9, top run 9 (sign-off), flat |
| hold at SS and FF | slack >= 0 | slice +6.5 ps, estimator +11.7 ps; top **-13.3 ps** at FF (one scan input); flat **-30.7 ps** at FF, **-34.8 ps** at SS | as above |
| uncertainty, port budgets | 30/10 ps; 450, 550, 500 ps; APB 4.0 ns | from the mean clock arrival; sign-off's sdc check passes at every level | partition runs 12 and 9, top run 9 |
| insertion delay | <= 595 ps | 521.3 ps at SS, 339.1 ps at FF, flat | top run 9, flat |
| skew | <= 80 ps in a partition, <= 100 ps across | 37.3 to 43.5 ps per partition, 37.3 ps in the top, 94.6 ps across the design at SS (75.1 ps at FF) | top run 9, flat |
| flat insertion against budget | within 25 ps | clock pins +15.7 ps (estimator), +5.5, +15.3, +5.5, -9.0 ps (slices); the top's own registers **+32.2 ps** against T | top run 9, flat |
| hold buffers | < 8% slice, < 10% elsewhere | 3.63% slice, 5.78% estimator, 5.15% top | partition runs 12 and 9, top run 9 |
| SLVT share | <= 32% of cells | 0% slice, 0% estimator, 6.2% top | as above |
| outline | 2:1, fixed at RTL freeze | 373.68 x 186.84 um (69,818 um2) | top run 9 |
| utilization | 54% slice, 52% estimator | 54.27% and 52.14% on the routed layouts | partition runs 12 and 9 |
| plain top channels | <= 12 um | 9.312 um | top run 9 |
| M6 left to the top over partitions | >= 1/3 of tracks | 38.6% slice, 38.0% estimator | partition runs 12 and 9 |
| static IR drop | <= 3% (1.5% per level) | slice 0.51%, estimator 0.70%; top **not run** (needs a passing workload on its final netlist) | partition runs 12 and 9 |
| throughput | <= 3,840 cycles a 3,840-subcarrier symbol | 3,840 (`FIGURE symbol_cycles`) | bench, workload run |
| latency port to accumulator write | <= 9 cycles | 8 cycles (edge 1 to edge 8) | `tests/accum` checks the write at edge 8 |
| size | about 110,000 cells, 20 SRAMs | 122,486 at synthesis (4 x 18,749 slice, 16,642 estimator, 30,848 top); sign-off's size check passes at every level; 20 SRAMs | top run 9 |
| mutants | 85% and 70% (control) | top passes; slice 12 of 20 and estimator 13 of 20 control mutants (**missed**) | sign-off, partition runs 12 and 9 |
| coverage | 90% lines and branches | top 100%; slice 98.8% and 96.8%; estimator 99.7% and 99.5% | sign-off, same runs |
| DRC, LVS | clean | partitions pass; top **fails** (corner spacing and V1 enclosure markers in the spine; three M2 shapes missing from the GDS) | top run 9 |

The top's cell count is more than twice the 12,000-cell estimate, almost
all in the eight reference generators (2,396 cells each). The spine that
holds the top's logic grew from the planned 14 um to 25.92 um, and the die
stays 2:1 with the partitions sized from their routed areas ("Floorplan"
document). Top run 8 had each generator compute both next states, which
closed the restart path but put the top over the size bar (38,091 cells
against 36,000) and left 16.2 ps of setup open; run 9 gives each generator
its own `ds_sos` register instead and is the top of record.

The scan shift of all 13 chains at the top, the four-state reset check and
the project's floorplan, hold buffer and SLVT checks are run by `make
signoff`; their results are in the run records.

## Building and testing

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `.ci/run` | the landing checks (the test command): lock, design, bench, coverage and mutants at every level, the model's and the units' tests, the slice through global placement with its gate checks, the early sign-off runs and the floorplan check; prints `N passed, M failed` |
| `make signoff` | every level from a clean checkout to GDS (with the top's ECO stage), `signoff run` at every level, the project's checks of the partitions and the top, flat timing, the scan shift of all 13 chains and the four-state check; runs for hours |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order of the top, beside the partitions' own |
| `make place-slice place-est` | partitions through placement (`build/flow/LEVEL/`) |
| `make views-slice views-est` | partitions to GDS and their views for the top (`build/top-views/`) |
| `make finish-top` | the top to GDS on the partition views |
| `make flat-timing` | flat timing over both levels at SS and FF |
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
