Release 1.0
===========

Release 1.0 is commit 1f4abf5. We built it from a fresh clone with an empty
``build/`` and ``NUM_CORES=7`` for every flow: ``make all`` (``make
signoff``, ``make handoff`` and ``make check-handoff``) ran in one pass from
13:27 to 17:30 UTC on 2026-12-27, with no step by hand, and ``signoff
run signoff/NAME.toml --release`` followed at every level. All three release
runs end SIGNOFF PASS, flat timing passes at SS and FF in both modes, and
every project check passes, all in this one build.

Against the sign-off build of c8701dd, two things changed. Each partition is
now signed off on its own bench, whose ``workload`` run replays the pins of
``u_slice_0`` or ``u_est`` in the top-level workload, and the top's flow
lays out the input scan chains through the spine after global routing (top
run 16). The partitions' layouts are the same files as before, byte for
byte.

Verdicts
--------

``make all``::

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
    make all rc=0 17:30:23

The release runs followed, each partition at ``-j 4`` beside the top's
flow as soon as its ``make all`` run had ended, and the top at ``-j 7``
beside the top's sign-off in ``make all``, in an output folder of its own.
Each partition's release run replaced its ``make all`` run under
``build/signoff``, so the top's levels check read the release runs::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ===========  =======================================
part                           time (UTC)   result
=============================  ===========  =======================================
partition flows and views      13:27-14:23  slice and estimator to GDS
partitions' sign-off           14:23-15:12  both PASS
top flow, beside them          14:23-16:40  top to GDS, the router at 0 violations
partitions' release runs       14:58-15:44  both PASS
top sign-off (``-j 14``)       16:40-17:14  PASS
project checks, flat timing    17:14-17:22  all pass
hand-off views, read-back      17:22-17:30  63 read-backs pass
top release run                16:48-17:24  PASS
=============================  ===========  =======================================

What was built
--------------

The partitions' final databases are the same files as in the sign-off build
of c8701dd (slice run 13, estimator run 10). The top's placement and tree
databases are the same files as in top run 16, which started from that
build's tree database, and its global-route log lays out the same 23 buffers
(record "Top run 16"). The final database, netlist, DEF and the ECO's list
of changes are the same files as in top run 16, so every figure of that
run's record holds here.

Mutants and coverage
--------------------

At a release only each design's own bench counts. The partitions' own
benches are now their designs' benches, so the figures below are those
benches' alone.

=================================  ============  ============  ============  ====
figure (release runs)              slice         estimator     top           bar
=================================  ============  ============  ============  ====
mutants, all                       28 of 30      29 of 30      28 of 30      26
mutants, control                   14 of 20      14 of 20      19 of 20      14
lines covered                      98.8%         99.7%         100%          90%
branches covered                   98.4%         99.8%         100%          90%
=================================  ============  ============  ============  ====

Both partitions meet the control bar exactly. The estimator's figure rests
on mutant 96 (``igs_est_readout.v:72``, bit 1 of ``issue_phase`` inverted),
which changes no output. Its equivalence proof runs under a CPU limit of
20 s and ran out in both of this build's runs, with the top's flow beside
them, so it counts as a survivor. In a mutants-only run on a quieter machine
it was proved in 10.5 s and replaced by a mutant that the bench catches
(15 of 20). The survivors of both partitions are listed in the mutants and
coverage record.

Figures
-------

=================================  ============  ============  ============
figure (sign-off)                  slice         estimator     top
=================================  ============  ============  ============
setup, SS                          +7.7 ps       +54.4 ps      +16.5 ps
hold, FF                           +6.5 ps       +9.6 ps       +6.1 ps
power, TT, workload                27.47 mW      26.55 mW      153.03 mW
static drop, VDD and VSS           0.50%, 0.51%  0.44%, 0.70%  1.20%, 1.10%
clock skew, own registers          43.2 ps       41.8 ps       54.9 ps
hold buffers                       3.63%         5.32%         5.15%
SLVT                               0%            0%            9.4%
=================================  ============  ============  ============

