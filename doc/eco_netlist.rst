ECO patches from changed RTL
============================

A metal-only ECO keeps every cell of a routed level where it is, so a fix can
only use the spare cells that are already placed. We write the fix in the RTL
as usual, and ``eco/derive.sh LEVEL CASE BUILD`` turns it into a patch file,
``build/eco/CASE/patch.json``, which lists the spare cells to use and how to
connect them. The layout side (``eco/apply.tcl``) wires that patch into the
routed database of the build. The change itself is a unified diff against
``rtl/`` in ``tests/cases/CASE``, with a file ``level`` that names the level.

How a patch is made
-------------------

The script applies the diff to a copy of ``rtl/`` under ``build/eco/CASE`` and
synthesizes it with the level's own flow configuration, in a flow variant
``eco_CASE`` of its own. The top reads the partition views of the build, as
its own synthesis does.

The build's synthesized netlist (``1_2_yosys.v``) and the changed one are then
flattened and cut at every cell that is not plain logic: flip-flops, clock
gates, SRAMs, partitions and tie cells that have a name of their own. Their
outputs and the level's input ports feed the logic, and their inputs and the
output ports are the points that we compare. Registers are matched by name.
Yosys appends the flip-flop kind to a register's name (``$_SDFF_PP0_``), and
the kind can change with the RTL, so it is left out of the match. A register
of the changed netlist that has no match fails the run.

A miter of the two netlists is swept by ABC, which proves most points equal
in seconds. Each point that is left is solved on its own cone. A
counterexample makes the point changed, and a point that the solver cannot
decide is taken as changed and also fails the run. The cones of the changed
points, from register outputs, ports and named tie cells, are mapped by ABC
onto a Liberty file that holds the spare masters alone.

Before ``patch.json`` is written, the patch is read back from its file, put in
place of the changed points in the build's netlist, and that netlist is proved
equal to the changed one at every point. A patch that fails this proof is
never written.

A tie cell that keeps its name but changes its master, as the metal revision
does, goes to the ``ties`` list of the patch. Both netlists take it at its new
value, so the registers that read it do not count as changed.

Names and spare cells
---------------------

Names in the patch are spelled as OpenDB spells them, with a slash between
levels and escaped brackets, for example
``g_lane\[0\].u_lane/u_accum/write_zero$_SDFFE_PP1P_``. Scan insertion swaps
DFFHQN for SDFH under the same name, and a register's output is its ``QN`` pin
in both. Every leaf and every connected pin is looked up in the routed
database before the patch is written.

The spare masters are those of the ``spare_*`` cells of the routed database.
A master with fewer spare cells than the patch needs is taken off, and the
cones are mapped again with the others. Until a build has spare cells, the
masters come from ``eco/spare_masters.txt`` (or the file named by
``SPARE_LIST``), which lists the plan's LVT masters, and no count is checked.
A constant input of a patch cell needs a spare tie cell of that value.

Planted changes
---------------

Each planted change is a test of the ECO stage and never lands in the design.
Its testbench plusarg makes the level's bench expect the changed behavior.

==========  =========  ==============================================  ==============
case        level      change                                          bench plusarg
==========  =========  ==============================================  ==============
eco_slice   igs_slice  readout requests for bins 480 to 511 are        ``+eco_slice``
                       ignored, and ``rd_data`` keeps its last answer
eco_top     igs_top    the index check skips excluded subcarriers      ``+eco_top``
==========  =========  ==============================================  ==============

The slice's change is one comparison in the next state of ``rd_en_q``. The top's
adds one term to the index check, whose cone holds the whole 13-bit comparison
of ``index`` with ``index_expected``.

Results on release 1.1
----------------------

Both cases were derived against the release 1.1 build (slice run 15, top run
18), whose routed databases have no spare cells yet, so the masters came from
``eco/spare_masters.txt``. Times are for one run of ``eco/derive.sh`` with
three threads on a shared machine.

==========  =========================  ========================================  ===========
case        changed registers          patch cells                               time
==========  =========================  ========================================  ===========
eco_slice   ``rd_en_q``                4: 2 AND2x2, 1 AOI21x1, 1 NAND2x1         106 s
eco_top     ``u_input/index_error``    28: 10 XOR2x1, 8 NOR2x1, 5 NAND2x1,       125 s
                                       3 XNOR2x1, 1 AND2x2, 1 AOI21x1
==========  =========================  ========================================  ===========

Synthesis takes 51 s of the slice run and 37 s of the top run. In each case the proof covered every
compare point of the level (3,541 in the slice, 6,143 in the top).

The benches were run both ways with ``tb/run_partition_bench.sh igs_slice`` and
``tb/run_bench.sh``, with ``BENCH_RTL`` set to the changed copy of ``rtl/``.
The slice bench's workload run replays the top-level workload, which requests
no bin above 479, so it passes in all four runs.

=========  ============  ===================================  ===================================
level      RTL           without the plusarg                  with the plusarg
=========  ============  ===================================  ===================================
igs_slice  unchanged     6 of 6 pass                          5 of 6 fail (all but workload)
igs_slice  eco_slice     5 of 6 fail (all but workload)       6 of 6 pass
igs_top    unchanged     12 of 12 pass                        drops fails (INDEX_ERRORS 7, not 6)
igs_top    eco_top       drops fails (INDEX_ERRORS 6, not 7)  12 of 12 pass
=========  ============  ===================================  ===================================

The script was seen to fail on two bad inputs. A diff that renames
``rd_en_q`` stops it at the comparison, because the changed netlist's register
has no match in the build, and a spare list of INVx1 and BUFx2 alone stops it
at the mapping. A tie change was run on a pair of netlists made for the test
(a wrapper of four TIELOx1 cells read at ``LAST_BINS``, one of them made a
TIEHIx1), with the four cells added to a copy of the routed top. It gave one
entry in ``ties`` and no changed register.

Limits
------

* The mapping does not see the spare cells' places. A patch can take spares
  from far apart, which the layout side has to route.
* Each changed register's cone is rebuilt from register outputs and ports,
  even where most of it is unchanged logic that could be shared.
* A changed output port cannot be patched and fails the run. It did not occur
  in the planted changes.
* Counts are checked against all ``spare_*`` cells of a master, used or free.
