Partitions, run 1: first synthesis and placement
================================================

Run 1 took ``igs_slice`` and ``igs_est`` from the RTL of 25 December, 17:05,
through detailed placement (``make place-slice place-est``, ORFS with
``NUM_CORES=4`` each, side by side). Synthesis ran at WC with LVT and RVT,
``-noabc``, no adder map, and the hierarchy kept, so every cell carries its
module's name.

Cells per module
----------------

Counts are instances in the synthesized netlist, SRAM macros and clock gates
included, with ``LANES`` = 2.

===============================  ======  ==================================
instance                         cells   note
===============================  ======  ==================================
``igs_slice``                    18,753  4 SRAMs, target about 20,000
``g_lane[l].u_lane`` (each)      9,129   one lane, its accumulator included
``g_lane[l].u_lane/u_accum``     2,562   two banks, bypass and write data
slice pin registers and readout  495
``igs_est``                      17,086  4 SRAMs, target about 18,000
``u_power``                      4,894
``u_accum``                      2,536
``u_math``                       6,787   four ``igs_est_log`` of 480 to 554
``u_readout``                    1,364
``u_report``                     1,336   the two result banks
estimator pin registers          169
===============================  ======  ==================================

A slice is 495 cells plus 9,129 per lane, so ``LANES`` = 1 gives about 9,600
cells, 2 gives 18,753 and 3 about 27,900. Two lanes come nearest the 20,000 of
the requirements.

Outline
-------

The outline hook derives the core from the synthesized netlist. The scan
twins (SDFH for DFFHQN) are added before the division, because the swap is
certain. The width is rounded to 0.432 um and the height to two rows.

===========================  ============  ============
figure                       slice         estimator
===========================  ============  ============
cell area, synthesized       2,307.3 um2   2,131.9 um2
scan twins                   +113.2 um2    +156.2 um2
SRAM area                    2,809.0 um2   4,213.4 um2
target utilization           54%           52%
core (width x height)        125.280 x     74.304 x
                             77.220 um     168.480 um
die                          127.440 x     76.464 x
                             79.380 um     170.640 um
===========================  ============  ============

Placement
---------

The slice missed the placement target of -50 ps::

    detailed place report_wns
    wns max -68.31
    detailed place report_tns
    tns max -1980.94

Its worst paths run from the stream and reference pin registers into the
first multiplier stage of both lanes, for example ``in_res_q_q[10]`` to
``g_lane[0].u_lane/qi_high[19]``. The pin register drives 19 loads through an
inverter and a BUFx5 (135 ps before the first product gate), and the partial
product takes about 25 gates after it. The stock flow repairs setup only after
the clock tree, so nothing sized these paths after global placement.

The estimator met timing with 6.4 ps to spare.

==================  ============  ============
figure              slice         estimator
==================  ============  ============
WNS (SS)            -68.3 ps      +6.4 ps
TNS (SS)            -1,980.9 ps   0
cells, taps incl.   21,474        19,501
cell area           2,564.5 um2   2,350.6 um2
utilization         55.55%        52.43%
==================  ============  ============

What followed: setup repair after placement buffering (run 2). Hold, global
routing and the early sign-off were not run here.
