Release 1.2
===========

Release 1.2 makes the block ready for metal-only fixes. Its release build
is a fresh clone of commit 4f1e8ca with an empty ``build/`` and
``NUM_CORES=7`` for every flow: ``make all NUM_CORES=7
SIGNOFF_FLAGS=--record`` ran in one pass from 00:20 to 03:17 UTC on
2026-12-29, with no step by hand, and ``signoff run signoff/NAME.toml
--release`` followed at every level. All three release runs end SIGNOFF
PASS, flat timing passes at SS and FF in both modes, and every project
check passes, all in this one build. The build is slice run 18, estimator
run 14 and top run 21.

The spare cells moved the top's cell area 2.5% from release 1.1's record,
beyond the 2% that the record check allows, so ``make all`` ran its three
sign-off runs with ``--record``, which writes ``runs/signoff.csv`` from
them and leaves the record check out of those runs. The release runs, which
may not record, then compared every figure with that file and passed. The
release commit holds this record, that ``runs/signoff.csv`` and the
pictures; against 4f1e8ca it changes only the ECO stage (``eco/``, which
no flow or sign-off run of ``make all`` reads) and documents.

Against release 1.1 (commit c6ea663, records at 76bdc29):

* Spare gate clusters at every level, about 1% of the logic area, denser
  at the control logic and none in the top's channels or the macro halos
  ("Floorplan" document, section "Spare cells"), and the kit's decap cells
  in the fill.
* REVISION (0x020), four bits from four TIELOx1 cells that synthesis and
  layout keep by name, 0 in this release. The specification, the
  "Interface" document, the model and the top-level bench cover it. One
  existing bench line moved its unmapped-read probe from 0x020 to 0x024,
  since 0x020 is now mapped.
* The slice's flow times the hold of every input pin 25 ps early (35 - 25
  = 10 ps of minimum input delay), so that its hold at SS has margin by
  design. Its hold at SS went from +0.05 ps to +12.9 ps.
* The estimator's tree script gives every leaf that comes more than 15 ps
  ahead of the flip-flops' mean at placement a copy of its driver ("Clock
  latency budget" document, section "Method").
* The metal-only ECO stage (``eco/``, ``signoff/eco/``,
  ``tests/cases/eco_*``, ``make eco-tests``), with the "ECO patches on the
  netlist" and "ECO patches on the routed layout" documents.

Verdicts
--------

``make all``::

    SIGNOFF PASS igs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igs_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check_floorplan igs_slice: all checks passed
    PASS utilization: 53.56% (cells 2740.2 um2, SRAMs 2809.0 um2, core 10361.1 um2), target 54%, spares 252 cells 24.9 um2 beside it +-1 on the routed layout
    PASS hold_buffers igs_slice: 1639 hold buffers, 119.5 of 2693.6 um2 (4.44%), limit under 8%
    PASS slvt igs_slice: 650 of 21212 cells SLVT (3.1%), limit 32%
    PASS clock_tree igs_slice: 1561 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 246.3 ps, 226.5 to 267.2 ps (-19.7/+20.9 about the mean, spread 40.6 ps), within 25 ps of the mean and 595 ps needed
    PASS spares: igs_slice: 18 clusters, 252 spares, 0.93% of the logic area, 0 faults
    check_floorplan igs_est: all checks passed
    PASS utilization: 52.14% (cells 2571.3 um2, SRAMs 4213.4 um2, core 13011.9 um2), target 52%, spares 224 cells 22.2 um2 beside it +-1 on the routed layout
    PASS hold_buffers igs_est: 1792 hold buffers, 130.6 of 2491.9 um2 (5.24%), limit under 10%
    PASS slvt igs_est: 0 of 18720 cells SLVT (0.0%), limit 32%
    PASS clock_tree igs_est: 2119 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 265.8 ps, 249.1 to 281.3 ps (-16.7/+15.5 about the mean, spread 32.2 ps), within 25 ps of the mean and 595 ps needed
    PASS spares: igs_est: 16 clusters, 224 spares, 0.89% of the logic area, 0 faults
    check_top igs_top: 0 checks failed
    PASS hold_buffers igs_top: 3268 hold buffers, 238.2 of 4761.1 um2 (5.00%), limit under 10%
    PASS slvt igs_top: 3698 of 39457 cells SLVT (9.4%), limit 32%
    PASS spares: igs_top: 32 clusters, 448 spares, 0.88% of the logic area, 0 faults
    check_ir_sum: 0 checks failed
    SCAN PASS: 5856 bits over 13 chains
    FOURSTATE PASS: 1091 samples known
    check_handoff: 63 passed, 0 failed
    make all rc=0

