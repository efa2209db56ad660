Partitions, run 2: setup repair at placement
============================================

We added ``repair_timing`` (setup only) after the placement buffering step
(``POST_RESIZE_TCL``) and a placement summary after detailed placement, and
reran both partitions from synthesis. The estimator RTL had changed since
run 1 (2,072 um2 of cells against 2,132), so its figures are not a strict
comparison.

The slice now nearly meets the cycle::

    detailed place report_wns
    wns max -2.91
    detailed place report_tns
    tns max -11.21

==================  =============  ============  ============  ============
figure              slice, run 1   slice, run 2  est, run 1    est, run 2
==================  =============  ============  ============  ============
WNS (SS)            -68.3 ps       -2.9 ps       +6.4 ps       0.0 ps
TNS (SS)            -1,980.9 ps    -11.2 ps      0             0
hold, ideal (FF)    not reported   +11.2 ps      not reported  +0.31 ps
cells, taps incl.   21,474         21,478        19,501        19,098
utilization         55.55%         55.56%        52.43%        52.63%
==================  =============  ============  ============  ============

Two things came out of the summary.

The estimator's worst paths were all from ``scan_en`` to the SE pins, at
exactly 0 ps, for example ``scan_en -> u_math/u_log_signal/lg[6]/SE``. The
flow leaves ``scan_en`` free so that shift paths get hold repair, and with a
600 ps input budget at 1 GHz the repair sized the whole enable tree for a
speed it never needs. In the flow mode the SDC now checks setup from
``scan_en`` over ten cycles (the 10 ns shift clock) with hold on the same
edge. Sign-off modes hold it by case analysis, as before.

The placed cell area is 6% above the synthesized one (scan twins included)
in the slice and 3% in the estimator, so the slice came out at 55.6%. The
outline hook now takes that growth (``IGS_PLACE_GROWTH``) so that the placed
database lands on the target (run 3).

Still failing: the slice's five worst paths, all into the first multiplier
stage (see run 3). Not run: global routing and the early sign-off.
