Release 1.2 candidate build
===========================

Release 1.2 adds spare cells at every level, records the decap in the
fill, adds the metal revision register REVISION and a metal-only ECO stage,
and gives the slice's input pins hold margin by design. This record is of
the first full build with all of it: a fresh clone of commit 52dcd31 with
an empty ``build/`` and ``NUM_CORES=7``, ``make all`` started at 18:34 UTC
on 2026-12-28. It is slice run 17, estimator run 13 and top run 20. It is
not the release build. No ``signoff run --release`` was made on it, and
``make all`` had not ended when this record was written (see "What was not
run").

Against release 1.1 (commit c6ea663):

* Spare clusters at every level, placed after global placement by
  ``flow/scripts/spare_cells.tcl`` ("Floorplan" document, section "Spare
  cells"; record "Spare cells").
* REVISION at APB offset 0x020, from four TIELOx1 cells behind
  ``igs_revision``, which the top's floorplan hook holds under dont_touch.
  The top-level bench checks it after each reset, against writes, and in the
  register map. One existing bench line changed with it: the unmapped read
  at 0x020 moved to 0x024, because 0x020 is now mapped.
* The slice's constraints time every input pin's hold 25 ps early in the
  flow (the lateness that the clock budget allows a pin register). Sign-off
  keeps the budget's 35 ps.

Later commits add the ECO stage and its cases, the partition bench script
and documents. Of the files that a flow or a sign-off run of ``make all``
reads, they change only the message numbers of the spare script's log lines
and the sign-off configurations' variables, whose defaults are the former
paths.

Verdicts
--------

From ``make all``, and the project's checks of the partitions run by hand
on the same databases before ``make all`` reached them::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan igs_slice: all checks passed
    PASS utilization: 53.56% (cells 2740.2 um2, SRAMs 2809.0 um2, core 10361.1 um2), target 54%, spares 252 cells 24.9 um2 beside it +-1 on the routed layout
    PASS hold_buffers igs_slice: 1639 hold buffers, 119.5 of 2693.6 um2 (4.44%), limit under 8%
    PASS slvt igs_slice: 650 of 21212 cells SLVT (3.1%), limit 32%
    PASS clock_tree igs_slice: 1561 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 246.3 ps, 226.5 to 267.2 ps (-19.7/+20.9 about the mean, spread 40.6 ps), within 25 ps of the mean and 595 ps needed
    check_floorplan igs_est: all checks passed
    PASS utilization: 52.07% (cells 2561.2 um2, SRAMs 4213.4 um2, core 13011.9 um2), target 52%, spares 224 cells 22.2 um2 beside it +-1 on the routed layout
    PASS hold_buffers igs_est: 1785 hold buffers, 130.1 of 2481.8 um2 (5.24%), limit under 10%
    PASS slvt igs_est: 0 of 18691 cells SLVT (0.0%), limit 32%
    FAIL clock_tree igs_est: 2119 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 263.6 ps, 238.1 to 281.6 ps (-25.5/+18.0 about the mean, spread 43.5 ps), within 25 ps of the mean and 595 ps needed

The estimator misses the project's own rule that every sink lies within
25 ps of the partition's mean by 0.5 ps. The early sinks are one leaf of
``u_power`` registers (``inc_signal[4]`` at 238.1 ps, ``inc_residual[14]``,
``inc_signal[7]`` and the rest of the leaf within 0.3 ps of it). Release 1.1
had the estimator at -18.7/+16.9 ps. Its netlist is unchanged, so the
spare clusters moved the placement and with it the tree. The spread of
43.5 ps is within the plan's 50 ps and the specification's 80 ps, but the
25 ps rule holds the design's skew across partitions within 100 ps, so the
estimator's tree needs another run before release. That is the next work.

Partition figures
-----------------

From the partitions' sign-off runs in ``make all`` (ps, mW):

=============================  ============  ============  ============  ============
figure                         slice 1.1     slice 1.2     est. 1.1      est. 1.2
=============================  ============  ============  ============  ============
setup, SS                      +8.0          +8.7          +32.9         +24.4
hold, SS                       +0.05         +12.9         +17.9         +20.7
hold, FF                       +2.4          +8.7          +10.4         +7.0
power at TT, workload          17.32         17.39         16.34         16.37
IR drop, worst rail            0.42%         0.43%         0.55%         0.47%
mutants, all and control       28/30, 14/20  28/30, 14/20  29/30, 15/20  29/30, 15/20
=============================  ============  ============  ============  ============

The slice's functional hold at SS from its input pins was +0.05 ps in
release 1.1 (``in_res_q[6]``). In a slice rerun from the release 1.1
placement with the new constraints (2 threads, scratch), the stream pins
read +52.3 ps at SS, the reference pins +29.5 ps at FF, and the scan and
reset inputs +7.7 and +12.5 ps before they were timed early too. The
slice's worst hold at SS in this build is +12.9 ps, and its hold buffers
rose from 3.69% to 4.44% of the logic area (limit 8%).

Spare cells and decap
---------------------

From ``scripts/spare_report.tcl`` on the routed partitions, and the top's
placement log:

=========  ========  =====  ==========  =========  ============  ============
level      clusters  cells  area        of logic   farthest      decap
                                                   logic cell
=========  ========  =====  ==========  =========  ============  ============
slice      18        252    24.93 um^2  0.93%      35.3 um       4,008 um^2
estimator  16        224    22.16 um^2  0.89%      34.7 um       5,258 um^2
top        32        448    42.0 um^2   1.00% at   not measured  not measured
                                        placement
=========  ========  =====  ==========  =========  ============  ============

Every spare type stands in every cluster, so the farthest distance is the
same for each type. The decap takes 38.7% of the slice's core and 40.4% of
the estimator's, and plain fillers 2.5% and 1.9%. Each record ends
``PASS spares: ... 0 faults``. The floorplan hook of the top logged
``Revision: 4 cells under dont_touch``.

The top
-------

The top's flow took from 19:25 to 21:54 on the new views. Its timing ECO
found setup at -2.5 ps on the routed database and moved 300 cells to SLVT
(6.9% SLVT in all), for +15.9 ps of setup and +9.0 ps of hold in the flow's
own report. The driver ``place14967`` went to SLVT for its slew (293.6 ps,
then 248.6 ps). The top's floorplan hook logged ``Revision: 4 cells under
dont_touch`` and its placement 32 spare clusters in the spine.

The top's sign-off in ``make all`` failed::

    SIGNOFF FAIL igs_top (not signed off): 27 passed; failed: grid, ir, record; not applicable: frozen, antenna, rebuilt, faults
    grid/pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late): u_regs/u_revision/g_bit[0].u_tie/VDD, u_regs/u_revision/g_bit[0].u_tie/VSS, ...
    ir/run: the current of u_regs/u_revision/g_bit[0].u_tie, ... cannot be counted, since their supply pins are on no supply net
    record/cell_area_um2: 4860.8, recorded as 4743 (within 94.9)

The floorplan hook puts the four revision tie cells under dont_touch before
``repair_tie_fanout``, and ``global_connect`` passes over cells under
dont_touch, so their supply pins stayed open. On the routed database,
``global_connect`` left them open while the cells were under dont_touch and
connected them once released. The top's grid script now releases them for
the supply connection and holds them again (commit 2bb4a10), which was not
yet run in a flow. The record item compares with release 1.1's figures in
``runs/signoff.csv``, which a release run's ``--record`` writes anew. Every
other check passed: setup +15.9 ps at SS, hold +9.3 ps at FF and +31.5 ps
at SS, 103.47 mW at TT on the workload (goal 112 mW), DRC, LVS, gate
simulation, mutants and coverage. Because the top's IR check did not run,
``make check-ir-sum`` failed too.

The project's checks of the top pass::

    check_top igs_top: 0 checks failed
    PASS hold_buffers igs_top: 3380 hold buffers, 246.4 of 4818.8 um2 (5.11%), limit under 10%
    PASS slvt igs_top: 2744 of 39649 cells SLVT (6.9%), limit 32%
    PASS spares: igs_top: 32 clusters, 448 spares, 0.87% of the logic area, 0 faults

Flat timing over both levels (``make flat-timing``) passes at SS and FF in
both modes: setup +12.0 ps (func) and +48.7 ps (shift), hold +8.6 ps at FF
and +12.9 ps at SS, insertion 490.3 ps at SS and 312.3 ps at FF, skew
53.4 ps across the design at SS. Against the clock budget, the estimator's
clock pin is +13.3 ps, the slices' -0.9, +5.8, -0.8 and +5.8 ps, and the
top's registers -5.8 ps, all within 25 ps.

ECO tests
---------

The stage ran on this build's databases in a worktree of its own.

``eco_slice`` (readout requests for bins 480 and above ignored):
``eco/derive.sh`` found one changed register (``rd_en_q``) and mapped its
cone onto five spare gates, proven equal to the changed netlist at all 3,541
compare points. The first runs of ``eco/apply.tcl`` stopped because the
router's report grew by the 162 standing violations with every run (162,
324, 486) and because one violation on a rerouted net was an input buffer's
net at the double spacing of a clock root net (``closed_clk``). Once those
were fixed, one Lef58CutSpacingTable violation on V3 between the rerouted
reset net ``_237_`` (the QN of ``rst``) and a neighbour was left after
every run. The stage now records such violations and leaves them to
sign-off's routing and DRC checks, which were added to the stage's
sign-off.

