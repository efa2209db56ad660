Hand-off views
==============

``make handoff`` writes the views of both partitions and of the top into
``build/handoff``, one folder per level. They come from the routed databases
of record (slice run 12, estimator run 9, top run 10) and from the final
netlists and parasitics of each level's own ``signoff run``. No layout is
rebuilt. The target names those inputs by absolute path, which no rule
matches, so ``make -n handoff`` lists only the view sessions, and a missing
input stops it with "No rule to make target". All three levels took 5 min 16 s
with ``TOP_CORES=3``, and ``make check-handoff`` 3 min 17 s
(``check_handoff: 63 passed, 0 failed``; ``check_handoff --bad: 9 of 9
spoiled inputs caught``). The figures below were first taken on top run 9
and are the same in kind for run 10.

=========  ===========================  ===============================================
view       file in ``LEVEL/``           written from
=========  ===========================  ===============================================
GDS        ``LEVEL.gds``                the flow's ``6_final.gds``, the kit's layers only
LEF        ``LEVEL.lef``                the abstract script (partitions), or
                                        ``write_abstract_lef`` (top)
Liberty    ``LEVEL_SS.lib``, TT, FF     functional mode, one corner per session,
                                        no driving cells
netlist    ``LEVEL.v``                  sign-off's final netlist
SPEF       ``LEVEL_SS.spef``, TT, FF    sign-off's extraction
SDC        ``LEVEL_func.sdc``,          the level's constraints with the mode set,
           ``LEVEL_shift.sdc``          resolved by ``write_sdc`` on the layout
pin order  ``LEVEL_pins.csv``           port, edge, order along it, layer, x and y in um
=========  ===========================  ===============================================

The top's GDS holds both partitions' layouts, and the top's Liberty views are
timed on the partitions' functional views of the same corner. Each SDC starts
with a header that names its mode, so the integrator picks the mode by file.

Findings
--------

The partitions' views in ``build/top-views``, on which the top was built,
are in the flow's mode, with ``scan_en`` free. The hand-off writes functional
views instead. They agree with the top's views in every value and lose only
the arcs of ``scan_en`` (107 setup arcs against 108 in the slice, 339
against 340 in the estimator).

The views are timed on sign-off's copy of each database
(``layout/final.odb``), because sign-off renames the escaped names of the
flow's database and its SPEF uses the new names. Read onto the flow's
``6_final.odb`` with sign-off's divider, the slice's SPEF missed every net
under ``g_lane[*]``::

    [WARNING STA-1648] build/signoff/igs_slice/parasitics/SS.spef line 1025766,
      instance clkbuf_3_7__f_g_lane\[0\].u_lane/u_accum/early_sum_clk:Y not found.

The kit's extraction rules have one corner, so sign-off's SS, TT and FF
parasitics of each level are the same file byte for byte. The hand-off keeps
all three names.

The top's ``6_final.gds`` also holds five boxes on layer 31/0, which is not
in the kit's layer table. They are the DEF placement blockages over the
partitions, which KLayout's DEF reader draws on a layer of its own. The
hand-off copy keeps only the kit's layers, and ``strmcmp -l`` finds no other
difference::

    ERROR: Boxes differ for layer 31/0 in cell igs_top

The fakeram macros are empty cells in every GDS, since the kit gives them a
LEF and a Liberty view but no layout. The GDS check names them.

Read-back
---------

``make check-handoff`` runs ``scripts/check_handoff.py``, which reads every
view back:

* The netlist is linked in OpenROAD on the kit's LEF and Liberty with the
  level's own LEF (and, for the top, the partitions' LEF and Liberty views).
  Every cell needs a Liberty view at the corner, the LEF pins must equal the
  netlist's ports in name and direction, a partition's LEF must show free M6
  bands, and at the top each partition's LEF pins must equal its Liberty
  pins.
* Each corner's SPEF is read onto that netlist, and every driver of a net
  with a load must be annotated. The SPEF's nets must all be nets of the
  netlist, and its pins must sit on instances of the netlist.
* The GDS must have the level as its one top cell, only the kit's layers, a
  cell for every cell that the netlists name, placed at least as often as
  the netlist has it, and the LEF's outline. The top's GDS is checked
  against the partitions' netlists too.
* Each mode's SDC is read onto the netlist with no warning and defines the
  level's clocks. The pin order lists every port once, on its edge.
* At each corner the Liberty view is put in a netlist of its own and timed
  against the level's own database with its SPEF, at four or five named
  inputs (setup) and three outputs (clock-to-output), for each data edge.
  Both sides are timed without port budgets, driving cells, derates and
  uncertainty, because the model holds none of them. The tolerance is 3 ps.
  A Liberty view lumps the port's own net into one capacitance, which moves
  clock-to-output by up to 1.7 ps on ``rpt_valid`` of the estimator (3.6 fF
  on that net inside).

