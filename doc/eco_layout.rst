ECO patches on the routed layout
================================

A metal-only ECO rewires spare cells that are already placed in a routed
level. ``eco/apply.tcl`` reads the level's routed database (``6_final.odb``
of a build) and a patch (``build/eco/CASE/patch.json``, described in "ECO
patches from changed RTL"), connects the patch to spare cells, routes the
nets that changed and writes the result into a flow variant of its own. The
flow's own final report and GDS steps then run on that variant, so the build
that the ECO starts from is never touched. ``make eco-tests`` runs every
planted case this way and signs it off.

Choosing spare cells
--------------------

Spare cells are found by name (``spare_*``). A logic spare is free while its
output is open and each of its inputs is on a tie net, that is, a net driven
by a TIEHI or TIELO cell. Each patch cell takes the free spare of exactly its
master that is nearest to the middle of the pins it connects: the register
and port pins that feed it, the register inputs it drives, and the spares
already chosen for the patch cells around it. The cell with the most such
pins goes first, so a cell fed only by other patch cells is placed after
them and lands near them. Distances are measured between cell centers
(Manhattan distance).

Every entry of the patch is looked up before anything changes. A missing
instance, pin or port, a master that the patch does not match pin for pin, too
few free spares of a master or a constant with no spare tie cell of its value
stops the script with FLW-0931 and a line for each entry, and nothing is
written.

Wiring
------

A spare's inputs leave the tie net and go to their sources.

===============  =========================================================
source           net
===============  =========================================================
``pin``          the net on that output; an unused output (a register's
                 ``QN``) gets a new net
``port``         the output of the port's input buffer, since the flow
                 buffers every input and sign-off wants no port to meet
                 logic directly
``cell``         the output of the spare that the other patch cell took
``const``        the output of the nearest spare tie cell of that value
===============  =========================================================

Each ``connect`` pin (a register's ``D``) then moves to its new net. The old
cone stays in place. If its last net has no load left, that gate's output is
opened and the net removed. For each entry of ``ties`` the nearest spare tie
cell of the new master takes over the old tie cell's net when its own output
is open, or else the old tie cell's loads move onto its net. Spare cells and
their tie nets are under ``dont_touch``, which OpenDB enforces on every change
of connection, so it is lifted for the edit and set again afterwards.

No cell is added, removed or moved, and the fill stays as it is. Detailed
placement does not run.

Routing
-------

Global routing runs in incremental mode around the edits. Every net whose
pins changed loses its wire, is routed again by the global router and then by
the detailed router with four threads.

The detailed router finds 168 spacing violations on M1 and M2 in the spare
slice as it stands, each between a clock net and a supply rail or a signal
net, and no pass removes them. The clock nets carry the tree's non-default
rule of double spacing, which sign-off's routing check does not hold them to
(it notes that it uses the LEF's spacing). When it went on past its second pass, it stopped in the third
with DRT-1231 (a pin without access point) on a scan pin of a net that no
edit had touched, in both slices that we tried. Each run of the detailed
router therefore stops after two passes the first time. The runs repeat
while a violation touches a rerouted net, up to three, each later one with
five passes, whose wider rip-up can move the neighbours' wires, and they end
once a run removes none of those violations. In the release 1.2 build the
slice case kept a V3 cut spacing violation between its reset net and a
neighbour through runs of two passes, which sign-off's routing check also
found. A violation beside a clock net under
its double-spacing rule counts with the standing ones, and each run reads a
fresh report. A net named by DRT-1231 loses its wire as well, and the router
runs again. What the last run leaves on the rerouted nets is recorded
(``violations_on_rerouted_nets``) and left to sign-off's routing and DRC
checks, which the stage's sign-off runs. In the candidate build of release
1.2, one cut spacing violation on V3 beside the rerouted reset net of the
slice stayed after every run (record "Release 1.2 candidate build"). An
attempt that destroyed the wires of the nets in such a violation before the
next run gave the same violation each time, more than doubled the router's
count elsewhere and left both nets open after the third run, so it was taken
out again.

The script writes ``6_1_fill.odb`` and ``6_1_fill.sdc`` into
``build/eco/CASE/flow/results/asap7/LEVEL/eco_CASE/``, and ``make`` then runs
the flow's ``do-6_report`` and ``do-gds`` there with the level's own
configuration. At the top, the final report would run the top's timing ECO
again, which changes masters, so ``eco/final_pre_top.tcl`` takes the place of
the top's own hook and only sets the resistance of M8 and M9.

``build/eco/CASE/apply.txt`` records the spare cells used by master, each
patch cell's spare and its distance from its pins, the nets rerouted, the
violations left, the router's runs and the run time up to the database and
up to the GDS.

Views, sign-off and flat timing
-------------------------------

For a change in a partition, its views are written into
``build/eco/CASE/views`` by the same scripts as the top's partition views.
One view serves every instance of the partition.

Each level has one ECO sign-off configuration, ``signoff/eco/LEVEL.toml``. It
includes the level's own configuration, and with it the locked limits
unchanged, and adds a ``[frozen]`` table against the build's routed database.
It keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``. The level's configuration takes its build,
results folder and netlist from ``[vars]``, whose defaults are the build in
``build/``. For a case, ``make`` sets ``build`` to the build the ECO started
from, ``results`` to the ECO variant's results and ``synth`` to the changed
netlist from the netlist side. ``make eco-tests`` runs ``frozen``, ``equiv``
and the timing group, each case with its own ``--out``.

The top is then timed flat on the changed partition with its own base
unchanged. ``scripts/flat_timing.tcl`` takes ``FLAT_ECO`` (the level and the
case folder), and reads that partition's netlist and parasitics from the
case's sign-off run and its clock insertion from the case's views. The other
levels come from ``FLAT_RUNS`` and ``FLAT_VIEWS`` as before.

Running
-------

===================  ===============================================================
setting              meaning
===================  ===============================================================
``ECO_BUILD``        build whose routed databases the ECO starts from (``build``)
``ECO_TOP_BUILD``    build whose top and other partition flat timing takes
                     (``ECO_BUILD``)
``ECO_CASES``        cases as ``LEVEL:CASE`` (every ``tests/cases/eco_*``)
``ECO_CORES``        threads of the router, the flow and sign-off (4)
===================  ===============================================================

``make eco-tests`` runs each case through ``eco/derive.sh``, the apply step
(``eco-apply``), sign-off (``eco-signoff``) and, for a partition, the views
(``eco-views``) and flat timing (``eco-flat``). Every case runs, and the
target fails at the end if any failed. ``make eco-case ECO_LEVEL=... ECO_CASE=...``
runs one case, and each step can also run on its own. A case folder that
holds a ``patch.json`` and no planted change keeps its patch.

Results on the spare slice
--------------------------

Both runs started from one copy of the routed slice of the spare cell
branch (``6_final.odb`` with 18 clusters, 216 logic spares and 36 spare tie
cells), taken into ``build/spares-snap``. Flat timing took the top and the
estimator of the release 1.1 build (top run 18, estimator run 11). The first
run used a patch written by hand, three gates (INVx1, NAND2x1 and AOI21x1
with a constant one) in front of ``in_flush_q``. The second ran the planted
change ``eco_slice`` through ``make eco-tests``. Every step ran with four
threads on a shared machine.

====================  ====================================  ====================================
figure                hand patch                            ``eco_slice``
====================  ====================================  ====================================
spare cells used      INVx1, NAND2x1, AOI21x1, TIEHIx1      2 NAND2x1, AOI21x1, NOR2x1, INVx1
patch cell to pins    12.1 to 14.7 um                       1.0 to 27.9 um
nets rerouted         8 by the script, 41 by sign-off       12 by the script, 45 by sign-off
router runs           1 (168 violations left, none on a     1 (168 violations left, none on a
                      rerouted net)                         rerouted net)
time to database      1,126 s                               1,132 s
time to GDS           1,226 s                               1,240 s
frozen                7 of 7 pass                           7 of 7 pass
equiv                 6 of 6 pass                           6 of 6 pass
slack                 pass, setup +9.2 ps at SS, hold       pass, setup +9.0 ps at SS, hold
                      +8.6 ps at FF                         +8.6 ps at FF
electrical            fails ``port_buffers`` at             13 of 13 pass
                      ``in_flush``
flat timing           passes at SS and FF, both modes,      passes at SS and FF, both modes,
                      setup +12.5 ps, hold +7.8 ps at FF    setup +12.3 ps, hold +7.8 ps at FF
layout checks         not run                               placement, grid, structure, routing,
                                                            DRC and LVS pass
====================  ====================================  ====================================

Sign-off's folders are ``build/eco/hand_slice/signoff``,
``build/eco/eco_slice/signoff`` and, for the layout checks of ``eco_slice``
(``--only placement,grid,routing,antenna,drc,lvs,structure``, antenna N/A in
ASAP7), ``build/eco/eco_slice/signoff-layout``.

Sign-off counts more rerouted nets than the script, since the detailed
router also moves wires of neighboring nets. The hand patch wired
the port ``in_flush`` straight to a spare gate, which sign-off's electrical
check rejected. Since that run, a port source takes the output of the port's
input buffer, and ``eco_slice``, which reads four bits of ``rd_bin`` and
``rd_en``, passes. The case took 30 minutes in all: 2 for the netlist side, 19 for
``eco/apply.tcl`` (nearly all in the detailed router), 2 for the final report
and GDS, 2 for sign-off, 3 for the views and 2 for flat timing.

The script was seen to fail on bad input. On the release 1.1 slice, which has
no spare cells, the hand patch stops it with three masters that have no free
spare and a constant without a spare tie cell. A patch with a missing port,
pin, instance and master, a pin list that does not match its master, an
output as a ``connect`` pin and a constant of 2 gives one line for each of
its eight faults. Neither run writes a database. The ``ties`` path was run
without routing on the spare slice, with two spare TIELO cells named as tie
instances that turn into TIEHI. Each net went to the nearest spare TIEHI.

Limits
------

* No top-level case has run, because no routed top with spare cells exists
  yet. The top's final report hook and the ``ties`` entries of the metal
  revision are therefore untested on a routed top.
* The detailed router is most of the run time, because each run passes over
  the whole slice twice, however small the patch.
* The 168 violations that the router finds in the unchanged slice are taken
  as they are, and only violations on rerouted nets stop the script.
* A spare tie cell that serves a constant or a moved tie may be shared by
  several loads, however far apart.