``eco_revision`` (REVISION from 0 to 1): ``eco/derive.sh`` found no changed
register and one changed tie, ``u_regs/u_revision/g_bit[0].u_tie``, in 119
s, and proved the result at all 6,143 compare points.

Slice mutants
-------------

The slice still kills 14 of its 20 control mutants, exactly the bar, and 28
of 30 in all. No new test was added, because none of the eight survivors
changes a value at a port in any cycle that the "Interface" document
defines, for any input that it allows. Each was worked through
``igs_slice.v``, ``igs_slice_lane.v`` and ``igs_accum.v``, and a scratch
lockstep bench (not committed) ran each mutant beside the design for 100
runs (seeds 1 to 25) with no difference in a defined cycle. That is
evidence, not a proof.

* 3 (``igs_clock_gate.v:9``, test enable of lane 1's ``u_gate_early_sum``
  at 1). ``early_sum`` loads on every edge, but ``read_sum`` takes it only
  on the edge after a close at distance 4 or 5, which loads it in the design
  as well.
* 23 and 96 (``igs_slice_lane.v:50``, lane 1's ``u_gate_partial`` enable at
  1 or with ``in_valid`` held at 1). The product registers take the
  first-stage terms only on the edge after a cycle with ``in_valid``, which
  loads them in the design as well.
