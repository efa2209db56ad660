Sign-off build of commit c8701dd
================================

This is the run of record. ``make all`` (``make signoff``, ``make handoff``
and ``make check-handoff``) built commit c8701dd in one pass from a fresh
clone with an empty ``build/`` and ``NUM_CORES=7``, from 06:54 to 09:49 UTC on
2026-12-27, with no step by hand. Every level ends SIGNOFF PASS, flat timing
passes at SS and FF in both modes, and every project check passes.

Verdicts
--------

::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_floorplan igs_slice: all checks passed
    check_floorplan igs_est: all checks passed
    check_top igs_top: 0 checks failed
    check_ir_sum: 0 checks failed
    SCAN PASS: 5856 bits over 13 chains
    FOURSTATE PASS: 1091 samples known
    check_handoff: 63 passed, 0 failed
    make all rc=0

The ``record`` check of each level found every figure of ``runs/signoff.csv``
equal to the one it measured (16, 16 and 17 items). After ``make all`` we ran
``signoff run signoff/NAME.toml --record`` at each level on the same build
(SIGNOFF PASS at each, the record check then not applicable), and the file
it wrote is the committed one, unchanged.

=============================  ===========  =======================================
part                           time (UTC)   result
=============================  ===========  =======================================
partition flows and views      06:54-07:27  slice and estimator to GDS
partitions' sign-off           07:21-07:49  both PASS
top flow, beside them          07:27-09:15  top to GDS, the router at 0 violations
top sign-off (``-j 14``)       09:15-09:35  PASS
project checks, flat timing    09:35-09:43  all pass
hand-off views, read-back      09:43-09:49  63 read-backs pass
=============================  ===========  =======================================

What was built
--------------

The partitions repeat slice run 13 and estimator run 10, and the top repeats
top run 15. The partitions' final databases and the top's placement and tree
databases are the same files, byte for byte, as in the rebuild at commit
999afaa. The top's global-route database differs from run 15's only in the
paths that it stores, and its log reports the same repair and the same 14
buffers laid out by the port chain step. The final netlist, the DEF and the
ECO's list of changes are the same files as in run 15. The GDS differs only
in the dates that its structures carry. The ECO made the same 72 swaps as in
run 15::

    [INFO FLW-0791] ECO: setup 5.0 ps, hold 7.8 ps before
    [INFO FLW-0793] ECO round 1: 10 failing paths, 69 cells to SLVT, setup 17.4 ps, hold 7.8 ps
    [INFO FLW-0797] ECO: input173/Y to SLVT for its slew of 331.4 ps, now 286.3 ps
    [INFO FLW-0797] ECO: input172/Y to SLVT for its slew of 304.4 ps, now 263.2 ps
    [INFO FLW-0797] ECO: place15209/Y to SLVT for its slew of 300.1 ps, now 257.3 ps
    [INFO FLW-0794] ECO: 72 cells to SLVT in all, SLVT 3677 of 39134 cells (9.4%), setup 17.4 ps, hold 7.8 ps

The detailed router of the top took 58 minutes here, against 66.6 in run 15,
because it shared the machine with less.

Figures
-------

=================================  ============  ============  ============
figure (sign-off)                  slice         estimator     top
=================================  ============  ============  ============
setup, SS                          +7.7 ps       +54.4 ps      +17.4 ps
hold, FF                           +6.5 ps       +9.6 ps       +7.3 ps
power, TT, workload                27.45 mW      26.55 mW      152.97 mW
static drop, VDD and VSS           0.50%, 0.51%  0.44%, 0.70%  1.20%, 1.10%
clock skew, own registers          43.5 ps       41.4 ps       51.4 ps
hold buffers                       3.63%         5.32%         5.15%
SLVT                               0%            0%            9.4%
=================================  ============  ============  ============

The design's IR sum, the top's worst drop plus a partition's, is 1.70% on VDD
and 1.80% on VSS, against 3%.

Flat timing
-----------

``make flat-timing`` over the three sign-off runs::

    PASS setup: slow func: worst 11.0 ps, total 0.0 ps
    PASS setup: slow shift: worst 67.6 ps, total 0.0 ps
    PASS hold: fast func: worst 2.6 ps, total 0.0 ps
    PASS hold: fast shift: worst 2.6 ps, total 0.0 ps
    PASS hold: slow shift: worst 24.8 ps, total 0.0 ps
    PASS skew_design: slow: 75.0 ps between the earliest and latest sink on clk, limit 100 ps
    PASS skew_design: fast: 65.6 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: fast: largest 319.7 ps, limit 595 ps

The worst functional setup path lies inside slice 3, from
``u_slice_3/in_res_i_q[6]`` to ``g_lane[1].u_lane/iq_low[19]``, and the worst
hold at FF is into ``u_est``. The clock reaches the top's own registers
467.7 ps after the ``clk`` pin on average at SS (282.6 ps at FF), against the
target T of 470 ps, and every partition clock pin is within 25 ps of its
budget (estimator +16.6 ps, slices -12.4, +3.7, -12.5 and +3.6 ps).

The boundary table of the functional mode, in ps. Hold reads the same in
the shift mode, and setup there has over 8.3 ns to spare.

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

Not run
-------

The release runs (``signoff run ... --release``) were not made on this
build. At a release only the top-level bench counts for the partitions'
mutants, which stay under the bar there (``signoff/pending``). No other
mutant draw and no other thread count was tried.
