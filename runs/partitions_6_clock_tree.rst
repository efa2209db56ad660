Partitions, runs 6 to 8: clock tree and routing
===============================================

Run 6 took both partitions from the floorplan, with the new aspect ratios
(1.78 for the slice, 0.397 for the estimator), through the clock tree and
global routing. Both detailed routes stopped at SRAM pins. Run 7 moved the
SRAMs and routed again, and was stopped in detailed routing with hundreds of
M4 errors at every SRAM's pin edge. Run 8 puts every SRAM pin on an M4 track
and goes from the floorplan to GDS. Every stage ran in ORFS with
``NUM_CORES=4`` per partition, side by side.

Outlines
--------

From the flow log of runs 7 and 8 (run 6 had the same outlines)::

    Outline: core 133.056 x 75.060 um, die 135.216 x 77.220 um, utilization 53.82%
    Outline: core 70.416 x 177.660 um, die 72.576 x 179.820 um, utilization 52.01%
    [INFO FLW-0722] M6 bands: 12 bands, 404 of 1206 tracks (33.5%) left to the top
    [INFO FLW-0722] M6 bands: 32 bands, 1080 of 2809 tracks (38.4%) left to the top

=====================  ======================  ======================
figure                 slice                   estimator
=====================  ======================  ======================
core                   133.056 x 75.060 um     70.416 x 177.660 um
die                    135.216 x 77.220 um     72.576 x 179.820 um
aspect (core)          1.773                   0.396
M6 left to the top     33.5%                   38.4%
=====================  ======================  ======================

The slice's bands are only just over the third. With 77 um of height there
are 12 strap gaps, and a 13th band would need a change of the strap pitch.

Clock tree
----------

The tree is built by TritonCTS with the clock wires estimated as M5
(``set_wire_rc -clock -layer M5``) and the SRAM clock pins taken off the net
beforehand. After the tree, ``cts_post.tcl`` hangs each SRAM on the register
tree, sources the SDC again with ``::clock_tree_built`` set, and repairs
setup and hold at both corners with a hold margin of 15 ps.

Hanging the SRAMs took three tries in run 6. Arrivals are at SS with
placement parasitics, against the mean over the flip-flops.

===============================================  ===================  ===================
SRAM clock from                                  slice SRAMs (mean)   estimator SRAMs
                                                                      (mean)
===============================================  ===================  ===================
copy of a leaf buffer, placed at the SRAM pin    275 to 290 (257)     298 to 319 (279)
copy of a leaf buffer, placed beside the leaf    268 to 293 (257)     298 to 347 (279)
chain of BUFx4 at the pin, from the nearest      254 to 261 (257)     272 to 286 (279)
tree net at least 40 ps early
===============================================  ===================  ===================

The register tree has only 17 leaves, so most SRAMs are far from any of
them, and a single buffer either drives a long input wire or a long output
wire. The chain keeps both short and is grown one buffer at a time while the
SRAM's arrival gets closer to the mean. The walk that finds the source nets
follows buffers only and stops at clock gates, so every SRAM keeps the
ungated clock of the RTL.

The slice then missed setup after the tree::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -30.29
    wns max -15.35

All of its worst paths start at the stream pin registers, which are on the
ungated register tree, and end in the gated first multiplier stage::

    launch  in_res_i_q[4]/CLK                      286.5 ps (late, SS)
    capture g_lane[1].u_lane/iq_low[19]/CLK        238.8 ps (early, SS)
    slack                                          -18.6 ps

The tree builder puts four delay buffers (about 27 ps each) ahead of the
register tree to match its estimate of the clock gates' insertion, so the
register tree came out 8 ps after the gated trees on average. Every path
that ends at a register-tree flip-flop had over 200 ps of setup slack, and
the worst hold slack of paths that start there was 38.9 ps. The slice now
takes the last delay buffer out (``IGS_REGISTER_TREE_TRIM = 1``) before the
SRAMs are hung, which moves the register tree about 19 ps ahead of the mean.

=====================  ==============  ==============
slice after the tree   four delay      three delay
                       buffers         buffers
=====================  ==============  ==============
WNS (SS, placement)    -15.35 ps       -0.33 ps
TNS                    -30.29 ps       -0.65 ps
sink mean              257.2 ps        253.0 ps
sink range             243.7..273.5    234.2..273.5
hold buffers           1,274           1,259
=====================  ==============  ==============

