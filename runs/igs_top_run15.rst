Top run 15: port chains laid out through the spine
===================================================

Top run 14 missed flat setup by less than 0.05 ps on ``scan_out[3]``, and
its record put the cause on the choice of reference register. That was only
the last few picoseconds. Reading where the path runs shows a larger cause:
the chain from the slice to the port goes the long way round.

The clean rebuild at 999afaa
----------------------------

Before the change, ``make all`` ran at commit 999afaa from a fresh clone with
an empty ``build/`` and ``NUM_CORES=7``, from 02:09 UTC, without a break. It
repeated slice run 13, estimator run 10 and top run 14 (the tree and
global-route databases are the same files, byte for byte), and every level
signed off in the one run::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks passed (floorplan, hold buffers, SLVT, IR sum,
``SCAN PASS: 5856 bits over 13 chains``, ``FOURSTATE PASS``) but flat timing,
which failed as in run 14::

    FAIL setup: slow func: worst -0.0 ps, total -0.0 ps
    make signoff: flat-timing failed

Cause
-----

The path leaves ``u_slice_1`` at its pin ``scan_out[1]``, at (220.0, 106.6) um
on the slice's south edge, and ends at the port ``scan_out[3]``, at
(145.6, 0) um under the middle channel. The way through the spine and down the
middle channel is 181 um. In run 14 the chain ran like this (top run 14,
``6_final.odb``, top timing through the slice view at SS)::

    u_slice_1/scan_out[1]   (220.0, 106.6)                    736.5
    wire18831 BUFx12f_SL    (228.2,  92.1)   spine           762.2
    wire18830 BUFx12f_SL    (288.1,  82.3)   east channel    813.1
    wire18829 BUFx12f_SL    (289.2,   8.1)   east channel    875.4
    output283 BUFx4f_SL     (219.0,   0.5)   south band      936.7
    scan_out[3]             (145.6,   0.0)                   966.1

That is 285 um of wire, with the output buffer 73 um from its port (the last
29.4 ps are the wire from it to the port). The three ``wire*`` buffers first
appear in ``5_1_grt.odb``: the repair after global routing placed them along
the net's global route, which crosses slice 3, and legalization moved them
into the nearest free rows, in the east channel. The output buffer was put at
(219.6, 0.9) um by global placement already, where any point of the net's
bounding box costs the same wire.

The chains of ``scan_out[2]``, ``[6]`` and ``[7]``, from slices 1 and 3, ran
the same way (298 to 320 um at global route against about 180 um).

Fix
---

``flow/igs_top/port_chains.tcl`` runs after the repair of the global-route
stage (``POST_GLOBAL_ROUTE_TCL``). It traces each output port on the north or
south edge back through its buffers to the first driver that is not a
buffer, and compares the chain's placed wire with the way through the spine
and the port's channel. A chain more than a fifth longer is laid out again
along that way: the first buffer stays 5 um from the driver, since a slice's
port buffer is a BUFx2, and the rest are spread evenly, the last 1.5 um from
the port. Only those buffers move in legalization, and the global router
routes their nets again before detailed routing. No cell is added or
resized.

At global route (run 15, ``5_1_grt.log``)::

    [INFO FLW-0812] Port chains: scan_out[2] runs 319.9 um against 180.3 um, 4 buffers to lay out, setup 58.4 ps
    [INFO FLW-0812] Port chains: scan_out[3] runs 319.2 um against 180.8 um, 4 buffers to lay out, setup 44.2 ps
    [INFO FLW-0812] Port chains: scan_out[6] runs 305.4 um against 179.8 um, 3 buffers to lay out, setup 81.2 ps
    [INFO FLW-0812] Port chains: scan_out[7] runs 297.8 um against 180.2 um, 3 buffers to lay out, setup 22.2 ps
    [INFO FLW-0815] Port chains: scan_out[2] laid out, setup 166.0 ps
    [INFO FLW-0815] Port chains: scan_out[3] laid out, setup 134.1 ps
    [INFO FLW-0815] Port chains: scan_out[6] laid out, setup 202.8 ps
    [INFO FLW-0815] Port chains: scan_out[7] laid out, setup 130.3 ps
    [INFO FLW-0814] Port chains: 14 buffers laid out, setup 10.4 ps

The design's worst setup at global route stays at 10.4 ps, on a generator
path that the change does not touch.

We first tried the same layout as an ECO on the routed database, with an
incremental global route and the detailed router after it. The detailed
router then worked over the whole die again (its first pass alone took
23 minutes on four threads, with 517 violations), so it costs as much as the
route stage. We stopped that run and moved the step ahead of detailed
routing, where it costs nothing extra.

Route and ECO
-------------

Top run 15 was made by the flow's route and finish stages with the
committed scripts and ``NUM_CORES=7``, on the tree database of the clean
rebuild at commit 999afaa (``4_cts.odb`` and ``5_1_grt.odb`` before the new
step are the same file, byte for byte, as in that rebuild and in the rebuild
of run 14). The detailed router ended with 0 violations after 66.6 minutes
(``5_2_route.log``).

The first sign-off of run 15 failed on one item::

    FAIL  electrical   11 of 13 items passed, 252 s
            fail slew/func/SS: 1 pins over; worst input173/Y 0.3314 ns (at most 0.32)

