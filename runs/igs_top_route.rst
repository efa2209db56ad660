Top clock tree and routing
==========================

These runs take the top from synthesis to GDS on the views of the routed
partitions (partition runs 9 to 12), with ``NUM_CORES=7``. The views are
written one corner per session from each partition's final database and
parasitics, with no driving cell on the ports, and each gives the
partition's mean internal insertion, which the top's clock script turns
into a pin budget ("Clock latency budget" document).

Run 7
-----

Placement first went wrong twice.

* With views from routed partitions, ``u_slice_1/scan_en`` missed by 723 ps:
  the view's setup arc carries the partition's whole scan enable tree, and
  the top's flow constraints had no multicycle on ``scan_en``, which the
  partitions' own constraints have. The same multicycle, with its reason, is
  now in the top's flow mode.
* An ideal latency of minus the partition's insertion on each partition clock
  pin, meant to line the partitions' registers up with the top's at the ideal
  edge, counted that insertion twice, because OpenSTA already takes the view's
  ``max_clock_tree_path`` off an ideal clock (``macro clock tree delay`` in the
  path report). It was taken out again.

The third placement reached -34.8 ps, all of it on ``u_input/sos`` into the
generators. The first clock tree script then ran, and its report::

    [INFO FLW-0785] Clock tree built: 2432 top flip-flops, mean 478.1 ps, 460.8 to 502.8 ps, spread 42.1 ps
    [INFO FLW-0786] Clock tree built: u_est pin at 226.2 ps, budget 215.3 ps (+10.9)
    [INFO FLW-0786] Clock tree built: u_slice_0 pin at 249.8 ps, budget 239.5 ps (+10.3)
    [INFO FLW-0786] Clock tree built: u_slice_1 pin at 253.2 ps, budget 239.5 ps (+13.7)
    [INFO FLW-0786] Clock tree built: u_slice_2 pin at 249.6 ps, budget 239.5 ps (+10.1)
    [INFO FLW-0786] Clock tree built: u_slice_3 pin at 228.8 ps, budget 239.5 ps (-10.7)

Before the leaf balance the top's flip-flops spread over about 90 ps, with
the leaves three to four buffer levels apart, and one leaf buffer at the west
end of the spine took 107 ps. After it the spread was 42 ps.

Timing repair after the tree did not converge and was stopped at -70 ps
(TNS -43 ns). Two causes were found:

* ``scan_en`` reaches the APB bridge's registers, and in the flow it is timed
  against ``clk``, so those paths counted as clk to pclk crossings, whose 1 ns
  bound outranks the multicycle (-177 ps). The flow mode now drops their setup
  check, with its reason; sign-off times them in shift mode.
* ``u_input/sos`` to the generators missed by 117 ps with the tree built. The
  ``sos`` register fans out to all eight generators (about 240 ps of buffers),
  and in each generator the restart value entered every adder of the phase
  recursion, about 20 levels of logic before the register.

The second cause called for an RTL change. For run 8 each generator
computed its next state twice, once for a running subcarrier and once for a
restart, and ``sos`` only selected between them, so the ``sos`` path was the
fanout and one multiplexer. Run 9 replaced that change (below). The change is a Shannon expansion of the old next-state
logic. A Yosys equivalence run (``equiv_make``, ``equiv_simple``) proved the
old and new ``igs_zc_gen`` equal register by register, with the clock gates
held open (their enables did not change), and failed on a copy with one
restart operand swapped (36 unproven cells). All twelve bench runs and the
top's unit tests passed on that RTL.

Run 8
-----

Run 8 has the generators with two next states and goes from synthesis to
GDS. Placement with ideal clocks reached -4.6 ps (TNS -68 ps).
Leaf centering moved 46 leaf buffers, and the clock script reported::

    [INFO FLW-0785] Clock tree built: 2432 top flip-flops, mean 474.1 ps, 459.9 to 498.9 ps, spread 39.1 ps
    [INFO FLW-0786] Clock tree built: u_est pin at 227.3 ps, budget 215.3 ps (+12.0)
    [INFO FLW-0786] Clock tree built: u_slice_0 pin at 250.6 ps, budget 238.6 ps (+12.0)
    [INFO FLW-0786] Clock tree built: u_slice_1 pin at 254.2 ps, budget 238.6 ps (+15.6)
    [INFO FLW-0786] Clock tree built: u_slice_2 pin at 250.2 ps, budget 238.6 ps (+11.6)
    [INFO FLW-0786] Clock tree built: u_slice_3 pin at 229.9 ps, budget 238.6 ps (-8.7)

Repair after the tree ended at -3.2 ps (TNS -8 ps) with hold at +14.8 ps
against the 15 ps margin. Global routing had no overflow, but its repair
started from -53.7 ps on 928 endpoints and stopped at -36.6 ps after 17
minutes (1,764 cells moved to another threshold voltage, 238 buffers, 136
hold buffers). Detailed routing took about 20 iterations from 15,273
violations to none, most of them at the west pins.

Three stages of the finish failed and were fixed in the configuration:

* The filler step stopped on rows with SLVT cells (``DPL-0050 No fillers
  found for SLVTN``), since only LVT and RVT fillers were offered.
* The GDS merge found no layout for the partitions, which were not among the
  GDS files to merge.
* The clock script had named its trunk and leaf buffers like the nets they
  drive, and sign-off's netlist reader stopped on ``clock_leaf_1`` (a cell
  and a signal of one name). The script now names them apart, and the ECO
  stage renames such instances on an existing database (260 here).