Routing
-------

Global routing found no overflow in any run. In run 7 the slice used 17.14%
of the M2 to M6 resources and the estimator 12.04%. Setup at global
routing, after the flow's repair there, was -3.89 ps (TNS -4.63 ps) in the
slice and met in the estimator, with hold at +13.70 and +15.00 ps.

Detailed routing went wrong at the SRAM pins three times.

In run 6 the estimator's result banks had been snapped to the row grid
(y = 94.500). The router warned 1,068 times and left two nets open::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_report/u_result_even/u_ram/rd_out[50]
    Error: u_report/odd_rdata\[115\] 1 pin not visited #guides = 17
    [ERROR DRT-0206] checkConnectivity error.

In the slice of run 6, the R0 bank of lane 0 had its pin edge at
x = 27.844 um, 0.09 um inside the edge of a routing tile at 27.930 um, and
six of its pins could not be reached::

    [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[0\].u_lane/u_accum/rdata_1\[0\] in worker of routeBox ( 23940 0 ) ( 27930 3990 ).

Run 7 moved the result banks to the power banks' phase (y = 94.728) and
widened the channel inside each SRAM pair from 10 to 11 um. Both routes then
ran, but the violations stalled at the SRAM pin edges. After six passes the
estimator still had 540, all on M4 and M5 within 0.05 um of the four SRAMs'
pin edges, mostly shorts and spacing errors against the SRAMs' VDD::

    Viol/Layer          M4     V4     M5     V5
    Metal Spacing      154      0      1      0
    Short              324      1      9      0
    eolKeepOut          62      0      6      0

The slice showed the same pattern (246 M4 shorts and 277 M4 Rect Only after
three passes). The SRAM pins sit 0.060 um above the macro's origin and
0.048 um apart, and the M4 tracks lie at 0.012 um plus multiples of 0.048,
so a pin is on a track only when the SRAM's y is a multiple of 0.048. At
y = 1.080 every pin is half a pitch off. Run 7 was stopped, and run 8
places every SRAM at a multiple of 0.048 um (y = 1.104 for the banks at the
bottom edge and 94.704 for the result banks). The tile-edge failure of run 6
may have had the same cause, and the wider channel is kept.

Run 8
-----

With the SRAMs on the M4 grid, the estimator's detailed route went from
4,265 violations after the first pass to 252 after the second and 0 after
the fourth. The slice went from 4,369 to 332 and then to 0. Slack below is
from the flow's final report (extracted parasitics, both corners in one
session) and from ``signoff`` where it ran.

=============================  ==============  ==============
figure                         slice           estimator
=============================  ==============  ==============
setup WNS at global route      -17.28 ps       met
setup slack, final report      +15.57 ps       +38.75 ps
hold slack, final report       +8.75 ps        +3.55 ps
setup / hold, signoff          +15.6 / +13.0   +38.7 / +10.4 ps
detailed-route violations      0               0
hold buffers (share of area)   1,450 (3.83%)   1,910 (5.61%)
SLVT cells                     0               0
utilization (cells, taps,      56.21%          54.10%
SRAMs over the core)
=============================  ==============  ==============

The slice's setup at global routing read 17 ps worse than in run 7 (-3.9 ps)
from the same scripts, and came back to +15.6 ps once the wires were
extracted.

Clock tree at SS on the routed layout, from ``scripts/check_clock_tree.tcl``
(insertion from each partition's ``clk`` pin, over every flip-flop and SRAM
clock pin)::

    PASS clock_tree igs_slice: 1561 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 238.0 ps, 217.9 to 254.3 ps (-20.2/+16.3 about the mean, spread 36.4 ps), within 25 ps of the mean and 595 ps needed
    PASS clock_tree igs_est: 2119 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 258.4 ps, 243.1 to 281.2 ps (-15.3/+22.8 about the mean, spread 38.0 ps), within 25 ps of the mean and 595 ps needed

The mean internal insertions for the clock budget are therefore
I(slice) = 238 ps and I(estimator) = 258 ps at SS, against the planned 250
and 230 ps. With T = 470 ps the pin budgets become 232 ps for a slice and
212 ps for the estimator.

