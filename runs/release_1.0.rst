Release 1.0: the clean rebuild
==============================

Release 1.0 is the design as ``make all`` (``make signoff``, ``make
handoff`` and ``make check-handoff``) built it from a fresh clone with an
empty ``build/`` on 2026-12-26, followed by ``signoff run
signoff/NAME.toml --release`` at every level. It is not signed off: the
slice's control mutants and flat setup on one scan output stay open, and a
release counts only the top-level bench for the partitions' mutants.

The clone started at commit 5eb4498 (11:52 UTC), with ``NUM_CORES=7`` for
every flow. The top's final stage stopped in the ECO script, which read the
flow's setup margin from a variable that the final stage does not pass on::

    Error: eco.tcl, 42 can't read "::env(SETUP_SLACK_MARGIN)": no such variable

Commit f242499 sets the margin in the script. The clone was moved to that
commit, and ``make all`` was run again in the same folder at 14:27 UTC. Only
the top's final stage depends on ``eco.tcl``, so make reran that stage and
every sign-off run, and reused the rest. Every figure below is from that
second ``make all`` at f242499, whose build is the one a clean checkout of
f242499 makes. The partitions are slice run 13 and estimator run 10, and the
top is top run 12.

Verdicts
--------

``make signoff``, four phases on 15 cores::

    SIGNOFF OPEN igs_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN igs_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
    make signoff: flat-timing failed

The project's checks of the partitions and the top, the design's IR sum,
the scan shift of all 13 chains (``SCAN PASS: 5856 bits over 13 chains``)
and the four-state check (``FOURSTATE PASS: 1091 samples known``) pass.
Flat timing fails on one path (below).

The release runs (``--release``; the partitions at ``-j 3`` while the second
``make all`` ran, the top at ``-j 8`` once its sign-off had ended)::

    SIGNOFF FAIL igs_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL igs_est (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL igs_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At a release only the design's own bench counts for mutants, and for a
partition that is the top-level bench, which reaches 12 of 20 control
mutants of the slice and 13 of 20 of the estimator against 14. The
estimator's own bench raises its figure to 15 of 20 in the ordinary run.

==========================  ==========  ============================
part                        time        result
==========================  ==========  ============================
partition flows (first      30 min      slice and estimator to GDS
``make all``)
partitions' sign-off        25 min      slice OPEN, estimator PASS
beside the top's flow       2 h 0 min   top to GDS (final stage
                                        rerun at f242499, 8 min)
top sign-off (``-j 14``)    20 min      OPEN on levels
project checks              12 min      flat timing fails
hand-off views and          25 min      63 read-backs pass
read-back
release runs                20 to 30    slice, estimator and top
                            min each    FAIL (below)
==========================  ==========  ============================

Top run 12
----------

The top is run 11's scripts with the grid of the third attempt at the drop
(``runs/igs_top_grid_drop.rst``) and a setup margin of 15 ps in its repair
and ECO. Its tree met every budget at placement parasitics::

    [INFO FLW-0785] Clock tree repaired: 2440 top flip-flops, mean 470.7 ps, 458.0 to 488.2 ps, spread 30.2 ps

Global routing had no overflow, the router ended with 0 violations, and the
ECO moved 76 cells to SLVT::

    [INFO FLW-0791] ECO: setup -21.5 ps, hold 7.7 ps before
    [INFO FLW-0794] ECO: 76 cells to SLVT in all, SLVT 3656 of 39134 cells (9.3%), setup 11.7 ps, hold 7.7 ps

Sign-off reads setup +9.5 ps at SS, hold +7.7 ps at FF, static drop 1.20%
on VDD and 1.10% on VSS (the rebuilt grid of the third attempt gave the same
figures on run 11's routing), clock slew 23.8 ps and 0 DRC markers beyond
those that stock blocks make.

Flat timing
-----------

Every figure of flat timing passes but one: setup in the functional mode at
SS, -6.7 ps on ``scan_out[3]`` from ``u_slice_1``'s last flip-flop of chain
1, the path that missed by 7.5 ps in run 11. The top's own timing through
the slice's view reads the same path at +9.5 ps. The difference is inside
the slice, from its ``clk`` pin to its ``scan_out[1]`` pin:

==========================================  ===========  ============
delay                                       slice view   flat
==========================================  ===========  ============
top's last clock buffer to slice 1          265.4 ps     263.8 ps
from there to ``u_slice_1/scan_out[1]``     466.1 ps     481.6 ps
top repeaters to the port                   232.6 ps     233.4 ps
==========================================  ===========  ============

The views are written without a driving cell at ``clk``, and the mean
insertion that sets the partition budgets is taken with a BUFx4 driving the
pin. The tree's trim leaves a BUFx2 at every slice pin, whose 59 ps transition
the flat netlist sees and the view does not (the view's arcs are tabled by
output load alone). The 15 ps margin was
not enough for that. Two fixes follow from it, neither run yet: keep the
BUFx4 at every partition pin and trim the delay ahead of it, or write the
views with the transition that the top's last buffer gives.

The rest of flat timing at SS and FF in both modes:

========================  ===========  ===========
figure                    SS           FF
========================  ===========  ===========
setup, func               -6.7 ps      not judged
setup, shift              +67.1 ps     not judged
hold, func and shift      +24.6 ps     +2.6 ps
design skew               68.9 ps      65.5 ps
largest insertion         501.7 ps     322.6 ps
top registers against T   +0.2 ps      -
========================  ===========  ===========

Not run in this release: other mutant draws (``--seed``), and any run of the
two fixes above.
