Release 1.1
===========

Release 1.1 gates the clock of every SRAM by its access. Its release build
is a fresh clone of commit c6ea663 with an empty ``build/`` and
``NUM_CORES=7`` for every flow: ``make all`` (``make signoff``, ``make
handoff`` and ``make check-handoff``) ran in one pass from 05:49 to 09:29
UTC on 2026-12-28, with no step by hand, and ``signoff run
signoff/NAME.toml --release`` followed at every level. All three release
runs end SIGNOFF PASS, flat timing passes at SS and FF in both modes, and
every project check passes, all in this one build. The build is slice run
15, estimator run 11 and top run 18.

The release commit holds this record, the figures that ``signoff run
--record`` wrote from this build into ``runs/signoff.csv``, and the
pictures. Against c6ea663 it adds only ``scripts/gate_paths.py`` (a report
script that the build does not run), these records and the figures and
wording of the documents; no file that a flow or a sign-off run reads
changed, apart from ``runs/signoff.csv``, which the record check compares.

Against release 1.0 (commit 1f4abf5):

* Each SRAM wrapper (``igs_sram_256x64``, ``igs_sram_256x128``) clocks its
  macro through its own ``igs_clock_gate``, enabled by ``ce``, with
  ``scan_en`` on the test enable. ``ce_in`` is unchanged, and no port,
  value or cycle at a port changed. The benches and their cases are the
  locked ones of release 1.0, byte for byte.
* Each partition's tree script places the gate beside its SRAM's clock pin
  with a BUFx4 between gate and pin, feeds the gate's clock pin by a chain
  that lands the SRAM pin on the flip-flops' mean, and moves any flip-flop
  that the tree builder leaves on a branch net down to a leaf net.
* The estimator's constraints time the hold of ``rpt_ready`` 25 ps early,
  the window that the clock budget gives a partition's mean.
* The slice has no register tree trim and offers SLVT cells to timing
  repair, as the top does (the candidate build of cc15be4 broke the tree
  rule by 3.2 ps with the trim; record "Release 1.1 candidate").
* ``[[goal]] power_mw`` in each level's own configuration: slice 19.5 mW,
  estimator 18.0 mW, top 112 mW.
* The capture test (``tests/capture/run.sh``) compares its capture with the
  committed workload cases instead of writing over them (specification,
  "Partition benches").

The estimator's layout is the same as in the candidate build (estimator run
11: the same netlist and DEF), and the slice's is the same as in the clean
slice build of commit b4b189f whose figures were recorded at 5461203 (the
same netlist and DEF). The top is new, on the new slice views.

Verdicts
--------

``make all``::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_floorplan igs_slice: all checks passed
    PASS hold_buffers igs_slice: 1353 hold buffers, 98.6 of 2671.5 um2 (3.69%), limit under 8%
    PASS slvt igs_slice: 675 of 20914 cells SLVT (3.2%), limit 32%
    PASS clock_tree igs_slice: 1561 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 245.3 ps, 225.4 to 265.6 ps (-19.8/+20.4 about the mean, spread 40.2 ps), within 25 ps of the mean and 595 ps needed
    check_floorplan igs_est: all checks passed
    PASS hold_buffers igs_est: 1818 hold buffers, 132.5 of 2482.6 um2 (5.34%), limit under 10%
    PASS slvt igs_est: 0 of 18705 cells SLVT (0.0%), limit 32%
    PASS clock_tree igs_est: 2119 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 266.1 ps, 247.4 to 283.1 ps (-18.7/+16.9 about the mean, spread 35.7 ps), within 25 ps of the mean and 595 ps needed
    check_top igs_top: 0 checks failed
    PASS hold_buffers igs_top: 3311 hold buffers, 241.4 of 4743.0 um2 (5.09%), limit under 10%
    PASS slvt igs_top: 3742 of 39217 cells SLVT (9.5%), limit 32%
    check_ir_sum: 0 checks failed
    SCAN PASS: 5856 bits over 13 chains
    FOURSTATE PASS: 1091 samples known
    check_handoff: 63 passed, 0 failed
    make all rc=0

The record check of ``make all`` compared with ``runs/signoff.csv`` as
committed at c6ea663 (slice rows from the slice build of b4b189f, estimator
rows from the candidate, the top's power from the candidate and its other
figures from release 1.0), and passed at every level.

The release runs followed, each partition at ``-j 4`` beside the top's flow
as soon as its ``make all`` run had ended, and the top at ``-j 7`` beside the
top's sign-off in ``make all``, in an output folder of its own. Each
partition's release run replaced its ``make all`` run under
``build/signoff``, so the top's levels check, the IR sum and the hand-off
views read the release runs of the same layouts::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ===========  =======================================
part                           time (UTC)   result
=============================  ===========  =======================================
partition flows and views      05:49-06:23  slice and estimator to GDS
partitions' sign-off           06:23-06:53  both PASS
top flow, beside them          06:23-08:38  top to GDS, the router at 0 violations
partitions' release runs       06:53-07:21  both PASS
top sign-off (``-j 14``)       08:38-09:10  PASS
top release run (``-j 7``)     08:45-09:19  PASS
project checks, flat timing    09:10-09:20  all pass
hand-off views, read-back      09:20-09:29  63 read-backs pass
=============================  ===========  =======================================

