Partitions, runs 3 to 5: outline growth and a clean rebuild
===========================================================

Run 3 used the placement growth measured in run 2 (1.06 for the slice, 1.03
for the estimator) in the outline and the ten-cycle ``scan_en`` check in the
flow mode. Between runs 3 and 4 the SDCs gained a driving cell on ``clk`` and
the estimator's ``rpt_ready`` budget went from 550 to 600 ps (below). Run 4
rebuilt both partitions from an empty build folder with ``make -j2 all``. The
slice gave the same figures in both runs.

Outline
-------

From the flow log of run 4::

    Outline: cells 2307.3 um2, scan twins +113.2 um2, growth 1.06, SRAMs 2809.0 um2
    Outline: target core 9953.1 um2 at 54%, aspect 1.625
    Outline: core 127.008 x 78.300 um, die 129.168 x 80.460 um, utilization 54.05%

    Outline: cells 2072.1 um2, scan twins +153.9 um2, growth 1.03, SRAMs 4213.4 um2
    Outline: target core 12511.9 um2 at 52%, aspect 0.441
    Outline: core 74.304 x 168.480 um, die 76.464 x 170.640 um, utilization 51.97%

For the slice, (2,307.3 + 113.2) x 1.06 + 2,809.0 = 5,374.7 um2 of cells and
SRAMs, over 0.54 gives 9,953 um2 of core. At 1.625 to 1 that is 127.2 x 78.3
um, rounded to 127.008 (294 steps of 0.432 um) by 78.300 (145 row pairs).

Results
-------

==================  ============  ============  =============  =============
figure              slice, run 2  slice, run 4  est, run 2     est, run 4
==================  ============  ============  =============  =============
WNS (SS)            -2.9 ps       -6.2 ps       0.0 ps         +59.6 ps
TNS (SS)            -11.2 ps      -13.9 ps      0              0
hold, ideal (FF)    +11.2 ps      +13.0 ps      +0.31 ps       +0.28 ps
cells, taps incl.   21,478        21,533        19,098         19,036
cell area           2,565.8 um2   2,567.7 um2   2,294.8 um2    2,288.7 um2
utilization         55.56%        54.07%        52.63%         51.94%
SLVT share          0             0             0              0
scan chains         777 / 776     777 / 776     1,072 / 1,071  1,056 / 1,055
M6 left to the top  38.1%         37.5%         38.0%          38.0%
==================  ============  ============  =============  =============

The estimator's worst path is now inside ``u_math`` (``reduced_q[3]`` to
``square_q_ll[14]`` in run 3), not on ``scan_en``. LVT and RVT were enough, so
no SLVT is used.

The slice's worst paths at placement, all into the first multiplier stage::

    -6.2 ps  in_res_q_q[5]  -> g_lane[0].u_lane/qi_low[19]
    -3.9 ps  in_res_i_q[2]  -> g_lane[0].u_lane/ii_low[19]
    -2.1 ps  in_res_q_q[2]  -> g_lane[1].u_lane/qq_low[18]
    -1.4 ps  ref_i_q[16]    -> g_lane[1].u_lane/ii_low[19]
    -0.4 ps  in_res_i_q[6]  -> g_lane[1].u_lane/iq_low[19]

Every stream bit leaves one pin register for both lanes' partial products.
In run 1 its inverter and buffer took 127 ps before the first product gate. A copy
of the stream pin registers per lane would take that out of the cycle. This
is an RTL change, and it is passed on as such.

Global routing and sign-off constraints
---------------------------------------

A trial global route of each placed database (M2 to M6, the platform's layer
adjustment, M6 bands blocked) found no overflow::

    igs_slice  Total  982335  152965  15.57%  0 / 0 / 0
    igs_est    Total 1155957  129231  11.18%  0 / 0 / 0

``signoff run --early`` on each placed database, with a trial configuration
that gives the ports their budgets, passed lock, placement (taps), sdc,
constrained and exceptions in both modes. Its first try failed ``sdc``
because ``clk`` had no driving cell, and because a ``rpt_ready`` budget of
550 ps is looser than the 600 ps that every other input gets, which a named
port entry cannot be. ``clk`` now has the same driving cell as the inputs, and
``rpt_ready`` the 600 ps budget (500 ps at the top port and up to 100 ps of
top wire). The sign-off configurations of the partitions need these port
entries:

==================  ==================  =================  ==================
entry               input_ns            output_ns          driver, load
==================  ==================  =================  ==================
``*``               [0.035, 0.6]        [-0.035, 0.65]     BUFx4_ASAP7_75t_R,
                                                           4 fF
``rpt_ready``       [0.0, 0.6]          none               as ``*``
==================  ==================  =================  ==================

Floorplan check
---------------

``make check-floorplan`` passes on both run 5 databases. Its first version
failed on the global placement database (``3_3_place_gp.odb``), which is the
one that CI checks::

    FAIL halos: 66 instances inside a 1.5 um SRAM halo {g_lane\[0\].u_lane/closed_q\[0\]$_DFF_P_ at ...

Global placement spreads cells over the halo, and only legalization moves
them out onto the rows, which the tap cell step cuts 1.5 um short of every
SRAM. Placement blockages over the halos (``dbBlockage``, a trial rebuild)
left the global placement unchanged, and instance halos (``dbBox`` on the
SRAM) let 98 cells in on a trial. So the check now holds the rows to the halo
at every stage, and the cells once at least 99% of them sit on rows. Run 5
rebuilt both partitions without the blockages and gave the figures of run 4
exactly. The check passes on its global placement databases too.

On a copy of the slice (run 2) with one SRAM turned to R0, one scan input cut, ``rd_data[0]``
moved to the south edge and one flip-flop moved into a halo, it failed as it
should::

    FAIL halos: 1 rows or instances inside a 1.5 um SRAM halo (rows and legalized cells) ...
    FAIL sram_orientation: 1 SRAMs whose pin edge faces no rows {g_lane\[0\].u_lane/u_accum/u_bank_0/u_ram R0}
    FAIL pin_sides: 175 signal pins, 1 misplaced {rd_data[0] on south}
    FAIL scan_chains: lengths 753 and 776 of 1553 scan flops, 24 not on exactly one chain, ...
    check_floorplan igs_slice: 4 checks failed

Not run: clock tree, hold repair, routing and every check that needs them.
All slack here is at ideal clocks and rests on the typical-only SRAM model
with a 10% derate, so it is an estimate.
