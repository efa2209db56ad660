Release 1.1 candidate
=====================

Release 1.1 gates the clock of every SRAM by its access. We built the
design commit cc15be4 from a fresh clone with an empty ``build/`` and
``NUM_CORES=7``: ``make all`` ran from 00:02 to 03:32 UTC on 2026-12-28
with no step by hand. It is slice run 14, estimator run 11 and top run 17.
This build is a candidate and not the release. Of sign-off's checks it
fails only ``record``, at every level, because ``runs/signoff.csv`` still
held the figures of release 1.0 and the power moved by a third. We wrote the
new figures with ``signoff run --record`` from this build (below). Of the
project's checks one fails: the slice's earliest sinks are 28.2 ps ahead of
its mean, against the 25 ps that the clock budget allows, and that item
stands in ``tb/pending``. The release build, a clean rebuild of a commit
that holds the recorded figures and a fix of that item, has not been run.

The change
----------

The fakeram Liberty charges about 1.35 pJ on each edge of ``clk``, with no
condition on ``ce_in``, and in the workload a bank is accessed in about one
cycle in ten. Each SRAM wrapper (``igs_sram_256x64``, ``igs_sram_256x128``)
now clocks its macro through its own ``igs_clock_gate``, enabled by ``ce``,
with ``scan_en`` on the test enable as for every other gate. ``ce_in`` is
unchanged, and no port, value or cycle at a port changed. The benches and
their cases are the locked ones of release 1.0, byte for byte.

In each partition's tree script the gate is placed beside its SRAM's clock
pin, with a BUFx4 between the gate and the pin. In the first tree trial of
the slice the ICGx1 drove the pin itself and took 180 ps at SS::

    [INFO FLW-0754] Clock tree: g_lane\[0\].u_lane/u_accum/u_bank_0/u_ram fed from clknet_0_clk_regs
        through 1 buffers and its gate (182.0 ps), 380.6 ps against a mean of 251.0 ps

With the buffer, gate and buffer take about 82 ps. The gate's clock pin is
held back from the tree builder and fed from an early tree net by a chain
that brings the SRAM pin, behind gate and buffer, to the flip-flops' mean::

    [INFO FLW-0754] Clock tree: g_lane\[0\].u_lane/u_accum/u_bank_0/u_ram fed from clknet_0_clk
        through 4 buffers and its gate (82.9 ps), 258.7 ps against a mean of 250.8 ps
    [INFO FLW-0754] Clock tree: u_report/u_result_even/u_ram fed from clknet_0_clk
        through 4 buffers and its gate (82.9 ps), 272.1 ps against a mean of 276.3 ps

The new placement of the slice also let the tree builder leave one port
register, ``ref_q_q[21]``, on a branch net, 50 ps ahead of the mean and
29 ps ahead of every other sink. The tree script now moves every flip-flop
on a branch net down to a leaf net::

    [INFO FLW-0756] Clock tree: ref_q_q\[21\]$_DFF_P_ moved from clknet_1_1__leaf_clk_regs to clknet_leaf_3_clk_regs
    [INFO FLW-0755] Clock tree built: 1557 flip-flops and 4 SRAMs, mean 259.8 ps, 229.7 to 280.2 ps, spread 50.5 ps

The estimator's constraints now time the hold of ``rpt_ready`` 25 ps early,
the window that the clock budget gives a partition's mean against the
design's. In release 1.0 the estimator's sinks came 16 ps after the design's
mean at FF, and flat hold on this path was +0.4 ps ("Design review", T3).

Power
-----

The power check of each level, at TT on the workload, read from its own
tables by ``scripts/power_table.py`` (mW; "estimate" is the
specification's macro power, "Liberty" what the fakeram view adds, "clk
pins" the Liberty's internal power of the macros, which sits on their clock
pins; the top counts its partitions as its macros, each at its own run's
power).

Release 1.0 (commit 1f4abf5, its release build):

=========  ========  ======  ========  =======  ========  =============  ==========  =====
level      power_mw  macros  estimate  Liberty  clk pins  combinational  sequential  clock
=========  ========  ======  ========  =======  ========  =============  ==========  =====
igs_slice  27.47     19.32   8.00      11.32    10.77     4.86           1.58        1.71
igs_est    26.55     22.30   11.00     11.30    10.77     1.38           1.16        1.71
igs_top    153.03    136.43  0.00      0.00     0.00      9.62           2.36        4.63
=========  ========  ======  ========  =======  ========  =============  ==========  =====

This build:

=========  ========  ======  ========  =======  ========  =============  ==========  =====
level      power_mw  macros  estimate  Liberty  clk pins  combinational  sequential  clock
=========  ========  ======  ========  =======  ========  =============  ==========  =====
igs_slice  17.59     9.60    8.00      1.60     1.07      4.75           1.55        1.68
igs_est    16.34     12.19   11.00     1.19     0.67      1.35           1.16        1.65
igs_top    104.24    86.69   0.00      0.00     0.00      9.66           2.38        5.51
=========  ========  ======  ========  =======  ========  =============  ==========  =====

