Runs
====

Each row is one run of one level. Slack is at SS (0.63 V, 100 C) for setup
and FF for hold, with ideal clocks before the tree, 5% OCV, 10% on the SRAMs
and the specification's uncertainty. Every SRAM timing rests on the
typical-only fakeram Liberty, so the slack figures are estimates. At placement,
overflow is from a trial global route and the DRC count is
``check_placement``. At global route, slack uses global-route parasitics and
DRC is the outcome of the detailed route that followed ("stopped" when it
failed or was stopped). Final rows give the detailed router's violations,
setup and hold from ``signoff``. Cell counts include tap cells, area is
standard-cell area, and utilization counts cells, taps and SRAMs over the core.

===  =========  ============  ========  ========  ========  ========  =======  ==========  ======  ======
run  level      stage         WNS (ps)  TNS (ps)  hold      overflow  DRC      area (um2)  util.   cells
===  =========  ============  ========  ========  ========  ========  =======  ==========  ======  ======
1    igs_slice  placement     -68.3     -1,980.9  not run   not run   0        2,564.5     55.55%  21,474
1    igs_est    placement     +6.4      0         not run   not run   0        2,350.6     52.43%  19,501
2    igs_slice  placement     -2.9      -11.2     +11.2     not run   0        2,565.8     55.56%  21,478
2    igs_est    placement     0.0       0         +0.31     not run   0        2,294.8     52.63%  19,098
3    igs_slice  placement     -6.2      -13.9     +13.0     0         0        2,567.7     54.07%  21,533
3    igs_est    placement     +40.4     0         +0.24     0         0        2,289.6     51.95%  19,055
4    igs_slice  placement     -6.2      -13.9     +13.0     0         0        2,567.7     54.07%  21,533
4    igs_est    placement     +59.6     0         +0.28     0         0        2,288.7     51.94%  19,036
5    igs_slice  placement     -6.2      -13.9     +13.0     0         0        2,567.7     54.07%  21,533
5    igs_est    placement     +59.6     0         +0.28     0         0        2,288.7     51.94%  19,036
6    igs_slice  global route  -14.6     -42.3     +15.0     0         stopped  2,815       56%     21,870
6    igs_est    global route  +21.5     0         not kept  0         stopped  2,563       54%     18,759
7    igs_slice  global route  -3.9      -4.6      +13.7     0         stopped  2,799       56%     21,766
7    igs_est    global route  +6.7      0         +15.0     0         stopped  2,554       54%     18,729
8    igs_slice  final         +15.6     0         +13.0     0         0        2,759       56.21%  21,801
8    igs_est    final         +38.7     0         +10.4     0         0        2,483       54.10%  18,756
9    igs_slice  final         +1.8      0         +8.6      0         0        -           -       -
9    igs_est    final         +45.4     0         +11.7     0         0        2,491       52.14%  18,829
10   igs_slice  final         +7.9      0         +9.8      0         0        2,775       54.35%  21,966
11   igs_slice  final         +8.4      0         -         0         0        -           -       -
12   igs_slice  final         +7.7      0         +6.5      0         0        2,768       54.27%  21,896
13   igs_slice  final         +7.7      0         +6.5      0         0        2,768       54.27%  21,896
10   igs_est    final         +54.4     0         +9.6      0         0        2,482       52.07%  18,676
14   igs_slice  final         +6.8      0         +7.8      0         0        2,760       54.20%  21,828
11   igs_est    final         +32.9     0         +10.4     0         0        2,483       52.07%  18,705
15   igs_slice  final         +8.0      0         +2.4      0         0        2,672       53.34%  20,914
16   igs_slice  final         +9.2      0         +8.6      0         0        2,677       53.40%  20,992
12   igs_est    final         +32.0     0         +9.0      0         0        2,481       52.06%  18,705
17   igs_slice  final         +8.7      0         +8.7      0         0        2,694       53.56%  21,212
13   igs_est    final         +24.4     0         +7.0      0         0        2,482       52.07%  18,691
===  =========  ============  ========  ========  ========  ========  =======  ==========  ======  ======

