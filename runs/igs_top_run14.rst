Top run 14: partition views with the pin driver's edge
======================================================

The earlier release candidate (commit 31680f4) missed flat setup by 7.1 ps on ``scan_out[3]``, a path out of
``u_slice_1``. Its record showed the cause on the slice alone: the views were
written with a sharp edge at ``clk``, while the top's tree trim left a BUFx2
at every slice pin, whose 53 ps edge slows the slice's root buffer and every
arc behind it by about 14 ps. Run 14 is the first top built on views that
carry the edge of the top's pin driver.

The fix (commit 196a78c)
------------------------

* ``flow/scripts/clock_entry.tcl`` puts a BUFx4_ASAP7_75t_L at the
  partition's ``clk`` pin, in a session of one corner, and records the edge
  it gives there and the mean insertion. ``views.tcl`` then writes the view
  with that edge as ``set_input_transition``:

  ==========  =======  =======  =======
  level       SS       TT       FF
  ==========  =======  =======  =======
  igs_slice   36.3 ps  25.3 ps  19.8 ps
  igs_est     38.4 ps  26.7 ps  20.9 ps
  ==========  =======  =======  =======

  The slice's clock to ``scan_out[1]`` in the SS view went from 439.6 to
  449.8 ps at the smallest load, and the estimator's ``rpt_ready`` hold at FF
  from 88.6 to 93.1 ps. The mean insertions did not change (231.2 and
  257.5 ps at SS), because they were already taken with that driver.
* The top's tap trim keeps the pin driver between BUFx4 and BUFx12f, so the
  real edge is never slower than the views assume, and then trims the
  buffer ahead of it.
* The ECO no longer moves the pin drivers to SLVT.

We judged the change at global route first, with a scratch top built on the
release partitions and the new views (``build/exp/top``). It repeated the
placement and the register branches of that candidate exactly, the tap trims
were those below, and global routing had no overflow, with repair at
15.1 ps setup and 15.0 ps hold against margins of 15 ps.

The clean rebuild
-----------------

``make all`` ran at commit 196a78c from a fresh clone with an empty
``build/`` and ``NUM_CORES=7``, from 21:08 UTC. The partitions repeated
slice run 13 and estimator run 10 figure for figure, and the top's placement,
tree and global route repeated the scratch run. The tree at placement
parasitics::

    [INFO FLW-0784] Clock tree: u_est tap ends on BUFx12f_ASAP7_75t_L after none, 4.5 ps from its budget
    [INFO FLW-0784] Clock tree: u_slice_0 tap ends on BUFx4_ASAP7_75t_L after BUFx4_ASAP7_75t_L, 9.2 ps from its budget
    [INFO FLW-0784] Clock tree: u_slice_1 tap ends on BUFx4_ASAP7_75t_L after BUFx4_ASAP7_75t_L, 3.0 ps from its budget