The ECO on the routed database then read::

    [INFO FLW-0791] ECO: setup -16.2 ps, hold -14.8 ps before
    [INFO FLW-0793] ECO round 1: 7 failing paths, 15 cells to SLVT, setup -16.2 ps, hold -14.8 ps
    [INFO FLW-0794] ECO: 15 cells to SLVT in all, SLVT 5774 of 52037 cells (11.1%), setup -16.2 ps, hold -14.8 ps

The cells of the failing paths were already SLVT, so the swap could not
help, and the one hold miss needs a delay cell, which a swap-only ECO does
not place.

Sign-off of run 8
-----------------

The full ``signoff run`` of the top (at ``-j 8``) ends::

    SIGNOFF FAIL igs_top (not signed off): 11 passed; failed: size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, electrical, record; open: gatesim, routing, power, ir, drc, lvs, slack, clocks, levels

Equiv, rtl, crossings, placement, macros, grid and antenna failed only on
their stale pending rows (every item passed), and structure on ten unread
APB inputs, which now stand under ``[[allow]]`` with their reasons. The real
misses, each in ``signoff/pending`` with its figure:

* size: 38,091 cells against 36,000, from the generators' two next states.
* slack: setup -16.2 ps on 4 endpoints in generator 5, hold -20.2 ps at FF
  on one scan input, whose capture leaf at the west edge takes 112 ps.
* clocks: 81.2 ps of clock slew at TT on two pins of ``u_regs``.
* routing and drc: corner spacing, minimum area and V1 enclosure markers in
  the spine that the detailed router did not report, and one M2 shape
  missing from the GDS (also the lvs miss).
* gatesim: every run fails on the final netlist and passes on the
  synthesized one, whose equivalence sign-off proved.
* electrical: ``scan_in[12]`` has no port buffer.
* power and ir could not run without a passing workload on the final
  netlist, and levels waits for the partitions' mutant bars.

The bench, coverage (100% at the top), mutants, design, corners, parasitics,
constrained, exceptions, sdc and goals checks passed.

Project checks of run 8
-----------------------

``scripts/check_top.tcl`` passed every item: die 373.680 x 186.840 um (2:1),
channels of 9.312 and 9.264 um, 260 pins on their edges, and no signal on M8
or M9. Hold buffers are 3.68% of the top's cell area (3,071 cells) and SLVT
11.1% of its cells. The check was seen to fail on the unrouted tree database
(no routed net) and on a copy with ``u_slice_1`` moved 5 um east (channel of
14.312 um, partition no longer FIRM).

Run 9 (a registered copy of ds_sos per generator)
--------------------------------------------------

Run 8 put the top over sign-off's size bar, and its setup misses sat on
paths whose cells were already SLVT. Run 9 keeps the old generators and gives
each one its own copy of the edge 1 ``ds_sos`` register, in a module of its
own (``igs_flag_copy``) so that synthesis does not merge the eight copies.
The copies equal the shared register at every cycle, and the bench and the
top's unit tests pass. This is the frozen RTL, and run 9 is the top of
record. It ran with the configuration of run 8, except that its clock
buffers still carried the old names, which its ECO stage renamed (508).

==============================  ============  ============
figure                          run 8         run 9
==============================  ============  ============
top cells at synthesis          41,691        30,848
placement, WNS / TNS            -4.6 / -68    -2.3 / -10
after the tree, WNS / TNS       -3.2 / -8     -11.5 / -103
router violations, final        0             0
sign-off setup, worst           -16.2 ps      met
sign-off hold at FF, worst      -20.2 ps      -13.3 ps
hold buffers, SLVT              3.68%, 11.1%  5.15%, 6.2%
clock slew at TT, worst         81.2 ps       73.4 ps
==============================  ============  ============

The register chain of run 9 came out at its shortest (one buffer) and still
put the top's own registers 28 ps after T in the tree script's estimate
(32.2 ps flat), because the roots hang on a trunk stage near the middle of
the spine. A root fed from an earlier stage is the fix for the next run.

Its full sign-off run (in a second checkout of the same commit, so its lock
check was not applicable) ends::

    SIGNOFF FAIL igs_top (not signed off): 17 passed; failed: size; open: gatesim, routing, power, ir, drc, lvs, slack, clocks, electrical, levels, record

Size failed only on its stale pending row, which is gone. The misses are
those of run 8 less size and setup, each in
``signoff/pending``: hold at FF on the same scan input, two clock pins over
60 ps of slew at TT, the routing and DRC markers in the spine and three M2
shapes missing from the GDS, the final-netlist bench, ``scan_in[12]``
without a port buffer and one net over the slew limit, and the levels,
power, ir and record checks that wait on those. The project checks of the
top all pass (``check_top.tcl``, hold buffers 5.15%, SLVT 6.2%).

The scan shift through all 13 chains of the routed design, top and
partitions together in Icarus at 100 MHz, passed on run 8 (``SCAN PASS: 5812
bits over 13 chains``, chains of 777, 776, 1056, 1055, 1215 and 75 flip-flops)
and on run 9 (``SCAN PASS: 5856 bits over 13 chains``, the top's two ``clk``
chains 1,219 long with the eight new registers). The script fails when a
chain it is given does not exist (``SCAN FAIL: ... has no chain 5``).
