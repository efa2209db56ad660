Shift-mode timing of the gated scan flip-flops
==============================================

Until commit 58b959b the shift mode of every level held the ``scan_en`` port
at 1 by case analysis. The constant reaches the SE pin of every clock gate
(``ICGx1_ASAP7_75t_R``) as well as the scan flip-flops, and OpenSTA passes no
rising edge through an ICG whose SE is held at 1. Every flip-flop behind a
gate therefore had no clock in shift mode, and its scan input, where the
chains' hold is decided, was not timed. The flow itself never saw this,
because it runs with ``scan_en`` free.

Cause, on one flip-flop
-----------------------

We read the slice of run 12 (its sign-off netlist and SS parasitics) into
sta with the slice constraints in shift mode, and took the first clock gate
and a flip-flop behind it, ``g_lane[0].u_lane/u_accum/early_sum[52]$_DFF_P_``
(``SDFHx1_ASAP7_75t_L``, behind ``u_gate_early_sum/u_icg``). With the old
constraints::

    report_checks -path_delay min -to .../early_sum[52]$_DFF_P_/SI
    No paths found.
    report_checks -path_delay max -to .../early_sum[52]$_DFF_P_/SI
    No paths found.

With the new constraints the same report finds the chain link from
``last_write_data[52]`` through one hold buffer, clocked through both gates::

    28.4  152.8 ^ .../u_gate_last_write/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
   303.7   data arrival time
   256.6   data required time
    47.1   slack (MET)

Fix
---

In shift mode the constraints now hold SE at 1 on the scan flip-flops'
own SE pins (every ``SDF*`` cell) and leave the clock gates' SE pins free, so
the gates pass the clock. ``scan_en`` gets an input delay in every mode, and
its path to the gates' SE pins is timed by the gates' enable check. Before
scan insertion the netlist has no scan flip-flop and the case analysis is
skipped. Flat timing (``scripts/flat_timing.tcl``) does the same over both
levels, and counts the scan inputs that have no timed path (``scan_timed``).

Before and after
----------------

Counts from sta on the slice of run 12 at SS, shift mode, one
``find_timing_paths -to SI`` per scan flip-flop; the rest from
``signoff run ... --only timing`` on slice run 12 and estimator run 9 with the
new constraints (``build/shiftmode/``) and from flat timing of top run 9
(``build/flat9/``).

==========================================  =============  =============
figure                                      before         after
==========================================  =============  =============
slice scan inputs without a timed path      1,333 / 1,553  0 / 1,553
slice sign-off timing, timed endpoints      6,974          6,993
slice setup / hold (ps)                     +7.7 / +6.5    +7.7 / +6.5
estimator sign-off timing, timed endpoints  9,490          9,507
estimator setup / hold (ps)                 +45.4 / +11.7  +45.4 / +11.7
flat, scan inputs without a timed path      not run        0 / 10,836
flat hold at FF, shift mode (ps)            not run        -30.7
==========================================  =============  =============

The old constraints are the bad input on which ``scan_timed`` fails: with
``constraints/igs_slice.sdc`` of commit 58b959b the count above is 1,333.
The partitions' own sign-off runs gave the same slack before and after, so
the chains inside the partitions already met hold. The extra endpoints are
the gates' enable checks. The flat shift-mode hold miss is the same endpoint
as in functional mode, a top-level scan input (see the top's run 10
record). Both partitions' timing checks pass with the new constraints, and
the top's are judged in its next full sign-off run.
