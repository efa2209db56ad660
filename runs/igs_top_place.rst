Top placement
=============

These runs take the top from its netlist through floorplan, power grid, scan
stitching and timing-driven placement, at SS with the fast corner loaded for
hold, with the partitions as views written from their placed databases. The
target for this stage is a setup WNS of -50 ps or better on the top's own
paths at SS, with OCV and uncertainty. No run reached it.

Results
-------

Hold is at the fast corner with ideal clocks. DRC is not checked before
routing, and every run had a clean ``check_placement``. Area and utilization
are the top's own cells without taps, over the die less the partitions
(18,465 um2 in runs 1 to 3, 13,397 um2 in run 4). The overflow is global placement's last figure.

=====  ==========  =====================  ==========  ============  ========  ========  ===========  ==============  ===========
run    level       stage                  WNS (ps)    TNS (ps)      hold      overflow  DRC          area            cells
=====  ==========  =====================  ==========  ============  ========  ========  ===========  ==============  ===========
1      igs_top     3_place                -332.2      -202,775      -0.35     0.0989    not run      4,030.5 um2     33,219
2      igs_top     3_place                -141.8      -34,213       -2.52     0.0983    not run      4,054.8 um2     33,292
3      igs_top     3_4 (stopped)          -231.6      (n/a)         (n/a)     (n/a)     not run      (n/a)           (n/a)
4      igs_top     3_place                -145.5      -46,974       -5.40     0.0997    not run      4,062.1 um2     33,354
5      igs_top     3_place                -36.9       -4,625        -5.84     not kept  not run      not kept        not kept
6      igs_top     3_place                -6.5        -79           -5.19     not read  not run      not read        not read 
=====  ==========  =====================  ==========  ============  ========  ========  ===========  ==============  ===========

=====  ======================================================================
run    what changed, and the utilization of the free area
=====  ======================================================================
1      first run, LVT and RVT only, second netlist, partition views without
       register arcs (21.8%, spine 47.8%)