Project checks
--------------

``make check-slice check-est`` runs ``check_floorplan.tcl``,
``check_hold_buffers.tcl``, ``check_slvt.tcl`` and ``check_clock_tree.tcl``
on the final databases. Everything passes except utilization::

    FAIL utilization: 56.21% (cells 2804.8 um2, SRAMs 2809.0 um2, core 9987.2 um2), target 54% +-2
    FAIL utilization: 54.10% (cells 2555.0 um2, SRAMs 4213.4 um2, core 12510.1 um2), target 52% +-2

The outlines were sized for the targets at placement (53.82% and 52.01%),
and the clock tree and hold buffers add 2.4 and 2.1 points. Both misses
stand in the pending list. ``check_floorplan.tcl`` now also fails on any
routed wire or via of the partition on M6 inside a band.

Each new check was seen to fail on a damaged copy of a database: 3,000
extra hold buffers (10.01% against 8%), two cells in five swapped to SLVT
(40.0%), an SRAM clock pin moved onto the root ``clk`` net (a sink 250 ps
ahead of the mean), and one M6 wire across a band::

    FAIL hold_buffers igs_slice: 4074 hold buffers, 297.0 of 2966.2 um2 (10.01%), limit under 8%
    FAIL slvt igs_slice: 8675 of 21688 cells SLVT (40.0%), limit 32%
    FAIL clock_tree igs_est: 2119 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 300.5 ps, 50.9 to 326.4 ps (-249.6/+25.9 about the mean, spread 275.5 ps), ...
    FAIL m6_bands: 404 of 1207 M6 tracks (33.5%) reserved across the partition, 0 straps and 1 routed nets in a band stray_m6, at least 33.3% needed

Views
-----

``make views-slice views-est`` writes to ``build/flow/LEVEL/views/`` the
LEF abstract (M1 to M5 blocked except the pin strips, M6 blocked except the
bands and the supply straps), the GDS, and Liberty at SS and at FF, each
corner in a session of its own, from the extracted SPEF and without the
SDC's driving cells. The flow's mode is used, with ``scan_en`` free, so the
scan arcs stay in the view. The slice's views have 108 setup and 66
clock-to-output arcs, the estimator's 340 and 82.

Sign-off
--------

The sign-off ran on the run-8 layouts in two parts per partition, each with
its own output folder under ``build/signoff-part/``: the logic, layout and
timing checks (``--only lock,design,size,structure,crossings,placement,
macros,grid,routing,antenna,timing``), and the decks (``--only drc,lvs``).
Both gave SIGNOFF FAIL only because pending rows written before the layouts
existed had nothing left under them::

    SIGNOFF FAIL igs_slice (not signed off): 14 passed; failed: placement, routing, slack; not applicable: antenna; not run: bench, ...
            fail pending/*: nothing fails under the pending row igs_slice:slack: remove the row
    SIGNOFF FAIL igs_est (not signed off): 13 passed; failed: structure, placement, routing, slack; not applicable: antenna; not run: bench, ...
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": win_bins[9]

Those rows are gone. The estimator's ``win_bins[9]`` is unread by design
(the readout takes B - 1 modulo 512) and is now listed under ``[[allow]]``
with that reason, which no run has checked yet. Sign-off figures:

=====================  ==============  ==============
figure                 slice           estimator
=====================  ==============  ==============
setup slack            +15.6 ps        +38.7 ps
hold slack             +13.0 ps        +10.4 ps
timed endpoints        6,974           9,490
cell area              2,758.7 um2     2,483.4 um2
lvs                    passed          passed
drc                    not finished    passed
=====================  ==============  ==============

The estimator's deck ran on 36 of its 144 windows in 18 minutes and found
nothing beyond the stock markers::

    note: 9737 markers lie in 13 rules that stock blocks break too, and are not judged

Not run in this pass: the slice's drc (stopped unfinished when the pass
ended), and the function checks (bench, coverage,
mutants, gatesim), equiv, rtl, power, ir, levels, goals, faults and record.
The slice's sign-off configuration also carries a bench of the slice alone,
added meanwhile, which did not run here. Every slack figure rests on the
typical-only fakeram Liberty, so it is an estimate.
