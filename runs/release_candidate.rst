Earlier release candidate: the clean rebuild of 31680f4
=======================================================

This was the first candidate for release 1.0, and it was not released.
Commit 31680f4 was built by ``make all`` (``make signoff``, ``make handoff``
and ``make check-handoff``) in one pass from a fresh clone with an empty
``build/`` on 2026-12-26, from 16:09 to 19:04 UTC, with ``NUM_CORES=7`` for
every flow, followed by ``signoff run signoff/NAME.toml --release`` at every
level. Its flow scripts are those of commit 73af41d, which added the SLVT
swap of the partitions' clock pin drivers to the top's ECO. It was not signed
off: the slice's control mutants and flat setup on one scan output stayed
open, and a release counted only the top-level bench for the partitions'
mutants. Release 1.0 is described in its own record.

The partitions repeat slice run 13 and estimator run 10 figure for figure
(the flow repeats at a fixed thread count). The top is top run 13, which is
run 12 up to routing and differs from it in the ECO only.

Verdicts
--------

``make signoff``, four phases on 15 cores::

    SIGNOFF OPEN igs_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN igs_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
    make signoff: flat-timing failed
    SCAN PASS: 5856 bits over 13 chains
    FOURSTATE PASS: 1091 samples known

The project's checks of the partitions and the top and the design's IR sum
pass. Flat timing fails on one path (below). ``make check-handoff`` reads
back every view (``check_handoff: 63 passed, 0 failed``).