``input173`` is the BUFx2 behind ``scan_in[3]``. Global placement put it at
(218.1, 0.5) um, 74 um east of its port, and it drives ``u_slice_1``'s
``scan_in[1]`` across slice 3 alone, 50 fF. In run 14 the same net read
314.7 ps, 5 ps under the limit. The new routing of run 15 made it 2.5 fF
longer. The ECO on the routed database now also moves any driver within a
tenth of the slew limit to its SLVT twin, which has the same footprint and
needs no new wires, and undoes that if hold goes negative::

    [INFO FLW-0797] ECO: input173/Y to SLVT for its slew of 331.4 ps, now 286.3 ps
    [INFO FLW-0797] ECO: input172/Y to SLVT for its slew of 304.4 ps, now 263.2 ps
    [INFO FLW-0797] ECO: place15209/Y to SLVT for its slew of 300.1 ps, now 257.3 ps
    [INFO FLW-0794] ECO: 72 cells to SLVT in all, SLVT 3677 of 39134 cells (9.4%), setup 17.4 ps, hold 7.8 ps

``input172`` is the buffer of ``scan_in[2]``, which reaches ``u_slice_1``'s
``scan_in[0]`` the same way, and ``place15209`` the BUFx2 that fans the
estimator's ``rd_en`` out to the four slices.

The input chains of ``scan_in[2]`` and ``scan_in[3]`` have the same cause as
the output chains, a port buffer placed far from its port, but the step after
global routing handles only outputs. An input chain of one buffer cannot be
laid out along the spine without a stronger or a second buffer, which that
step does not add. This is left open, with 34 ps of slew margin on the SLVT
buffer.

Sign-off
--------

The second sign-off of run 15 (``signoff run signoff/igs_top.toml -D
top=...``, with the partitions' runs of record for the levels check) passed::

    PASS  electrical   13 of 13 items passed, 119 s
    PASS  drc          3 of 3 items passed, 1736 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks of the routed top pass as well: ``check_top`` (outline,
partitions, channels of 9.312 um, pin sides, routing layers), hold buffers
(5.15%), SLVT (3,677 of 39,134 cells, 9.4%), the IR sum (1.70% VDD and
1.80% VSS at most) and ``SCAN PASS: 5856 bits over 13 chains``. The
four-state check reads only the RTL and passed in the run at 999afaa.

===========================  ==============  ==============
figure (top sign-off)        run 14          run 15
===========================  ==============  ==============
setup, SS                    +5.2 ps         +17.4 ps
hold, FF                     +5.9 ps         +7.3 ps
power, TT                    152.97 mW       152.97 mW
static drop, VDD and VSS     1.20%, 1.10%    1.20%, 1.10%
clock skew, own registers    53.3 ps         51.4 ps
clock slew                   23.4 ps         23.0 ps
cell area                    4,720.4 um2     4,720.4 um2
wire length                  221,060 um      220,467 um
SLVT                         9.4%            9.4%
===========================  ==============  ==============

Flat timing
-----------

Flat timing (``scripts/flat_timing.tcl`` with ``FLAT_RUNS`` on run 15's
sign-off and the partitions' runs of record) passes at SS and FF in both
modes::

    PASS setup: slow func: worst 11.0 ps, total 0.0 ps
    PASS boundary_setup: slow func out_of u_slice_1: worst 116.2 ps
    PASS setup: slow shift: worst 67.6 ps, total 0.0 ps
    PASS hold: fast func: worst 2.6 ps, total 0.0 ps
    PASS skew_design: slow: 75.0 ps between the earliest and latest sink on clk, limit 100 ps

==============================  ============  ============
flat timing                     run 14        run 15
==============================  ============  ============
setup, SS, func                 -0.0 ps       +11.0 ps
setup out of ``u_slice_1``, SS  -0.0 ps       +116.2 ps
setup out of ``u_slice_3``, SS  +29.0 ps      +100.5 ps
setup out of ``u_est``, SS      +39.9 ps      +18.8 ps
setup, SS, shift                +64.9 ps      +67.6 ps
hold, FF, both modes            +1.4 ps       +2.6 ps
hold, SS, both modes            +25.1 ps      +24.8 ps
design skew, SS and FF          76.1, 66.7    75.0, 65.6
largest insertion, SS and FF    499.9, 321.2  498.2, 319.7
top registers against T         -1.6 ps       -2.3 ps
==============================  ============  ============

The boundary table of run 15:

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +126.4        +18.8         +47.3          +143.4         +2.6         +75.3
u_slice_0  +196.7        +97.1         +71.4          +234.0         +22.6        +103.3
u_slice_1  +103.6        +116.2        +91.8          +178.7         +38.5        +67.7
u_slice_2  +231.7        +88.6         +71.5          +221.5         +21.6        +113.0
u_slice_3  +130.4        +100.5        +58.3          +187.5         +16.0        +71.3
=========  ============  ============  =============  =============  ===========  ===========

The clock pins lie at +16.6 ps (estimator), -12.4, +3.7, -12.5 and +3.6 ps
(slices) from their budgets, within 25 ps.

The setup out of ``u_est`` fell from +39.9 to +18.8 ps. That path ends at
``scan_out[9]``, whose chain was not laid out (its wire is within a fifth of
the way through the spine). The new routing gave the net from ``place15204``
to ``output289`` 6.3 fF more, and the path 19 ps more delay. It still passes.

Not run
-------

``make signoff`` from a clean checkout of this commit has not been run. Run 15
was made from the tree database of the run at 999afaa, which the flow builds
the same way at this commit, since nothing ahead of the route stage changed.
The hand-off views were written from that run's databases (``check_handoff:
63 passed, 0 failed``), not from run 15.