The release runs followed. Each partition's ran at ``-j 2`` beside the
top's flow as soon as its ``make all`` run had ended and replaced that run
under ``build/signoff``, so the top's levels check, the IR sum and the
hand-off views read the partitions' release runs. The top's ran at ``-j 7``
after its ``make all`` run, in an output folder of its own::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ===========  =======================================
part                           time (UTC)   result
=============================  ===========  =======================================
partition flows and views      00:20-00:48  slice and estimator to GDS
partitions' sign-off           00:48-01:15  both PASS, figures recorded
top flow, beside them          00:48-02:37  top to GDS
partitions' release runs       01:16-01:53  both PASS
top sign-off (``-j 14``)       02:37-02:58  PASS, figures recorded
project checks, flat timing    02:58-03:02  all pass
hand-off views, read-back      03:02-03:17  63 read-backs pass
top release run (``-j 7``)     03:03-03:46  PASS
=============================  ===========  =======================================

``make all`` took 2 h 57 min against 3 h 40 min for release 1.1. The top's
flow took 1 h 49 min (release 1.1: 2 h 15 min) and its sign-off 21 min
(32 min). The ECO tests
below ran beside the top's flow and sign-off at 3 and 4 threads. The top's
timing ECO moved 96 cells to SLVT (setup +16.8 ps and hold +8.3 ps after
it).

The estimator's tree
--------------------

In the candidate build (commit 52dcd31) one ``u_power`` leaf of the
estimator came 25.5 ps ahead of the mean on the routed layout, 0.5 ps
outside the project's 25 ps rule. With ``IGS_LEAF_EARLY = 15`` the tree
script found 22 leaves more than 15 ps early at placement, all behind the
clock gates of ``u_accum``, ``u_power`` and ``u_readout``, and gave each a
copy of its BUFx24 driver, which brought each to 24 ps later::

    [INFO FLW-0741] Clock tree: clknet_2_3__leaf_u_power\/inc_clk and 12 loads behind BUFx24_ASAP7_75t_L, 257.6 to 257.8 ps before, 281.5 to 281.9 ps after, against a mean of 283.7 ps
    [INFO FLW-0743] Clock tree: 22 leaves more than 15 ps early, 22 given a buffer
    [INFO FLW-0755] Clock tree built: 2115 flip-flops and 4 SRAMs, mean 285.9 ps, 268.9 to 300.4 ps, spread 31.6 ps, flip-flops 268.9 to 300.4 ps, SRAMs 289.8/287.5/275.7/273.3 ps

On the routed layout the estimator's sinks lie -16.7/+15.5 ps about their
mean (spread 32.2 ps), against -25.5/+18.0 ps in the candidate and
-18.7/+16.9 ps in release 1.1. The 22 buffers cost 0.12 mW of clock power
(1.77 mW against 1.65 mW).

Power
-----