The partitions' power now comes from the replayed workload: 27.47 mW
against 27.45 mW on the top-level bench in the sign-off build (+0.05%), and
26.55 mW against 26.55 mW (+0.03%). Both runs end at 59,893.8 ns. The
differences are well under 1%, and we did not trace them further. The top
counts each partition with its own run, and its power moves from 152.97 mW
in the sign-off build to 153.03 mW (+0.04%). The design's IR sum, the top's
worst drop plus a partition's, is 1.70% on VDD and 1.80% on VSS, against
3%, as in the sign-off build.

Flat timing
-----------

``make flat-timing`` over the three sign-off runs::

    PASS setup: slow func: worst 11.0 ps, total 0.0 ps
    PASS setup: slow shift: worst 66.3 ps, total 0.0 ps
    PASS hold: fast func: worst 0.4 ps, total 0.0 ps
    PASS hold: fast shift: worst 0.4 ps, total 0.0 ps
    PASS hold: slow func: worst 24.3 ps, total 0.0 ps
    PASS hold: slow shift: worst 24.3 ps, total 0.0 ps
    PASS skew_design: slow: 76.8 ps between the earliest and latest sink on clk, limit 100 ps
    PASS skew_design: fast: 67.5 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: slow: largest 501.9 ps, limit 595 ps
    PASS insertion: fast: largest 322.6 ps, limit 595 ps

The worst functional setup path lies inside slice 3, as in the sign-off
build. The worst hold at FF is ``rpt_ready`` into
``u_est/u_report/read_slot[1]``, +0.4 ps (c8701dd build: +2.6 ps).
The estimator's clock pin arrives 3.7 ps later than in that build, because
the top's trunk to it was routed anew, and the capture edge moves with it
(record "Top run 16"). The path was not tuned.

Clock budget against measured insertion and skew, at SS, in ps from the
``clk`` port ("Clock latency budget" document, section "Measured on the
routed top"):

=========  ======  ========  ==========  ===========  =======  ============
group      budget  pin       against     mean sink    spread   mean sink,
           B(p)    measured  budget      arrival               FF
=========  ======  ========  ==========  ===========  =======  ============
u_est      212.5   232.8     +20.3       471.1        41.4     301.3
u_slice_0  238.8   228.2     -10.6       446.5        43.5     269.6
u_slice_1  238.8   246.2     +7.4        464.7        43.4     289.4
u_slice_2  238.8   228.2     -10.6       446.5        43.5     269.7
u_slice_3  238.8   246.2     +7.4        464.6        43.4     289.4
top        470.0   -         -           470.8        54.9     285.1
=========  ======  ========  ==========  ===========  =======  ============

The design's skew is 76.8 ps at SS and 67.5 ps at FF (limit 100 ps), and
the largest insertion 501.9 ps at SS (limit 595 ps).

The boundary table of the functional mode, in ps. Hold reads the same in
the shift mode, and setup there has over 8.3 ns to spare. Against the
sign-off build of c8701dd, setup into slices 1 and 3 rose from +103.6 and
+130.4 ps to +207.5 and +257.2 ps, and setup out of the estimator from
+18.8 to +39.0 ps. We did not read which paths moved.

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +126.1        +39.0         +45.6          +144.8         +0.4         +77.1
u_slice_0  +189.8        +99.3         +69.4          +234.0         +20.7        +103.1
u_slice_1  +207.5        +113.6        +88.4          +178.8         +38.2        +67.8
u_slice_2  +231.4        +96.2         +70.1          +222.0         +19.7        +113.5
u_slice_3  +257.2        +104.8        +55.6          +193.4         +16.1        +74.1
=========  ============  ============  =============  =============  ===========  ===========

The record
----------

``runs/signoff.csv`` was written from this build by ``signoff run --record``:
the top in a full run of its own (``-j 4``, beside the release runs), and
each partition with ``--only power --record``, since power is the one figure
of a partition that differs from the sign-off build. Every other figure of
the partitions comes from the same layouts and was compared by the record
check of their ``make all`` and release runs (14 items each, all within 2%).

Not run
-------

No other mutant draw and no other thread count was tried. The hand-off
views' bad-input run (``make check-handoff-bad``) was not repeated on this
build.