The top's ECO found setup at +0.1 ps on the routed database, moved 151
cells to SLVT for setup (+15.7 ps after) and one driver for slew
(``place14929``, 314.3 ps before the swap, 268.6 ps after, limit 320 ps).

Power
-----

The power check of each level, at TT on the workload, read from its own
tables by ``scripts/power_table.py`` (mW; "estimate" is the specification's
macro power, "Liberty" what the fakeram view adds, "clk pins" the
Liberty's internal power of the macros, which sits on their clock pins; the
top counts its partitions as its macros, each at its own run's power).

Release 1.0 (commit 1f4abf5, its release build):

=========  ========  ======  ========  =======  ========  =============  ==========  =====
level      power_mw  macros  estimate  Liberty  clk pins  combinational  sequential  clock
=========  ========  ======  ========  =======  ========  =============  ==========  =====
igs_slice  27.47     19.32   8.00      11.32    10.77     4.86           1.58        1.71
igs_est    26.55     22.30   11.00     11.30    10.77     1.38           1.16        1.71
igs_top    153.03    136.43  0.00      0.00     0.00      9.62           2.36        4.63
=========  ========  ======  ========  =======  ========  =============  ==========  =====

Release 1.1 (this build's release runs):

=========  ========  ======  ========  =======  ========  =============  ==========  =====
level      power_mw  macros  estimate  Liberty  clk pins  combinational  sequential  clock
=========  ========  ======  ========  =======  ========  =============  ==========  =====
igs_slice  17.32     9.59    8.00      1.59     1.07      4.58           1.49        1.66
igs_est    16.34     12.19   11.00     1.19     0.67      1.35           1.16        1.65
igs_top    102.45    85.64   0.00      0.00     0.00      9.64           2.36        4.82
=========  ========  ======  ========  =======  ========  =============  ==========  =====

=========  ==============  =========  =========
level      goal (mW)       measured   change
=========  ==============  =========  =========
slice      at most 19.5    17.32      -36.9%
estimator  at most 18.0    16.34      -38.5%
top        at most 112     102.45     -33.1%
=========  ==============  =========  =========

The clock pins of the 20 macros drop from 53.8 mW to 4.95 mW. What
remains of the macros' power is mostly the specification's estimate of 2.0
and 3.5 mW a macro, which does not follow the activity. The top's own clock
power is 4.82 mW against 4.63 mW in release 1.0; it was not examined
further.

Paths at the gates and the SRAMs
--------------------------------

From the partitions' release runs (``timing/func/CORNER/sta.tsv``, read by
``scripts/gate_paths.py``), worst slack in ps:

================================================  ======  =========  ============
path                                              slice   estimator  release 1.0
================================================  ======  =========  ============
setup of a gate's enable (``ce``), SS             +76.8   +141.8     (at ``ce_in``: +131.6, +190.8)
hold of a gate's enable, FF                       +149.4  +128.1     -
setup into the write data register, SS            +36.5   +160.7     +98.3 (slice)
setup into ``read_sum`` / ``old_sum``, SS         +341.8  +316.5     +372.2 (slice)
hold at the SRAM inputs, FF                       +11.6   +13.7      +6.5, +14.2
hold at the SRAM inputs, SS                       +65.9   +70.5      -
setup of ``rpt_ready``, SS                        -       +32.9      +68.9
hold of ``rpt_ready``, FF (25 ps early)           -       +13.0      +20.6 (at 0 ps)
================================================  ======  =========  ============

The write data register takes the bypassed or the read sum plus the
pre-sum in one cycle; its worst path starts at the bypass select
(``stage3_distance``) in both partitions. The slice's worst path is the
multiplier's (+8.0 ps).

Figures
-------

=================================  ============  ============  ============
figure (release runs)              slice         estimator     top
=================================  ============  ============  ============
setup, SS                          +8.0 ps       +32.9 ps      +15.7 ps
hold, FF                           +2.4 ps       +10.4 ps      +5.3 ps
hold, SS                           +0.05 ps      +17.9 ps      +32.4 ps
power, TT, workload                17.32 mW      16.34 mW      102.45 mW
static drop, VDD and VSS           0.39%, 0.42%  0.52%, 0.55%  0.82%, 0.85%
clock skew, own registers          40.2 ps       35.7 ps       54.8 ps
clock slew at TT (limit 60 ps)     28.4 ps       23.9 ps       19.4 ps
hold buffers                       3.69%         5.34%         5.09%
SLVT                               3.2%          0%            9.5%
utilization                        53.34%        52.07%        -
=================================  ============  ============  ============

The slice's hold at SS is +0.05 ps, from the input pin ``in_res_q[6]`` into
``in_res_q_q[6]``: without the trim the stream pin registers are no longer
early, and the 35 ps of minimum input delay is nearly all the margin there.
In the flat design that path starts at a top register next to the slice's
pin, and flat hold into the slices is +36.2 ps at SS and +7.1 ps at FF
(below). The design's IR sum, the top's worst drop plus a partition's, is
1.34% on VDD and 1.40% on VSS, against 3%.

Mutants and coverage
--------------------

=================================  ============  ============  ============  ====
figure (release runs)              slice         estimator     top           bar
=================================  ============  ============  ============  ====
mutants, all                       28 of 30      29 of 30      28 of 30      26
mutants, control                   14 of 20      15 of 20      19 of 20      14
lines covered                      98.8%         99.7%         100%          90%
branches covered                   98.4%         99.8%         100%          90%
=================================  ============  ============  ============  ====

Both partitions have the same survivors as in the candidate build. The
slice's eight (3 and 23 of all; 96, 98, 99, 100, 102 and 108 of control)
each hold a clock gate's enable or test enable, a read request or a
clearing step open and change no output; survivor 3 holds the test enable
of an ICG at 1 and 23 the partial-sum gate's enable. The estimator's six
(26; 92, 97, 100, 101, 103) are of the same kind, and 92 and 101 widen an
SRAM bank's ``ce``, so they also hold that bank's new gate open. No drawn
mutant sits in the new gate instances themselves. The slice meets the
control bar exactly. The estimator's mutant 96 was proved equivalent and
redrawn, as in the candidate. signoff's equivalence proof runs under a fixed
CPU limit of 20 s, which ``patience`` does not reach, so the configurations
set none.

Flat timing
-----------

``make flat-timing`` over the three sign-off runs::

    PASS setup: slow func: worst 11.3 ps, total 0.0 ps
    PASS setup: slow shift: worst 54.7 ps, total 0.0 ps
    PASS hold: fast func: worst 7.1 ps, total 0.0 ps
    PASS hold: fast shift: worst 7.1 ps, total 0.0 ps
    PASS hold: slow func: worst 32.2 ps, total 0.0 ps
    PASS hold: slow shift: worst 32.2 ps, total 0.0 ps
    PASS skew_design: slow: 65.4 ps between the earliest and latest sink on clk, limit 100 ps
    PASS skew_design: fast: 43.1 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: slow: largest 495.3 ps, limit 595 ps
    PASS insertion: fast: largest 305.1 ps, limit 595 ps

The worst functional setup path lies inside slice 0, from
``u_slice_0/in_res_q_q[8]`` into the multiplier's ``qq_high[16]``. The
worst hold at FF is ``g_gen[3].u_gen/ref_q[0]`` into
``u_slice_3/ref_q_q[0]``, +7.1 ps. Release 1.0's thinnest hold, from
``rpt_ready`` into the estimator, is now +30.8 ps at FF (release 1.0:
+0.4 ps).

Clock budget against measured arrivals, at SS, in ps from the ``clk`` port
("Clock latency budget" document, section "Measured on the routed top"):

=========  ======  ========  ==========  ===========  =======  ============
group      budget  pin       against     mean sink    spread   mean sink,
           B(p)    measured  budget      arrival               FF
=========  ======  ========  ==========  ===========  =======  ============
u_est      209.2   205.5     -3.7        448.6        35.7     285.6
u_slice_0  229.9   228.7     -1.2        456.2        40.2     275.9
u_slice_1  229.9   232.7     +2.8        458.6        40.2     285.8
u_slice_2  229.9   228.8     -1.1        456.2        40.2     276.0
u_slice_3  229.9   232.5     +2.6        458.4        40.2     285.6
top        470.0   -         -3.9        466.1        53.7     281.4
=========  ======  ========  ==========  ===========  =======  ============

The boundary table of the functional mode, in ps. Hold reads the same in
the shift mode, and setup there has over 8.3 ns to spare.

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +72.7         +67.3         +103.3         +121.7         +30.8        +63.6
u_slice_0  +239.1        +117.6        +40.7          +233.5         +7.7         +116.2
u_slice_1  +215.6        +101.3        +70.2          +205.5         +24.6        +86.5
u_slice_2  +224.9        +119.0        +40.1          +248.3         +7.7         +123.9
u_slice_3  +239.4        +98.4         +36.2          +208.6         +7.1         +90.2
=========  ============  ============  =============  =============  ===========  ===========

The record
----------

``runs/signoff.csv`` was written from this build by ``signoff run --only
bench,placement,routing,slack,power,size,exceptions,clocks,electrical,sdc
--record`` at every level, each in a copy of the clone with its own output
folder. The slice's rows came out unchanged. The estimator's changed in
cell area (2482.29 to 2482.57 um2), synthesis cells (16,690 to 16,694) and
wire length (81,113.9 to 81,097.1 um), figures that the candidate's
``--only power`` and ``--only slack`` records had left at release 1.0's.
The top's changed in cell area, wire length, power, setup slack and hold
slack (6.06 to 5.28 ps). The release runs had compared with the earlier rows
and passed.

Not run
-------

No other mutant draw and no other thread count was tried. The hand-off
views' bad-input run (``make check-handoff-bad``) was not repeated on this
build. No release run was repeated with the rewritten ``runs/signoff.csv``.