Slices 0 and 2 stay 9.2 ps early. Their chain of six BUFx4 reaches 227.7 ps
and a seventh buffer overshoots, and no drive strength of any chain buffer
from BUFx2 to BUFx12f lands nearer (we tried every stage in a scratch
session on the tree's database). Only a BUFx2 at the pin would, which the
views now rule out.

The router ended with 0 violations. The ECO found the routed top at
+3.9 ps setup and moved 66 cells to SLVT::

    [INFO FLW-0791] ECO: setup 3.9 ps, hold 7.0 ps before
    [INFO FLW-0794] ECO: 66 cells to SLVT in all, SLVT 3671 of 39134 cells (9.4%), setup 8.1 ps, hold 7.0 ps

It stopped after one round, because every cell left on the failing paths
was SLVT already.

Sign-off
--------

``make signoff`` ran the partitions' sign-off beside the top's flow. Both
failed on sign-off's record check alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 72 recorded figures were not measured: all_levels_cells, bench_max_symbol_cycles, ...

``runs/signoff.csv`` is sign-off's own record of its main figures. Our
``make figures`` had rewritten it at commit 81ca997 with every figure of the
release runs. We put back the file as sign-off last wrote it, ran
``signoff run signoff/NAME.toml --record`` for both partitions on the same
databases (21:55 to 22:15), and then ran each plain sign-off again (22:16 to
22:35), still beside the top's routing::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off in ``make signoff`` then read those runs::

    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So every level signs off on the rebuild's databases, but not in one
unbroken ``make signoff``: the partitions' second runs were started by hand
after the record file was put right (commit 0f0ff61). ``make figures`` is
removed, and the top's figures were recorded with ``--record`` in a run of
their own on the same database (``build/signoff-record/igs_top``), which
also passed::

    SIGNOFF PASS igs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ==============  ==============
figure (top sign-off)        run 13          run 14
===========================  ==============  ==============
setup, SS                    +16.6 ps        +5.2 ps
hold, FF                     +7.7 ps         +5.9 ps
power, TT                    153.0 mW        152.97 mW
static drop, VDD and VSS     1.20%, 1.10%    1.20%, 1.10%
clock skew, own registers    53.3 ps         53.3 ps
clock slew                   23.8 ps         23.4 ps
cell area                    4,720 um2       4,720.4 um2
SLVT                         9.4%            9.4%
===========================  ==============  ==============

The top's own setup fell from +16.6 to +5.2 ps because it now sees the
slice's outputs as late as flat timing does. The worst path is the same
``scan_out[3]``.

Flat timing
-----------

The project's other checks pass: the partitions' and the top's floorplan,
hold buffer and SLVT checks, the IR sum (1.70% VDD and 1.80% VSS at most),
the scan shift (``SCAN PASS: 5856 bits over 13 chains``) and the four-state
check. Flat timing fails on one path, by less than 0.05 ps::

    FAIL setup: slow func: worst -0.0 ps, total -0.0 ps
    FAIL boundary_setup: slow func out_of u_slice_1: worst -0.0 ps

The arrival now agrees with the top's timing through the view. What still
differs is the reference clock of the output delay. Sign-off's
``at_mean_arrival`` takes the register whose arrival lies nearest the mean
of the design's sinks. At the top those are the top's own registers, and
flat timing counts the partitions' as well, so the two pick different pins:

================================  ==========  ===============  ============
``scan_out[3]`` at SS             candidate,  run 14, flat     run 14, top
                                  flat                         sign-off
================================  ==========  ===============  ============
slice 1 clock pin                 256.8 ps    258.1 ps         259.5 ps
pin to ``u_slice_1/scan_out[1]``  479.7 ps    476.6 ps         477.0 ps
arrival at ``scan_out[3]``        970.0 ps    965.2 ps         966.1 ps
reference register                -           u_est ``lg[8]``  ``g_gen[2]``
                                              at 495.1 ps      at 501.3 ps
required                          962.8 ps    965.1 ps         971.3 ps
slack                             -7.1 ps     -0.0 ps          +5.2 ps
================================  ==========  ===============  ============

The rest of flat timing, and the boundary table:

========================  ===========  ===========
figure                    SS           FF
========================  ===========  ===========
setup, func               -0.0 ps      not judged
setup, shift              +64.9 ps     not judged
hold, func and shift      +25.1 ps     +1.4 ps
design skew               76.1 ps      66.7 ps
largest insertion         499.9 ps     321.2 ps
top registers against T   -1.6 ps      -
========================  ===========  ===========

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +121.2        +39.9         +45.8          +144.7         +1.4         +76.3
u_slice_0  +191.2        +98.6         +69.6          +234.5         +20.8        +102.2
u_slice_1  +87.0         -0.0          +91.8          +178.8         +38.4        +67.8
u_slice_2  +210.8        +94.7         +70.1          +221.5         +19.7        +112.8
u_slice_3  +131.3        +29.0         +57.1          +187.7         +14.8        +71.4
=========  ============  ============  =============  =============  ===========  ===========

The clock pins lie at +18.3 ps (estimator), -12.0, +5.4, -12.0 and +5.4 ps
(slices) from their budgets, within 25 ps. The estimator's pin is 13.8 ps
later routed than at the tree's placement parasitics, as in the earlier
candidate.
The least hold is still ``rpt_ready`` into ``u_est/u_report/read_slot[1]``
at FF, +1.4 ps.

Next
----

The top closes its own setup to +5.2 ps only, since the ECO can swap no
further cell on the path, while flat timing needs about 6 ps more on the
scan output's reference. The fix we see is more setup margin on the top's
port paths after routing (a repair that may resize and legalize, which the
ECO's same-footprint swaps cannot), and bringing slices 0 and 2 to their
budgets with a finer tap than a BUFx4 step, so that the design's mean
arrival and the top's agree. Neither was run in this session.