The power check of each level, at TT on the workload, read from its own
tables by ``scripts/power_table.py`` (mW, columns as in record "Release
1.1"):

=========  ========  ======  ========  =======  ========  =============  ==========  =====
level      power_mw  macros  estimate  Liberty  clk pins  combinational  sequential  clock
=========  ========  ======  ========  =======  ========  =============  ==========  =====
igs_slice  17.39     9.59    8.00      1.59     1.07      4.64           1.48        1.67
igs_est    16.46     12.19   11.00     1.19     0.67      1.34           1.16        1.77
igs_top    102.91    86.00   0.00      0.00     0.00      9.88           2.38        4.65
=========  ========  ======  ========  =======  ========  =============  ==========  =====

=========  ==============  ===========  =========
level      goal (mW)       release 1.1  release 1.2
=========  ==============  ===========  =========
slice      at most 19.5    17.32        17.39
estimator  at most 18.0    16.34        16.46
top        at most 112     102.45       102.91
=========  ==============  ===========  =========

Figures
-------

=================================  ============  ============  ============
figure (release runs)              slice         estimator     top
=================================  ============  ============  ============
setup, SS                          +8.7 ps       +31.1 ps      +16.8 ps
hold, FF                           +8.7 ps       +4.8 ps       +8.3 ps
hold, SS                           +12.9 ps      +21.7 ps      +23.9 ps
power, TT, workload                17.39 mW      16.46 mW      102.91 mW
static drop, VDD and VSS           0.43%, 0.42%  0.47%, 0.39%  0.78%, 0.75%
clock skew, own registers          40.6 ps       32.2 ps       52.3 ps
clock slew at TT (limit 60 ps)     28.7 ps       27.0 ps       22.5 ps
hold buffers                       4.44%         5.24%         5.00%
SLVT                               3.1%          0%            9.4%
utilization                        53.56%        52.14%        -
cells at synthesis                 18,753        16,720        31,202
=================================  ============  ============  ============

The estimator's hold at FF is +4.8 ps (release 1.1: +10.4 ps). Its flow
repairs hold with a 15 ps margin after the tree; the path of the sign-off
run was not read. The design's IR sum is 1.25% on VDD and 1.17% on VSS, against 3%.
The design has 122,934 cells at synthesis (4 x 18,753 + 16,720 + 31,202).

Spare cells and decap
---------------------

From ``make spares-slice spares-est spares-top`` on the final layouts:

=====================================  ============  ============  ====================
figure                                 slice         estimator     top
=====================================  ============  ============  ====================
clusters                               18            16            32
spare cells, ties included             252           224           448
spare area (share of logic)            24.93 um^2    22.16 um^2    41.99 um^2
                                       (0.93%)       (0.89%)       (0.88%)
farthest logic cell from a cluster     35.3 um       34.7 um       22.4 um (spine)
99% of the logic within                29.5 um       31.3 um       19.7 um (spine)
decap in the fill                      4,008.4 um^2  5,247.7 um^2  4,287.1 um^2
                                       (38.7%)       (40.3%)       (6.2%)
plain filler                           257.3 um^2    247.2 um^2    498.6 um^2
=====================================  ============  ============  ====================

Every cluster holds INVx1, BUFx2, two NAND2x1, NOR2x1 (two at the top),
AO22x1, two AOI21x1, two OAI21x1, XOR2x2 (two in the partitions), TIELOx1
and TIEHIx1. Decap shares are of the core. The top's 5,604 cells outside
the spine (port buffers and repeaters in the channels and edge bands) are
up to 119.9 um from a cluster. DRC and LVS pass at every level with the
decap cells in the fill; no kit decap cell was left out.

Flat timing
-----------

``make flat-timing`` over the three sign-off runs::

    PASS setup: slow func: worst 12.0 ps, total 0.0 ps
    PASS setup: slow shift: worst 44.2 ps, total 0.0 ps
    PASS hold: fast func: worst 6.1 ps, total 0.0 ps
    PASS hold: fast shift: worst 6.1 ps, total 0.0 ps
    PASS hold: slow func: worst 12.9 ps, total 0.0 ps
    PASS hold: slow shift: worst 12.9 ps, total 0.0 ps
    PASS skew_design: slow: 60.8 ps between the earliest and latest sink on clk, limit 100 ps
    PASS skew_design: fast: 43.7 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: slow: largest 494.5 ps, limit 595 ps
    PASS insertion: fast: largest 304.3 ps, limit 595 ps

The worst hold at FF lies inside the estimator, from
``u_est/u_readout/slice_word[172]`` into ``u_est/win_q`` (+6.1 ps, +4.8 ps
in the estimator's own run).

=========  ======  ========  ==========
group      budget  pin       against
           B(p)    measured  budget
=========  ======  ========  ==========
u_est      209.5   207.3     -2.2
u_slice_0  228.9   226.2     -2.7
u_slice_1  228.9   233.6     +4.7
u_slice_2  228.9   226.3     -2.6
u_slice_3  228.9   233.5     +4.6
top        470.0   -         -1.9 (mean sink 468.1)
=========  ======  ========  ==========

The boundary table of the functional mode, worst slack in ps:

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +75.3         +119.5        +110.4         +114.2         +33.1        +60.8
u_slice_0  +159.6        +105.0        +108.3         +264.9         +34.9        +135.3
u_slice_1  +183.4        +107.9        +136.3         +194.0         +55.7        +81.7
u_slice_2  +157.2        +132.9        +108.1         +229.1         +36.8        +115.2
u_slice_3  +161.8        +113.6        +115.7         +185.4         +44.9        +77.3
=========  ============  ============  =============  =============  ===========  ===========

Hold into the slices at FF went from +7.1 ps in release 1.1 to +34.9 ps,
since the slice's input pins are timed 25 ps early.

ECO tests
---------

The three planted cases of ``tests/cases/eco_*`` ran on this build's own
routed databases, from a worktree of the ECO stage at commit 41caf9f
(``ECO_BUILD`` the release build's ``build/``), each in its own folder
under ``build/eco/``. The release build stayed untouched. The slice case
ran beside the top's flow at 4 threads, the two top cases beside the top's
sign-off at 3 threads each.

The slice case (``eco_slice``) makes the readout ignore requests for bins
480 to 511. The netlist side found one changed register (``rd_en_q``) and
proved the patched base equal to the changed netlist at all 3,541 compare
points in 47 s:

=====================================  ==========================================
figure                                 ``eco_slice``
=====================================  ==========================================
spare cells used                       5: NAND2x1 (2), AOI21x1, NOR2x1, INVx1,
                                       1.0 to 27.4 um from their pins
nets rerouted                          12 (1 net removed)
router runs                            2 (two passes, then five)
time, routed database                  2,321 s (4 threads, beside the top's flow)
time, to GDS                           2,415 s
setup SS, hold FF, level               +8.4 ps, +8.6 ps (release: +8.7, +8.7)
flat setup SS, hold FF, hold SS        +11.7 ps, +6.1 ps, +12.8 ps (func)
=====================================  ==========================================

Its ``signoff run signoff/eco/igs_slice.toml --only
frozen,equiv,timing,bench,gatesim,routing,drc,lvs`` in its own ``--out``::

    PASS  frozen       7 of 7 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  routing      6 of 6 items passed, 281 s
    PASS  bench        9 of 9 items passed, 548 s
    PASS  gatesim      12 of 12 items passed, 677 s
    PASS  drc          3 of 3 items passed, 796 s
    SIGNOFF PARTIAL igs_slice-eco (not signed off): 15 passed; not run: lock, design, coverage, mutants, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

``frozen`` held base layers, placement, clock tree, ports, pins, pin order
and outline. The bench ran the case's own runs with ``+eco_slice``. Flat
timing on the changed slice's views (one view for all four instances, the
top's base unchanged) passed at SS and FF in both modes.

The stage needed two changes on this build. Its first run kept one V3 cut
spacing violation between the rerouted reset net ``_237_`` and its
neighbour ``g_lane[1].u_lane/net3762`` through three runs of two passes,
and sign-off's routing check failed on it (the other seven checks passed).
Destroying both nets' wires before each further run (565c197, reverted in
431bb65) gave the same violation, 484 router violations in all and two open
nets. With later runs of five passes (41caf9f) the second run cleared it:
sign-off's routing check, whose checker runs afresh on the final layout,
finds no cut spacing marker at all (in the failed run it had found this one
at each of its three tile sizes). The router's own report from that run
still lists the violation at the same place, and its count of the standing
clock-spacing violations doubles in a second call in the same session (324
in the first three passes, 162 after), so the stage's record of router
violations (``violations_on_rerouted_nets 1``) overstates what the layout
holds.

The two top cases (``eco_revision``, REVISION from 0 to 1 by tie cells
alone, and ``eco_top``, the index check skipping excluded subcarriers) were
routing on the top's database when this record was written.

Not run
-------

No other thread count was tried. The hand-off views' bad-input run
(``make check-handoff-bad``) and ``make spares-bad`` were not repeated on
this build. No release run was repeated with the committed
``runs/signoff.csv``, which is the file that the release runs compared with.
