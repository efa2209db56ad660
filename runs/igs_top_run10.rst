Top run 10: segment trees, the ECO in its own session, scan input buffers
=========================================================================

Run 10 is run 9's synthesis and floorplan with four changes (commit 0e9a490),
each aimed at a cause shown in run 9:

* The top's clock sinks are split into six segments, one for each trunk
  stage, and the tree builder makes a local tree for each. Each segment root
  is then fed from its own stage through a chain trimmed to T, and the
  builder's tree above the segments is removed.
* The ECO runs in an OpenROAD session of its own, so ``6_final`` keeps the
  router's patches (see the DRC record).
* A scan input that the RTL leaves open gets a port buffer when the chains
  are stitched.
* Placement repair aims 20% under the 320 ps slew limit.

Hold on a scan input
--------------------

In run 9 the one hold miss was ``scan_in[10]`` to
``u_input/index_expected[2]/SI``, -13.3 ps at FF. The tree builder had rooted
the top's whole register tree near the middle of the spine, and the leaf of
``u_input`` at the west edge hung at the end of a 62 ps level-one net
(``clkbuf_leaf_1_clk_regs``), so its flip-flops took the clock about 60 ps
after the rest. With segment trees the west-edge registers sit in segment 0,
fed from the first trunk stage::

    [INFO FLW-0789] Clock tree built: segment 0, 115 flip-flops, mean 484.7 ps, 482.4 to 486.4 ps

and the scan input paths into them meet hold with the rest.

Clock slew and the two electrical items
---------------------------------------

Run 9 had 73.4 ps of clock slew at TT on two pins of ``u_input/sym_count``,
on a leaf that the tree builder had left long at the west edge. With the
local trees the worst clock pin at TT is 24.2 ps
(``g_gen[3].u_gen/step_const[0]``). ``scan_in[12]`` reached the APB bridge's
first scan flip-flop with no buffer, because the flow buffers only ports that
the netlist reads, and the chains are stitched after that. The stitch script
now gives every top scan input that has no buffer one of its own at the port
(``scan_in_buffer_10``, ``_11`` and ``_12``). The net that reached 334 ps of
slew after routing now tops out at 283.5 ps (``place15107``).

The stages
----------

==============================  ============  ============
figure                          run 9         run 10
==============================  ============  ============
placement, WNS / TNS (ps)       -2.3 / -10    -3.4 / -26.5
after the tree, WNS / TNS       -11.5 / -103  -11.1 / -46.7
top registers after the tree    498.3 mean,   466.0 mean,
(placement parasitics)          46.9 spread   47.0 spread
partition pins after the tree   -9.5 to       -4.0 to
against budget (ps)             +14.9         +5.2
global route overflow           0             0
router violations, final        0             0
ECO SLVT swaps                  0             184
sign-off setup, worst           met           +1.1 ps
sign-off hold at FF, worst      -13.3 ps      +6.7 ps
clock slew at TT, worst         73.4 ps       24.2 ps
hold buffers, SLVT              5.15%, 6.2%   5.01%, 6.3%
top cells (sign-off)            39,704        39,495
==============================  ============  ============

The ECO stage found -20.0 ps of setup on the routed database and closed it
with 184 SLVT swaps in two rounds, with hold unchanged::

    [INFO FLW-0791] ECO: setup -20.0 ps, hold 6.7 ps before
    [INFO FLW-0794] ECO: 184 cells to SLVT in all, SLVT 2484 of 39495 cells (6.3%), setup 1.1 ps, hold 6.7 ps
    [INFO FLW-0795] ECO: 184 renames and swaps made on the routed wires

Sign-off
--------

``signoff run signoff/igs_top.toml -j 8 --record`` on commit 45c0466 with
top run 10 ends::

    SIGNOFF OPEN igs_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

It passes lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, drc (on 145 of
the die's 722 windows, as the command draws them), lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. The static
IR drop fails, and the levels check waits on the slice::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.3534 % (at most 1.5), 30.5 mV at u_slice_0 (71.28, 145.53)
            fail drop/VSS: 5.983 % (at most 1.5), 41.9 mV at clock_u_slice_2_buffer_2 (70.497, 81.54)

The drop report's own voltages point at two causes. Along a vertical line
through the spine (x = 40 to 100 um) the VSS drop is 4 to 7 mV in every row
but the two edge rows, 42 mV at y = 81.54 um and 17 mV at 105.30 um, while
VDD stays at 4 to 6 mV throughout. Those two VSS rails lie on the spine's row
edges, next to the partitions' halos, and the database shows their M5 straps
ending short of them (81.909 to 104.783 um), so the rails have no via to the
grid. The other peaks are the partitions' own current, 20 to 30 mV at the
slices and 13 to 14 mV at the estimator, which enters the top's grid through
the M7 and M8 straps over them at 10.8 and 21.6 um pitch. The estimator's
point lies 1.3 um from an M8 strap and the slices' 8 to 11 um, which matches
their difference. Run 11 starts the spine rows one row further from the
halos, so that both edge rails are VDD rails that reach the grid, and halves
the pitch of the top's M7, M8 and M9 straps; its figures are not yet in.

The project's checks of run 10: ``check_top.tcl`` (outline, partitions,
channels of 9.312 um, pin sides, routing layers), hold buffers 5.01% and
SLVT 6.3% pass, the scan shift of all 13 chains passes (5,856 bits), the
four-state check passes, flat timing passes at SS and FF in both modes (see
the clock budget record), and ``scripts/check_ir_sum.py`` fails with 4.86%
on VDD and 6.68% on VSS against 3%.