Every check passed, 63 in all::

    PASS gds igs_top cells igs_slice: 21900 instances of 128 cells; missing from the GDS: 0 ; ...
    PASS lef_pins igs_est: 424 ports; missing from the LEF: 0 ; other direction: 0 ; not in the netlist: 0
    PASS spef igs_top SS: 0 driven nets without parasitics, drivers ; 0 partly annotated; 184 drivers of no load left out
    PASS liberty igs_est SS: 16 figures, worst difference 1.68 ps against 3.0 ps; off: 0
    check_handoff: 63 passed, 0 failed

=========  ==========  ==========  ==========  ================================
level      Liberty SS  Liberty TT  Liberty FF  drivers without a load (no SPEF)
=========  ==========  ==========  ==========  ================================
slice      0.26 ps     0.24 ps     0.25 ps     125
estimator  1.68 ps     1.54 ps     1.38 ps     157
top        0.28 ps     0.27 ps     0.28 ps     184
=========  ==========  ==========  ==========  ================================

The Liberty columns give the worst difference between the view and the
level's own timing. The drivers without a load are the tree builder's dummy
loads and unused outputs, which have no net to extract.

Spoiled inputs
--------------

``make check-handoff-bad`` spoils copies of the slice's views in
``build/handoff-work/bad`` and runs the matching check on each. It passes
only when every check fails and names the spoiled item. All nine did:

=======================================  ==========================================
spoiled input                            failure
=======================================  ==========================================
netlist with one inverter made SLVT      ``gds``: INVx4_ASAP7_75t_SL missing
SPEF without net ``_000_``               ``spef``: driver ``_619_/Y`` not annotated
SPEF naming ``_000_spoiled``             ``spef_names``: not in the netlist
SPEF with an extra word in the name map  ``spef_names``: line 17 not understood
Liberty with ``in_valid`` setup +25 ps   ``liberty``: -88.07 ps own, -63.07 ps view
LEF without pin ``in_valid``             ``lef_pins``: missing from the LEF
SDC on port ``in_spoiled``               ``sdc``: STA-0366 port not found
pin order without ``in_valid``           ``pins``: not listed
GDS that does not exist                  ``gds``: missing
=======================================  ==========================================

Not checked
-----------

The Liberty views are compared at the named pins only, and for setup and
clock-to-output only. Hold and the early clock-to-output were not compared.
The LEF obstructions are checked for free M6 bands, but not against the
layout's own shapes. The SDC files are read back, but not compared with the
timing that sign-off reported. Every SRAM timing in the Liberty views rests
on the typical-only fakeram views, so those figures are estimates. The top's
final netlist is the one that fails the bench (see the README), and it was handed
off as it stands.

Release 1.1
-----------

In the release build of release 1.1 (commit c6ea663; slice run 15,
estimator run 11, top run 18) ``make handoff`` and ``make check-handoff``
ran at the end of ``make all``, from 09:20 to 09:29 UTC on 2026-12-28, and
every read-back passed (``check_handoff: 63 passed, 0 failed``). The views
were written from the partitions' release runs and the top's ``make all``
sign-off run. The bad-input run was not repeated on this build.

=========  ==========  ==========  ==========  ================================
level      Liberty SS  Liberty TT  Liberty FF  drivers without a load (no SPEF)
=========  ==========  ==========  ==========  ================================
slice      0.28 ps     0.28 ps     0.29 ps     119
estimator  1.87 ps     1.69 ps     1.48 ps     149
top        0.43 ps     0.41 ps     0.43 ps     200
=========  ==========  ==========  ==========  ================================

Release 1.0
-----------

In the release build of commit 1f4abf5 (slice run 13, estimator run 10, top
run 16) ``make handoff`` and ``make check-handoff`` ran at the end of ``make
all``, from 17:22 to 17:30 UTC on 2026-12-27, and every read-back passed
(``check_handoff: 63 passed, 0 failed``). The worst Liberty differences and
the drivers left out of the SPEF read-back are the same as in the earlier
candidate below, to the figure. The bad-input run was not repeated on this
build.

=========  ==========  ==========  ==========  ================================
level      Liberty SS  Liberty TT  Liberty FF  drivers without a load (no SPEF)
=========  ==========  ==========  ==========  ================================
slice      0.26 ps     0.24 ps     0.25 ps     125
estimator  1.80 ps     1.65 ps     1.48 ps     150
top        0.43 ps     0.42 ps     0.43 ps     205
=========  ==========  ==========  ==========  ================================

Earlier release candidate
-------------------------

In the clean rebuild of the earlier release candidate at commit 31680f4
(slice run 13, estimator run 10, top run 13) ``make handoff`` and ``make check-handoff`` ran at the end of ``make
all``, from 18:53 to 19:04 UTC, and every read-back passed
(``check_handoff: 63 passed, 0 failed``). The bad-input run was not repeated
on this build.

=========  ==========  ==========  ==========  ================================
level      Liberty SS  Liberty TT  Liberty FF  drivers without a load (no SPEF)
=========  ==========  ==========  ==========  ================================
slice      0.26 ps     0.24 ps     0.25 ps     125
estimator  1.80 ps     1.65 ps     1.48 ps     150
top        0.43 ps     0.42 ps     0.43 ps     205
=========  ==========  ==========  ==========  ================================