The release runs (the partitions at ``-j 4`` each beside the top's flow, the
top at ``-j 14`` after ``make all``)::

    SIGNOFF FAIL igs_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL igs_est (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL igs_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The top's levels check reads the partitions' release runs, which fail. At a
release only the design's own bench counts for mutants, and for a
partition that is the top-level bench, which catches 12 of 20 control
mutants of the slice and 13 of 20 of the estimator against 14. The
estimator's own bench raises its figure to 15 of 20 in the ordinary run.

==========================  ===========  ===============================
part                        time (UTC)   result
==========================  ===========  ===============================
partition flows and views   16:09-16:36  slice and estimator to GDS
partitions' sign-off        16:36-16:53  slice OPEN, estimator PASS
top flow, beside them       16:36-18:29  top to GDS
top sign-off (``-j 14``)    18:29-18:49  OPEN on levels
project checks              18:49-18:53  flat timing fails
hand-off views, read-back   18:53-19:04  63 read-backs pass
release runs                16:58-17:12  slice, estimator FAIL
                            19:05-19:25  top FAIL on levels
==========================  ===========  ===============================

Top run 13
----------

Placement, tree and routing repeat run 12 (the same scripts and views): the tree met every budget
at placement parasitics, global routing had no overflow and the router ended
with 0 violations. The ECO first moved the five partition clock pin drivers
to SLVT and then 76 cells on setup paths::

    [INFO FLW-0791] ECO: setup -21.5 ps, hold 7.7 ps before
    [INFO FLW-0801] ECO: 5 partition clock pin drivers to SLVT (clock_u_est_buffer_0, clock_u_slice_0_buffer_0, clock_u_slice_1_buffer_0, clock_u_slice_2_buffer_0, clock_u_slice_3_buffer_0), setup -14.4 ps, hold 7.7 ps
    [INFO FLW-0794] ECO: 76 cells to SLVT in all, SLVT 3661 of 39134 cells (9.4%), setup 17.8 ps, hold 7.7 ps

Sign-off reads setup +16.6 ps at SS (run 12: +9.5), hold +7.7 ps at FF,
static drop 1.20% on VDD and 1.10% on VSS, power 153.0 mW at TT, clock slew
23.8 ps and 0 DRC markers beyond those that stock blocks make.

Flat timing
-----------

Every figure of flat timing passes but one: setup in the functional mode at
SS, -7.1 ps on ``scan_out[3]`` from ``u_slice_1``'s last flip-flop of chain
1 (release build of f242499: -6.7 ps). The SLVT pin drivers did not close
it. The path, from ``build/check/flat_slow_func.log``::

    34.6  256.8 ^ clock_u_slice_1_buffer_0/Y (BUFx2_ASAP7_75t_SL)
    43.0  299.8 ^ u_slice_1/clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
     ...
     0.8  511.4 ^ u_slice_1/g_lane[1].u_lane/u_accum/write_data[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   123.7  635.1 v u_slice_1/g_lane[1].u_lane/u_accum/write_data[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   101.4  736.5 v u_slice_1/scan_out_buffer_1/Y (BUFx2_ASAP7_75t_L)
     ...
    29.4  970.0 v scan_out[3] (out)
          962.8   data required time
           -7.1   slack (VIOLATED)

The slice's views are written with a sharp edge at ``clk``. In flat timing
the slice's first clock buffer sees the slow edge of the BUFx2 that the top's
tree trim leaves at every slice pin, and the slice's insertion reads about
15 ps longer than in the view. We showed this on the slice alone, in a
scratch session set up as the view script sets it up (sign-off's netlist and
SS parasitics, the constraints without driving cells), with the edge at
``clk`` set by ``set_input_transition``:

==================================  =============  =====================
edge at ``clk``                     0 ps (view)    53 ps (flat, at the
                                                   BUFx2 SLVT, 9.1 fF)
==================================  =============  =====================
``clkbuf_0_clk``                    28.7 ps        42.4 ps (flat: 43.0)
``clk`` to ``scan_out[1]``          445.6 ps       460.0 ps
==================================  =============  =====================

The SLVT twins gained 7 ps at slice 1's pin
(256.8 ps, against 263.8 ps in the f242499 build). The port's output delay
counts from the design's mean clock arrival, however, and the five faster
drivers pulled that mean forward as well, so the slack stayed near -7 ps
while the top's own timing through the views went from +9.5 to +16.6 ps.

We then timed stronger drivers on the release netlists in sta, with scratch
copies of the flat timing script that each add one ``replace_cell`` line
after the constraints. The copies are not kept, and no database was
changed:

===========================================  ============  ===============
change at the slice pins                     setup, SS     hold, FF
===========================================  ============  ===============
none (release)                               -7.1 ps       +1.1 ps
``buffer_0`` of all four to BUFx3 SLVT        +3.5 ps       -3.1 ps
``buffer_0`` of all four to BUFx4 SLVT        +0.5 ps       -0.0 ps
``buffer_1`` of slices 1 and 3 to SLVT       -2.0 ps       -0.2 ps
``buffer_1`` of all four slices to SLVT      -2.0 ps       -0.2 ps
===========================================  ============  ===============

Hold at FF is the unregistered ``rpt_ready`` into
``u_est/u_report/read_slot[1]``. Its input delay is taken from the mean
clock arrival of the whole design, which an earlier slice clock pulls
forward. A faster slice clock therefore trades the scan output's setup
against that hold, and none of these changes meets both. The fix that
follows is to write the partition views with the edge that the top's pin
driver gives, so that the top's tree and repair see the slice's real
insertion, and to give ``rpt_ready`` hold margin at the top. Both need a
new top flow and were not run in this release.

We checked the first half of that fix on the release databases. A slice
view at SS written by a scratch copy of the view script with
``set_input_transition 53`` on ``clk`` was read into sta with the top's
final netlist, its SS parasitics and its functional constraints. Through
that view the top reads 479.6 ps from slice 1's pin to
``u_slice_1/scan_out[1]``, against 479.7 ps in flat timing and 465.1 ps
through the release view. Only the delays are compared here, because the
scratch session takes its port reference differently from sign-off and its
slack figures are not sign-off's.

The rest of flat timing at SS and FF in both modes:

========================  ===========  ===========
figure                    SS           FF
========================  ===========  ===========
setup, func               -7.1 ps      not judged
setup, shift              +67.1 ps     not judged
hold, func and shift      +24.6 ps     +1.1 ps
design skew               77.1 ps      67.1 ps
largest insertion         501.8 ps     321.7 ps
top registers against T   +0.2 ps      -
========================  ===========  ===========

The SLVT drivers brought every slice pin about 6.5 ps earlier at SS, which
raised the design's skew from 68.9 to 77.1 ps. The pins lie at -14.2, +3.8,
-14.2 and +3.7 ps from the slice budget and the estimator's at +17.2 ps,
all within 25 ps.

Not run in this release: other mutant draws (``--seed``), and the view and
``rpt_ready`` fix above.
