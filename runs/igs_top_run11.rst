Top run 11: the top's power grid
================================

Run 11 is run 10 with two changes to the top's power grid, each aimed at a
cause that run 10's drop report showed (see its record):

* The spine's rows stop one row further from the partitions than their halo
  (``MACRO_ROWS_HALO_Y`` 1.35 um in place of 1.08). In run 10 the outer VSS
  rails lay on the halo edge at y = 81.54 and 105.30 um, and the M5 straps
  ended short of them (81.909 to 104.783 um), so those rails had no via to
  the grid. In run 11's floorplan the outer rails are VDD rails at 81.81 and
  105.03 um, inside the straps (81.787 to 105.053 um).
* The top's M7, M8 and M9 straps run at 5.4, 10.8 and 10.8 um in place of
  10.8, 21.6 and 21.6 um, so that the partitions' current meets the grid
  within half the distance.

It started from run 10's synthesis, with the same scripts otherwise, and
went to GDS in the same way (router 0 violations, ECO 63 SLVT swaps, setup
+1.3 ps and hold +6.4 ps in the ECO's own timing).

Sign-off, in part
-----------------

Run 11 was judged with ``signoff run signoff/igs_top.toml -D
top=build/flow/igs_top_run11 --only power,ir,timing,routing,lvs,grid,placement``.
Every check there passes but ir::

    OPEN  ir           0 of 2 items passed, 356 s
            fail drop/VDD: 2.4156 % (at most 1.5), 16.9 mV at u_slice_0 (71.28, 145.53)
            fail drop/VSS: 2.0981 % (at most 1.5), 14.7 mV at u_slice_0 (71.28, 145.53)
    SIGNOFF PARTIAL igs_top (not signed off): 13 passed; open: ir

Not run on run 11: design, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, macros, drc and levels. Its netlist differs from run
10's only in placement, tree and repair cells, whose equivalence and gate
simulation are not yet shown.

==============================  ============  ============
figure                          run 10        run 11
==============================  ============  ============
static drop, VDD                4.35%         2.42%
static drop, VSS                5.98%         2.10%
worst VSS point                 spine row     slice 0's
                                (41.9 mV)     current (14.7 mV)
design sum, VDD / VSS           4.86 / 6.68%  2.92 / 2.80%
(``check_ir_sum.py``)
sign-off setup / hold           +1.1 / +6.7   +1.3 / +6.4 ps
flat setup, func, SS            +1.1 ps       -7.5 ps
flat hold, FF                   +2.6 ps       +6.4 ps
flat skew, SS / FF              69.4 / 68.8   56.7 / 50.8 ps
top registers against T         -6.7 ps       -1.6 ps
hold buffers, SLVT              5.01%, 6.3%   5.04%, 5.8%
==============================  ============  ============

The design's drop, the top's worst plus a partition's, now meets the
specification's 3% on both rails, but the top alone is over its 1.5% share.
Its worst points are the slices' own current, 14.7 to 16.9 mV where the
slice's supply pins meet the top's M7 straps.

The flat setup miss of run 11 is a scan output timed in the functional mode:
from ``u_slice_1``'s last scan flip-flop of chain 1
(``g_lane[1].u_lane/u_accum/write_data[30]``) through the slice's
``scan_out_buffer_1`` and two top repeaters to ``scan_out[3]``, against the
scan ports' 500 ps output budget. The top's own timing sees that path
through the slice's Liberty view and meets it.

Run 10 stays the top of record, with its full sign-off and flat timing.
Run 11's scripts are the committed ones, as the starting point for the top's
drop.
