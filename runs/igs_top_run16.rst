Top run 16: input scan chains laid out through the spine
========================================================

Top run 15 laid out the output chains to the south scan ports again after
global routing, but left the input chains as global placement put them. The
port buffers of ``scan_in[2]`` and ``scan_in[3]`` stood under slice 3, 74 um
east of their ports, and each drove its pin of ``u_slice_1`` across slice 3
alone. They met the slew limit of 320 ps only because the ECO swapped them
to SLVT::

    [INFO FLW-0797] ECO: input173/Y to SLVT for its slew of 331.4 ps, now 286.3 ps
    [INFO FLW-0797] ECO: input172/Y to SLVT for its slew of 304.4 ps, now 263.2 ps

The buffers of ``scan_in[6]`` and ``scan_in[7]``, which feed slice 3, stood
at the same place. Their nets are shorter, since the way over slice 3 is the
straight one, and they stayed under the limit.

Fix
---

``flow/igs_top/port_chains.tcl`` now also traces every input port on the
north or south edge forward through buffers on nets of one sink, up to the
first sink that is not a buffer. If that sink stands in the spine or on its
edge, as the partitions' scan pins do, and the port buffer is more than 5 um
from its port or the chain runs more than a fifth longer than the way up the
port's channel and along the spine, the chain is laid out along that way.
The port buffer goes next to the port and the other buffers share the rest
evenly. APB inputs on the north edge end next to that edge and are left
alone.

Run
---

The run started from the tree database of the sign-off build of commit
c8701dd (top run 15) with the new script, in a scratch copy of that build,
at ``NUM_CORES=7``. Global routing laid out the four output chains as in
run 15 and, in the same step, five input chains::

    [INFO FLW-0816] Port chains: scan_in[10] runs 335.5 um against 241.4 um, port buffer 0.9 um from the port, 5 buffers to lay out, slew scan_in_buffer_10 24.9 ps, wire15443 20.3 ps, wire15442 21.2 ps, wire18835 23.7 ps, wire15441 28.6 ps
    [INFO FLW-0816] Port chains: scan_in[2] runs 180.5 um against 180.5 um, port buffer 73.8 um from the port, 1 buffers to lay out, slew input172 271.2 ps
    [INFO FLW-0816] Port chains: scan_in[3] runs 180.9 um against 180.9 um, port buffer 74.9 um from the port, 1 buffers to lay out, slew input173 275.8 ps
    [INFO FLW-0816] Port chains: scan_in[6] runs 153.8 um against 179.9 um, port buffer 73.8 um from the port, 1 buffers to lay out, slew input176 272.9 ps
    [INFO FLW-0816] Port chains: scan_in[7] runs 154.2 um against 180.3 um, port buffer 73.9 um from the port, 1 buffers to lay out, slew input177 270.0 ps
    ...
    [INFO FLW-0817] Port chains: scan_in[2] laid out, slew input172 216.4 ps
    [INFO FLW-0817] Port chains: scan_in[3] laid out, slew input173 212.3 ps
    [INFO FLW-0814] Port chains: 23 buffers laid out, setup 10.4 ps

``scan_in[10]`` feeds a flip-flop of the top at the west end of the spine.
Its chain of wire buffers from the repair zigzagged between the south edge
band and the spine (335.5 um), and it now runs up the middle channel and
along the spine (241.4 um). The slews in these lines use global-route
parasitics. The detailed router ended with 0 violations after 67 minutes.

The ECO now swaps one driver for slew instead of three, the BUFx2 that fans
the estimator's ``rd_en`` out to the four slices (``place15209`` in run 15),
which is not a port chain::

    [INFO FLW-0791] ECO: setup 4.8 ps, hold 8.1 ps before
    [INFO FLW-0793] ECO round 1: 11 failing paths, 72 cells to SLVT, setup 16.5 ps, hold 8.1 ps
    [INFO FLW-0797] ECO: place15208/Y to SLVT for its slew of 299.2 ps, now 256.2 ps
    [INFO FLW-0794] ECO: 73 cells to SLVT in all, SLVT 3678 of 39134 cells (9.4%), setup 16.5 ps, hold 8.1 ps

Each buffer on the final database with SS parasitics from its SPEF (slew at
the buffer's output, ``slew_max``), and the slew at the slice pin it drives:

===================  ======================  ======================  ===================
buffer               run 15 (position, um)   run 16 (position, um)   slew, run 15 -> 16
===================  ======================  ======================  ===================
``input172``         216.8, 0.5 (SLVT)       143.5, 1.6              263.2 -> 195.6 ps
``input173``         218.1, 0.5 (SLVT)       143.7, 1.6              286.3 -> 170.5 ps
``input176``         217.3, 0.5              144.0, 1.6              198.7 -> 98.2 ps
``input177``         217.6, 0.5              144.3, 1.6              235.0 -> 119.0 ps
slice 1 ``scan_in``  -                       -                       342.4, 379.7 -> 274.3, 217.3 ps
slice 3 ``scan_in``  -                       -                       264.1, 319.8 -> 139.1, 183.0 ps
===================  ======================  ======================  ===================

Run 15's slews of ``input172`` and ``input173`` are those after the ECO's
SLVT swap; before it they were 304.4 and 331.4 ps. The run 16 buffers are
LVT, as placed. Sign-off's slew check did not list the slice pins in run 15
(its worst pin was ``input173/Y``), but every one of them now lies under
320 ps as well.

Sign-off and flat timing
------------------------

``signoff run signoff/igs_top.toml`` on this database, with the partitions'
runs of the c8701dd build for the levels check::

    SIGNOFF PASS igs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +16.5 ps at SS and hold +6.1 ps at FF (run 15: +17.4 and +7.3 ps).
Flat timing passes in both modes at both corners. Setup in the functional
mode stays at +11.0 ps inside slice 3, and hold at FF falls from +2.6 to
+0.4 ps on the same path, ``rpt_ready`` into
``u_est/u_report/read_slot[1]``::

    0.0  264.5 v input external delay
    ...
    0.0  337.6 v u_est/u_report/read_slot[1]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
    ...
   11.7  159.4 ^ clock_u_est_buffer_0/Y (BUFx12f_ASAP7_75t_L)
    ...
    1.2  322.5 ^ u_est/u_report/read_slot[1]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
          0.4   slack (MET)

The estimator's clock pin now arrives 3.7 ps later at SS (+20.3 ps against
its budget, run 15: +16.6), because the top's trunk to it was routed anew,
and the capture edge at ``read_slot[1]`` moves with it. The data path is the
same. The port's input delay counts from the mean arrival of the design's
sinks, so this path has no margin of its own. It is met, and it was not
tuned. Every other boundary keeps at least 16 ps of hold at FF.
