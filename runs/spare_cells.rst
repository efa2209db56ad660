Spare cells: slice run 16, estimator run 12, top run 19
=======================================================

These runs add the spare cell clusters ("Floorplan" document, section
"Spare cells") to release 1.1. Each level started from a copy of its flow
folder of the release 1.1 build, whose netlists and floorplans are those of
this branch, and ran again from placement on with ``NUM_CORES=4`` (the
release ran with 7). The slice and the estimator ran to GDS with the flow's
``clean_place``, ``do-place``, ``do-cts``, ``do-route``, ``do-finish`` and
``do-gds``. The top ran its floorplan (with the new revision hook) and its
placement only, on the release 1.1 partition views. The spare scripts'
messages carried the numbers FLW 769 and 773 in these runs and have been
renumbered since, which changes nothing else.

Spares
------

=====================================  ==========  ==========  ===========================
figure                                 slice 16    est. 12     top 19 (placed)
=====================================  ==========  ==========  ===========================
clusters (on tiles, at control logic)  18 (8, 10)  16 (7, 9)   32 (14, 18)
spares, ties included                  252         224         448
spare area                             24.93 um^2  22.16 um^2  41.99 um^2
share of the logic area                0.93%       0.89%       1.01%
farthest logic cell                    35.0 um     34.5 um     24.3 um (spine)
99% of the logic within                28.7 um     31.3 um     19.6 um (spine)
decap                                  4,025.8     5,261.5     not routed
                                       um^2        um^2
plain filler                           256.2 um^2  244.3 um^2  not routed
=====================================  ==========  ==========  ===========================

Every cluster holds a spare of every function, so the distance is the same
for each. At placement the share was 1.00 to 1.01% in every level. The
clock tree and hold repair then add 9% (slice) and 12% (estimator) to the
partitions' logic. The top's
clusters all lie in the spine, and the 4,596 cells outside it (port buffers
and repeaters in the channels and edge bands) are up to 121.3 um from one
(``input167``). The pictures ``igs_slice_spares.png``,
``igs_est_spares.png`` and ``igs_top_spares.png`` show the placed cells in
red and the spares in green.

The spare record (``make spares-slice`` and the same for the others, here on
the top's ``3_place.odb``) passes at every level. The detailed placer found
no violation, and the project's checks of the routed partitions pass:

=============================  ===================  ===================  ===================  ===================
check                          slice 15 (release)   slice 16             estimator 11         estimator 12
=============================  ===================  ===================  ===================  ===================
utilization, logic             53.34%               53.40%               52.07%               52.06%
hold buffers                   3.69%                3.87%                5.34%                5.34%
SLVT                           3.2%                 3.9%                 0%                   0%
sinks about the mean           -19.8/+20.4 ps       -20.3/+20.6 ps       -18.7/+16.9 ps       -16.5/+19.7 ps
=============================  ===================  ===================  ===================  ===================

Timing
------

``signoff run signoff/NAME.toml --only design,structure,equiv,timing`` on
both partitions, against the release 1.1 sign-off runs:

=====================  ==================  ==================  ==================  ==================
slack, func mode       slice 15 (release)  slice 16            estimator 11        estimator 12
=====================  ==================  ==================  ==================  ==================
setup at SS            +8.03 ps            +9.18 ps            +32.92 ps           +31.95 ps
hold at SS             +0.05 ps            +14.32 ps           +17.87 ps           +23.23 ps
hold at FF             +2.42 ps            +8.59 ps            +10.39 ps           +8.96 ps
=====================  ==================  ==================  ==================  ==================

The flow's own final report of the slice gives +9.18 ps of setup at SS and
+2.44 ps on its hold path at FF (release 1.1: +8.03 ps and +5.23 ps). The
slice's thin hold margin of release 1.1, at its input pin ``in_res_q[6]``,
is gone in run 16. That comes from the new placement and repair at four
threads, not from the spares, which sit on no timed path.

Every check of those runs passed (11 at each level). ``structure`` lists no
undriven net, constant output or unread input beside the estimator's one
listed input, though the final netlists hold every spare (for example
``NAND2x1_ASAP7_75t_L spare_0_nand2_0 (.A(spare_0_low), ...)``) with its
outputs open. ``equiv`` proves all 1,557 registers and 64 outputs of the
slice equal to the synthesized netlist. No ``[[allow]]`` entry was needed.

Two more runs of the slice's sign-off took the layout and power checks.
``--only placement,macros,grid,routing,antenna,drc,lvs,gatesim`` passed
every check it ran (antenna is not applicable in this kit), with a cell
area of 2,702.2 um^2, which counts the spares. ``--only power,ir,goals``
gave 17.35 mW on the workload (release 1.1: 17.32 mW, goal 19.5 mW) and a
static drop of 0.39% on VDD and 0.42% on VSS (release 1.1: 0.39% and
0.42%). Its ``goals`` check stopped on the die area goal, which that run
had no figure for, since the placement check that measures it was left
out. The layout run above measured 10,824 um^2 against at most 10,825.

The estimator's ``--only placement,macros,grid,routing,drc,lvs,power,ir``
passed every check, with a cell area of 2,503 um^2, 16.31 mW on the
workload (release 1.1: 16.34 mW, goal 18.0 mW) and a static drop of
0.52% on VDD and 0.65% on VSS (release 1.1: 0.52% and 0.55%, limit 1.5%).
Its benches on the netlists were not run.

Bad inputs
----------

``make spares-bad`` spoils one spare of the routed slice in four copies, and
the record fails on each::

    spares-bad untie: FAIL spares: igs_slice: 18 clusters, 252 spares, 0.93% of the logic area, 2 faults {spare_0_nand2_0 not dont_touch} {spare_0_nand2_0/A not tied}
    spares-bad remove: FAIL spares: igs_slice: 18 clusters, 251 spares, 0.93% of the logic area, 1 faults {spare_0_nand2_0 missing}
    spares-bad clock: FAIL spares: igs_slice: 18 clusters, 252 spares, 0.93% of the logic area, 6 faults {spare_0_nand2_0 not dont_touch} {spare_0_nand2_0/A on clock net clk} ...
    spares-bad chain: FAIL spares: igs_slice: 18 clusters, 252 spares, 0.93% of the logic area, 5 faults {spare_0_nand2_0 not dont_touch} {spare_0_nand2_0/A shares net g_lane\[0\].u_lane/_00141_ with g_lane\[0\].u_lane/closed_q\[22\]$_DFF_P_/SI} ...

The database itself refused the first attempt to disconnect a spare input
(ODB-0370, the instance is ``dont_touch``), so the spoiling script clears
the flag first.

Revision tie cells
------------------

The top's floorplan logged ``Revision: 0 cells under dont_touch``, since
the REVISION register is not in this branch's RTL. The hold was tried on the
slice's synthesized database, whose one TIELO stands for a revision cell:
``repair_tie_fanout`` replaced it by two new ties named after its loads
(``_645__1``, ``_646__2``), and kept it, with its name, once it was set
``dont_touch``. An RVT tie was left alone by that step in either case,
because the flow's tie cell is LVT.