From run 9 the partitions run at ``NUM_CORES=7``, and final setup and hold
are from each run's ``signoff run`` (run 11: the flow's final report, the
sign-off run was stopped). A dash marks a figure that was not kept. Slice
run 13 and estimator run 10 came from the first clean rebuild (commits
5eb4498 and f242499), and the clean rebuild of the earlier release candidate at commit 31680f4
repeated both figure for figure, as did the rebuild of top run 14 at commit
196a78c, the unbroken ``make all`` at commit 999afaa, the sign-off build
at commit c8701dd and the release build at commit 1f4abf5. Slice run 13 repeats run 12 exactly (the same netlist and DEF).
Estimator run 9 predates the shift-mode constraints of commit 0e9a490, so
run 10 differs from it in placement and repair. Slice run 14, estimator run
11 and top run 17 are the candidate build of release 1.1 (commit cc15be4),
with the SRAM clocks gated. Slice run 15 has no register tree trim and
offers SLVT cells to timing repair (commit b4b189f); the release build of
release 1.1 at commit c6ea663 repeated it and estimator run 11 figure for
figure (the same netlists and DEFs), with top run 18 on the new slice
views. Slice run 15's hold at SS, which this table does not show, is
+0.05 ps (record "Release 1.1"). Slice run 16 and estimator run 12 add the
spare cells to release 1.1 from placement on, at ``NUM_CORES=4`` (record
"Spare cells"). Their area, utilization and cell count leave the spares out,
and their slack comes from ``signoff run --only`` with the timing checks.
Slice run 17 and estimator run 13 are the candidate build of release 1.2 at
commit 52dcd31, with the spares, REVISION and the slice's input pins timed
early for hold in the flow, at ``NUM_CORES=7`` (record "Release 1.2
candidate build").

The top's runs 1 to 6 are in the record of its placement. From run 7 on:

===  =======  ============  ========  ========  ========  ========  =======  ==========  ======
run  level    stage         WNS (ps)  TNS (ps)  hold      overflow  DRC      area (um2)  cells
===  =======  ============  ========  ========  ========  ========  =======  ==========  ======
7    igs_top  clock tree    -70       -43,000   not run   not run   stopped  -           -
8    igs_top  placement     -4.6      -67.7     not run   not run   0        -           -
8    igs_top  clock tree    -3.2      -8.1      +14.8     not run   not run  -           -
8    igs_top  global route  -36.6     -         not kept  0         not run  -           -
8    igs_top  final         -16.2     -40.0     -20.2     0         fail     6,084       52,037
9    igs_top  placement     -2.3      -10.0     not run   not run   0        -           -
9    igs_top  clock tree    -11.5     -102.7    +14.8     not run   not run  -           -
9    igs_top  final         met       0         -13.3     0         fail     4,868       39,704
10   igs_top  placement     -3.4      -26.5     not run   not run   0        -           -
10   igs_top  clock tree    -11.1     -46.7     +14.8     not run   not run  -           -
10   igs_top  final         +1.1      0         +6.7      0         pass     4,805       39,495
11   igs_top  final         +1.3      0         +6.4      0         not run  4,742       39,366
12   igs_top  placement     -1.8      -19.6     not run   not run   -        -           -
12   igs_top  clock tree    0         0         +14.9     not run   not run  -           -
12   igs_top  final         +9.5      0         +7.7      0         pass     4,720       39,134
13   igs_top  final         +16.6     0         +7.7      0         pass     4,720       39,134
14   igs_top  clock tree    0         0         +14.9     not run   not run  -           -
14   igs_top  global route  +15.1     0         +15.0     0         0        -           -
14   igs_top  final         +5.2      0         +5.9      0         pass     4,720       39,134
15   igs_top  final         +17.4     0         +7.3      0         pass     4,720       39,134
16   igs_top  final         +16.5     0         +6.1      0         pass     4,720       39,134
17   igs_top  final         +15.3     0         +6.3      0         pass     4,800       39,452
18   igs_top  final         +15.7     0         +5.3      0         pass     4,743       39,217
19   igs_top  placement     -6.4      -51.9     not run   not run   0        4,165       34,836
20   igs_top  final         +15.9     0         +9.3      0         pass     4,819       39,649
===  =======  ============  ========  ========  ========  ========  =======  ==========  ======

Top slack before the final rows is the flow's own, with the fast corner for
hold; the final rows are from the top's ``signoff run`` (hold at FF) and DRC
from the kit's deck there. Area and cells are the top's own standard cells
without taps. Run 20's sign-off failed its grid, IR and
record checks (record "Release 1.2 candidate build").

Records:

* Partitions, run 1: first synthesis and placement (cells per module, the
  first outline, the slice's missed setup)
* Partitions, run 2: setup repair at placement
* Partitions, runs 3 to 5: outline growth and a clean rebuild
* Partitions, runs 6 to 8: clock tree and routing (the SRAM clock pins, the
  slice's register tree, SRAM pins on the M4 tracks, the routed partitions,
  their views and checks)
* Partitions, runs 9 to 12: the frozen outline, the slice's clock slew at TT
  and the partitions of record
* Top, runs 1 to 6: synthesis, floorplan and placement
* Top, runs 7 to 9: clock tree, routing, ECO and sign-off; the clock budget
  and flat timing of run 8
* Top, run 10: segment trees, the ECO in its own session and the scan input
  buffers, with its sign-off (``igs_top_run10.rst``); the design-rule markers
  of runs 8 and 9 (``igs_top_drc.rst``); the final-netlist bench
  (``igs_top_gatesim.rst``); flat timing and the clock budget
  (``igs_top_clock_budget.rst``)
* Top, run 11: the top's power grid (``igs_top_run11.rst``)
* Top, grid of run 12: the partitions' feed points, judged on run 11's
  routing (``igs_top_grid_drop.rst``)
* Top, run 12: the clean rebuild at commit f242499, whose flat timing missed
  by 6.7 ps out of ``u_slice_1`` (its figures are in the table above)
* An earlier release candidate: the clean rebuild of every level at commit
  31680f4, slice run 13, estimator run 10 and top run 13 (run 12 with the
  partitions' clock pin drivers on SLVT), which was not signed off, with its
  verdicts, flat timing and the timed alternatives for its one flat miss
  (``release_candidate.rst``)
* Top, run 14: the partition views timed with the edge of the top's pin
  driver, the clean rebuild at commit 196a78c with every level's sign-off
  passing, and its flat timing, which misses by less than 0.05 ps on
  ``scan_out[3]`` (``igs_top_run14.rst``)
* Top, run 15: the unbroken ``make all`` at commit 999afaa, in which every
  level signed off and flat setup missed by -0.0 ps; the port chains laid
  out again after global routing, the ECO's slew swaps, and flat timing
  passing at SS and FF in both modes (``igs_top_run15.rst``)
* Sign-off build: ``make all`` at commit c8701dd from a fresh clone, which
  repeated slice run 13, estimator run 10 and top run 15 and signed off
  every level, with flat timing, the project's checks and the boundary table
  (``signoff_build.rst``)
* Top, run 16: the input scan chains laid out through the spine after
  global routing, so that the ECO no longer swaps their port buffers for
  slew, with its sign-off and flat timing (``igs_top_run16.rst``)
* Release 1.0: ``make all`` at commit 1f4abf5 from a fresh clone, with the
  partitions signed off on their own benches and top run 16, and ``signoff
  run --release`` at every level, all passing, with the run table, the
  boundary table and the clock budget against measured insertion
  (``release_1.0.rst``)
* Release 1.1 candidate: ``make all`` at commit cc15be4 from a fresh clone,
  with the SRAM clocks gated by their access (slice run 14, estimator run
  11, top run 17), its power before and after, the paths at the gates and
  SRAMs, flat timing, the verdicts, whose one failed check was ``record``,
  and the slice's clock tree item that stands open
  (``release_1.1_candidate.rst``)
* Release 1.1: ``make all`` at commit c6ea663 from a fresh clone (slice
  run 15, estimator run 11, top run 18), and ``signoff run --release`` at
  every level, all passing, with the power tables before and after, the
  paths at the gates and SRAMs, flat timing, the boundary table and the
  clock budget against measured insertion (``release_1.1.rst``)
* Spare cells: release 1.1 with spare cell clusters from placement on,
  slice run 16 and estimator run 12 to GDS with their timing sign-off, top
  run 19 through placement, the spare record of each level and its failure
  on four spoiled copies of the slice
* Release 1.2 candidate build: ``make all`` at commit 52dcd31 from a fresh
  clone (slice run 17, estimator run 13, top run 20), both partitions
  signed off, the estimator's sinks 0.5 ps outside the project's 25 ps
  rule, and the first ECO tests on its databases
  (``release_1.2_candidate.rst``)
* Release 1.2: ``make all`` at commit 4f1e8ca from a fresh clone (slice
  run 18, estimator run 14, top run 21), and ``signoff run --release`` at
  every level, with the spare and decap tables, the estimator's new tree
  step, power, flat timing and the ECO tests on the build's databases
  (``release_1.2.rst``)
* Every level: ``scan_en`` timed at every SE pin in the shift mode, the
  rebuild of commit 2a6a010, which repeated the level figures of release
  1.2, and the CI gate on a bad input (``scan_enable_timing.rst``)
* Every level: shift-mode timing of the gated scan flip-flops
  (``shift_mode_timing.rst``); the partitions' mutants and outputs in every
  cycle (``verify_mutants.rst``); the hand-off views (``handoff_views.rst``)

The placed and routed partitions of release 1.2 (slice run 18 and estimator
run 14, drawn by ``make pictures`` in the release build of commit 4f1e8ca):

.. image:: igs_slice_place.png
   :alt: igs_slice after detailed placement, slice run 18

.. image:: igs_est_place.png
   :alt: igs_est after detailed placement, estimator run 14

.. image:: igs_slice_route.png
   :alt: igs_slice after detailed routing, slice run 18

.. image:: igs_est_route.png
   :alt: igs_est after detailed routing, estimator run 14