=========  ==============  =========  =========
level      goal (mW)       measured   change
=========  ==============  =========  =========
slice      at most 19.5    17.59      -36.0%
estimator  at most 18.0    16.34      -38.5%
top        at most 112     104.24     -31.9%
=========  ==============  =========  =========

The clock pins of the 20 macros drop from 53.8 mW to 4.95 mW. What
remains of the macros' power is mostly the specification's estimate of
2.0 and 3.5 mW a macro, which does not follow the activity. The top's own
clock power rose from 4.63 to 5.51 mW with its new tree, which we have not
examined further.

Paths at the gates and the SRAMs
--------------------------------

From the partitions' sign-off timing (``timing/MODE/CORNER/sta.tsv``), worst
slack in ps:

================================================  ======  =========  ============
path                                              slice   estimator  release 1.0
================================================  ======  =========  ============
setup of a gate's enable (``ce``), SS             +93.0   +141.8     (at ``ce_in``: +131.6, +190.8)
setup into the write data register, SS            +26.1   +160.7     +98.3 (slice)
setup into ``read_sum`` / ``old_sum``, SS         +348.4  +316.5     +372.2 (slice)
hold at the SRAM inputs, FF                       +9.5    +13.7      +6.5, +14.2
hold at the SRAM inputs, SS                       +64.4   +70.5      -
hold of a gate's enable, FF                       +136.3  +128.1     -
setup of ``rpt_ready``, SS                        -       +32.9      +68.9
hold of ``rpt_ready``, FF (25 ps early)           -       +13.0      +20.6 (at 0 ps)
================================================  ======  =========  ============

The write data register takes the bypassed or the read sum plus the
pre-sum in one cycle. Its worst path starts at the bypass select
(``stage3_distance``) in both builds. In the slice it lost 72 ps against
release 1.0 with the new placement, and it is not the slice's worst path,
which is the multiplier's (+6.8 ps, ``in_res_i_q[4]`` to
``g_lane[1].u_lane/iq_low[19]``).

Clock trees
-----------

=====================================  =========  =========
figure (SS, from the partition's pin)  slice      estimator
=====================================  =========  =========
mean insertion I(p)                    237.2 ps   260.8 ps
sinks                                  208.9 to   242.1 to
                                       258.3 ps   277.7 ps
spread                                 49.4 ps    35.6 ps
clock-pin slew at TT (limit 60 ps)     31.2 ps    23.9 ps
port registers from the mean           28.1 ps    15.0 ps
=====================================  =========  =========

Flat timing over both levels (``make flat-timing``, SS and FF, both
modes) passes. Clock arrivals from the ``clk`` port at SS, in ps:

=========  ======  ========  ============  ======  =============
group      budget  pin       mean of the   spread  hold into the
           B(p)              sinks                 group, FF
=========  ======  ========  ============  ======  =============
u_est      209.2   215.9     459.3         35.7    +28.4
u_slice_0  232.8   231.5     455.8         49.5    +25.3
u_slice_1  232.8   242.8     465.5         49.6    +37.2
u_slice_2  232.8   231.5     455.7         49.5    +25.5
u_slice_3  232.8   243.6     466.4         49.6    +38.5
top        470.0   -         478.8         54.3    -
=========  ======  ========  ============  ======  =============

Every partition pin is within 11 ps of its budget (slice 3 +10.8 ps), the
top's registers are 8.8 ps after T, the design's skew is 77.8 ps at SS and
55.7 ps at FF, and the largest insertion is 505.2 ps. Hold into ``u_est``
at FF, which ``rpt_ready`` bounded at +0.4 ps in release 1.0, is now
+28.4 ps. The worst flat hold at FF is now +2.6 ps, from the top port
``ds_sos`` into ``g_gen[2].u_sos/q`` (the top's own sign-off gives +6.3 ps
on its own registers). Flat setup is +10.1 ps in ``func`` and +74.1 ps in
``shift``, flat hold at SS +27.9 ps.

Verdicts
--------

``make all`` (design commit cc15be4, ``runs/signoff.csv`` of release 1.0),
which returned 2 at 03:32 after ``make handoff`` and ``make check-handoff``
(63 read-backs passed)::

    SIGNOFF FAIL igs_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL igs_est (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL igs_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    check_floorplan igs_slice: all checks passed
    FAIL clock_tree igs_slice: 1561 sinks (4 SRAMs, 0 untimed) at SS, insertion mean 242.5 ps, 214.3 to 263.6 ps
        (-28.2/+21.1 about the mean, spread 49.3 ps), within 25 ps of the mean and 595 ps needed
    make signoff: check-partitions failed
    check_top igs_top: 0 checks failed
    flat_timing fast func: 0 checks failed  (and slow func, fast shift, slow shift)
    check_ir_sum: 0 checks failed
    SCAN PASS: 5856 bits over 13 chains
    FOURSTATE PASS: 1091 samples known

Since the slice's check failed, ``make check-partitions`` stopped before the
estimator's checks, and we ran ``make check-est`` by hand on the same
build: every item passes, with 5.34% hold buffers, no SLVT cell and its
sinks within -18.7 and +16.9 ps of their mean. The slice's hold buffers are
3.60% and it has no SLVT cell; the top has 5.17% and 10.7% SLVT cells.

The failed items were ``power_mw`` (17.586 against 27.468, 16.343 against
26.553 and 104.24 against 153.03) and, in the estimator, ``setup_slack_ns`` (0.0329
against 0.0544). We then ran ``signoff run --only power --record`` at every
level and ``--only slack --record`` in the estimator, and the release runs
with those figures in the clone (not committed at that point)::

    SIGNOFF PASS igs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' release runs (``-j 4``, beside the top's flow) replaced
their ``make all`` runs under ``build/signoff``, so the top's levels check,
in ``make all`` and in the top's release run (``-j 7``, in a folder of its
own), read them. These runs show that the release bars hold for this
build. They are not the release, because the figures they compared with
were not yet committed.