2      third netlist, SLVT offered to repair from the floorplan on, views
       with arcs (22.0%, spine 47.2%, SLVT 22.2% of the top's cells)
3      placement density 0.75 instead of 0.62, stopped once the starting WNS
       of the repair was known (-231.6 ps against -236.6 ps in run 2)
4      rerun partitions, views with the clock tree path set to zero, core
       one row pair inside the die, ``make -f flow/top.mk place-top``
       (30.3%, spine 49.1%, SLVT 22.5%)
=====  ======================================================================

Run 1
-----

The floorplan's own sizing pass could not bring the generators' paths in even
without wires::

    final |  0 | 5083 | 0 | 0 | 1769 | +0.1% | -185.104 | -77485.0 | -36510.9 | 536 | g_gen\[0\].u_gen.angle_acc\[23\]$_DFF_P_/D

After placement, buffering and repair the top stood at -332 ps. The partition
views of this run had no setup or clock-to-output arcs at all, because the
view script read only three of the five Liberty files of each threshold
voltage, and none with flip-flops. The boundary paths were therefore not
timed. The view script now reads all five and stops on a view without register
arcs (FLW-0745, seen to fire on a kit without the flip-flop libraries).

Run 2
-----

SLVT was added to the corner libraries of the floorplan and placement steps,
but not to synthesis, so that repair swaps only the cells of failing paths.
The floorplan's sizing pass then reached -6.3 ps before wires, and placement
ended at -141.8 ps with 22.2% of the top's cells in SLVT (limit 32%). The
worst paths all start at the one ``sos`` register of the input stage and end in
the generators' phase-to-amplitude logic::

    -141.8 ps  u_input.sos$_DFF_P_/QN -> g_gen[3].u_gen.sin_rising[0]$_DFF_P_/D
    -130.9 ps  u_input.sos$_DFF_P_/QN -> g_gen[4].u_gen.sin_rising[1]$_DFF_P_/D
    -127.4 ps  u_input.sos$_DFF_P_/QN -> g_gen[5].u_gen.angle_acc[13]$_DFF_P_/D
    -125.0 ps  g_gen[0].u_gen.building$_SDFF_PP1_/QN -> g_gen[0].u_gen.sin_rising[3]$_DFF_P_/D

On the worst path, three BUFx12f take ``sos`` from its register to the
generator in 190 ps, and 31 levels of logic follow (1,088 ps in all, against
946 ps required). One register feeds all eight generators along some 250 um
of spine, and repair cannot duplicate a register. The fix is in the RTL: a
copy of ``sos`` (and of the other controls of the recursion) registered next
to each generator, which the generator's run-ahead allows, and one more
pipeline stage in the phase-to-amplitude converter.

Run 2 also showed that the boundary paths were timed optimistically. Every
clock-to-output arc of a partition came out negative at the top, for example
``u_slice_2/rd_data[33]`` at -165.1 ps after the clock pin, against 243 ps
inside the slice. A view from a placed partition has no tree, so its clock
tree path is the delay of the one unbuffered clock net (484.5 ps in the
slice), and the top at ideal clocks took it off every clock-to-output arc.
The views now have the clock tree path set to zero while the partition has no
tree, so that the top sees the partition registers at the ideal edge, as it
sees its own.

Run 3
-----

A denser placement did not shorten the generators' paths. The repair started
at -231.6 ps against -236.6 ps in run 2, and the run was stopped. The density
stays at 0.62.

Run 4
-----

Run 4 is the whole chain from the committed files, on the rerun partitions
(die 369.36 x 184.68 um, channels 11.016 um, west band 2.16 um). The top's own
paths end where run 2 did, since the netlist is the same and the spine only
shorter::

    -145.5 ps  u_input.sos$_DFF_P_/QN -> g_gen[3].u_gen.sin_rising[4]$_DFF_P_/D
    -143.3 ps  u_input.sos$_DFF_P_/QN -> g_gen[1].u_gen.sin_rising[1]$_DFF_P_/D
    tns max -46974.12
    wns max -145.46

With the corrected views, the paths across the partition boundary all pass at
placement:

==========================================  ================================  ==========
boundary                                    worst endpoint                    slack (ps)
==========================================  ================================  ==========
slice to estimator (read data)              ``u_est/rd_data[154]``            +423.2
partition to top register                   ``u_seq.armed``                   +109.5
top port to partition (``rpt_ready``)       ``u_est/rpt_ready``               +210.2
partition to top port (scan out, 500 ps)    ``scan_out[1]``                   +19.6
==========================================  ================================  ==========

The supply vias onto the partitions were counted after the grid (FLW-0773:
163 and 156 M6 to M7 vias on the slices, 198 on the estimator), and no M5 or
M6 strap of the top lies over a partition. With the core one row pair inside
the die, the PDN-0195 warnings of runs 1 to 3 are gone.

Runs 5 and 6
------------

Run 5 kept the module hierarchy in synthesis (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``). Flattened, Yosys had merged each
generator's angle register into its sine table as a registered ROM, which put
the phase recursion and the table lookup into one cycle; the flat netlist has
88 ``sin_rising`` flip-flops, the hierarchical one none. The floorplan's
sizing pass then reached +0.08 ps without wires (against -185 ps), and
placement ended at::

    wns max -36.87
    tns max -4624.56
    worst slack min -5.84
    -36.9 ps  u_input/sos$_DFF_P_/QN -> g_gen[1].u_gen/step_const[17]$_DFF_P_/D

Its database was deleted by the rebuild that new partition views started, so
only these log lines remain. Run 6 is the same netlist on the partitions of
partition run 8, from ``make -f flow/top.mk place-top``::

    wns max -6.49
    tns max -79.06
    worst slack min -5.19
    -6.5 ps  u_input/sos$_DFF_P_/QN -> g_gen[1].u_gen/start_const[23]$_DFF_P_/D

The worst paths still start at the one ``sos`` register that all eight
generators share. A copy registered inside each generator was tried in the
RTL and changed the bench's reports in Verilator (short_symbols, workload and
drops failed), while the same copy of ``sos`` alone with the shared ``valid``
passed. The cause was not found before the change was withdrawn, so it stands
as an open weakness: a possible simulation race between the generators'
gated state registers and a register on the ungated clock.

Not run or not checked
----------------------

* Clock tree, routing, hold repair and the IR drop of the top grid. Hold at
  placement is with ideal clocks only.
* The scan chains were stitched (chain 10 and 11 of 1,259 flip-flops each on
  ``clk``, chain 12 of 67 on ``pclk``, order in ``scan_chains.txt``), but not
  shifted in simulation.
* In runs 1 to 3 the rails on the die's north and south edges lost their vias
  (PDN-0195), because the core was the whole die, and the outer rows had no
  ground. Run 4 has the core one row pair inside the die.
* The top's WNS target of -50 ps is missed by about 95 ps. The cause and the
  RTL change it needs are under run 2.
* The views are written to ``build/top-views``. The sign-off configuration of
  the top still names ``build/flow/igs_top/views``.

The picture ``igs_top_place.png`` was first drawn from run 4 and is now
that of release 1.1 (top run 18, commit c6ea663). It shows the partitions in blue, the top's
cells in red and the taps in grey.