* 98 (``igs_accum.v:180``, lane 0's write enable kept for one cycle after
  clearing). The second zero write lands on a word that is still zero. Only
  a request sampled one edge before clearing ends shows it, which the
  interface forbids.
* 99 (``igs_accum.v:193``, ``ev_valid`` held at 1 in lane 1's
  ``load_early_sum``). As for mutant 3, the one use of ``early_sum`` follows
  a load that the design makes too.
* 100 (``igs_slice_lane.v:171``, ``product_last`` held at 1 in lane 0's
  ``u_gate_closed`` enable). ``write_data`` takes the increment only on the
  edge after the close's own load, which gives the same value.
* 102 (``igs_accum.v:88``, ``ev_valid`` held at 1 in lane 0's
  ``need_read``). The extra reads are never used. The only visible effect is
  the word that ``rd_data`` loads during reset, which the interface leaves
  undefined.
* 108 (``igs_accum.v:209``, ``read_sum`` also loaded for a close at
  distance 1). Such a close never uses ``read_sum``, and ``old_sum`` takes
  it only right after that close's own load.

What was not run
----------------

``make signoff`` ended with the scan shift through all 13 chains
(``SCAN PASS: 5856 bits over 13 chains``) and the four-state check
(``FOURSTATE PASS: 1091 samples known``) passing, and with
``check-partitions`` (the estimator's clock tree rule) and
``check-ir-sum`` (the top's IR check) failed. When this record was written,
the hand-off views of ``make all`` were still being written, and the
stage's ``eco/apply.tcl`` had routed neither case to the end: on
the top its first two-pass routing run over the whole top had not ended
after 30 minutes, and on the slice every run left the one violation above.
The changed benches (``+eco_slice``, ``+eco_top``, ``+revision=1``) were
run on the changed RTL only. No ECO case has a sign-off result on this
build, and ``eco_top`` was not started. No ``signoff run --release`` was
made. Release 1.2 therefore stays open, with its next steps:

* the estimator's tree, to bring the ``u_power`` leaf within 25 ps of the
  mean,
* a top run with the revision ties on the supply,
* the ECO tests on the rebuilt databases, with the stage's routing given
  time to end,
* the release build and its ``--release`` runs.