Mutants
-------

The draw is the same as in release 1.0 at both partitions, with line
numbers moved by the wrappers' new lines. The slice catches 28 of 30 and 14
of 20 control mutants, with the same six survivors, all of which hold a
clock gate's enable, a read request or a clearing step open and change no
output (record "Mutants and coverage of the top-level testbench"). The
estimator catches 29 of 30 and 15 of 20: mutant 96 proved equivalent in
13.4 s of CPU in its release run and 15.5 s in a mutants run beside the
trees of both partitions, so it was redrawn. Two of its survivors (92 and 101) now
also hold an SRAM gate open, since they widen that bank's ``ce``. No drawn
mutant sits in the new gates themselves.

signoff's equivalence proof of a mutant runs under a fixed CPU limit of
20 s (``prlimit --cpu=20`` in signoff 1.6d's mutant prover). ``patience``
multiplies the tools' wall-clock time-outs and does not reach that limit,
so the configurations set none. The estimator's release run shared the
machine with the top's flow and the slice's release run.

The slice's tree check
----------------------

The trim that ``cts_post.tcl`` applies to the slice (``IGS_REGISTER_TREE_TRIM
= 1``) takes one BUFx24 stage, about 27 ps, off the head of the ungated
register tree, so that the stream pin registers launch the multiplier paths
early. Grouped by the clock gate above them, the routed candidate slice
gives, at SS from its pin (``scripts/check_clock_tree.tcl`` basis):

====================================  =======  ============  ===============
sinks                                 count    mean          range
====================================  =======  ============  ===============
ungated register tree (trimmed)       249      220.1 ps      214.3..226.9 ps
earliest gated group (lane 1          64       229.9 ps      223.6..236.3 ps
``old_sum``)
latest gated group (lane 1            44       261.6 ps      260.2..263.6 ps
``product_i``)
all sinks                             1561     242.5 ps      214.3..263.6 ps
====================================  =======  ============  ===============

Three ways were tried, each a clean build of the slice from the same
commit's placement or from a fresh clone (scratch folders):

=======================================  ==============  =============
slice                                    sinks about     final setup
                                         their mean      (flow)
=======================================  ==============  =============
candidate, trim of one buffer            -28.2/+21.1 ps  +6.8 ps
no trim, LVT and RVT only                -23.3/+19.0 ps  -1.2 ps
no trim, SLVT offered to repair          -19.8/+20.4 ps  +8.0 ps
=======================================  ==============  =============

A fourth attempt, a BUFx4 at the head of each leaf net more than 22 ps
early, added 43 ps to a leaf of about 50 flip-flops instead of the 15 to
20 ps planned, and was stopped at the tree. The third row is commit
b4b189f: the slice with it has 3.2% SLVT cells (675 of 20,914), 3.69% hold
buffers, 53.34% utilization and a tree spread of 40.2 ps. Its sign-off
figures were written to ``runs/signoff.csv`` with ``--record`` from that
build (``--only placement,routing,slack,power,size,exceptions,clocks,electrical``,
all passing): setup +8.0 ps, power 17.32 mW, clock slew 28.4 ps at TT and
port registers within 16.3 ps of the mean. Its hold is +0.05 ps at SS and
+2.4 ps at FF, from the input pin ``in_res_q[6]`` into ``in_res_q_q[6]``:
without the trim the stream pin registers are no longer early, so the 35 ps
of minimum input delay is nearly all the margin there. In the flat top that
path starts at a top register next to the slice's pin, and its flat hold
has not been measured. The top and flat timing have not been rebuilt on
it.

What was not done
-----------------

* The release build itself: a clean rebuild of the commit that holds the
  recorded figures, with ``make all`` and ``--release`` at every level.
* The slice's clock tree rule stays in ``tb/pending`` until a whole
  ``make signoff`` of commit b4b189f or later confirms the fix above.
* The layout pictures and the hand-off record stay those of release 1.0.
* The flat hold at FF of +2.6 ps on ``ds_sos`` was not looked into.
