Design-rule markers in the top's spine
======================================

Top runs 8 and 9 ended with markers in the spine that the detailed router
had not reported (0 violations in its last iteration), while the partitions,
routed with the same settings, passed the deck:

========================  ===========
sign-off item (run 9)     markers
========================  ===========
drc V1.M2.EN.2            30,711
drc M3.S.6                2,550
drc M2.S.6                431
drc V1.S.3                9
routing, corner spacing   3,927
routing, minimum area     18,999
lvs, database shapes      3 M2 shapes missing from the GDS
========================  ===========

Cause
-----

The grids were checked first and are not the cause: all 2,564 rows of the
top sit on the 0.27 um and 0.054 um grid of the platform's M2 tracks, as the
partitions' rows do, the top's tracks are the platform's, no standard cell is
off its site, every via cell is in the GDS, and no partition's GDS reaches
into the spine.

The cause is the top's ECO hook. ``final_pre.tcl`` sourced ``eco.tcl`` in
the session that writes ``6_final.odb`` and ``6_final.def``, and the ECO
called ``extract_parasitics``, which rewrites every signal wire as an ordered
path and drops the router's patch rectangles. The GDS is streamed from that
DEF.

==============================  ===========================
database                        patch rectangles
==============================  ===========================
5_2_route.odb, 6_1_fill.odb     61,798
6_final.def of run 9            0
6_final.def of slice run 12     33,336 (no such hook)
==============================  ===========================

One marker, V1.M2.EN.2 at (152.424, 95.922) um: net ``u_regs/_0192_`` has
VIA12 and VIA23 at (152.433, 95.931) with the patch
``NEW M2 ( 152433 95931 ) RECT ( -23 -9 0 9 )`` in the routed database. The
DEF of run 9 reads ``VIA23 ( * 95931 ) VIA23 VIA12`` with no RECT, and the GDS
holds only the 28 nm via pads there, 5 nm beyond the cut on each side, which
the rule does not accept. The patch gives 14 nm on the west side. The three
missing M2 shapes are wires that the rewrite left as 3 nm stubs, which the
DEF reader joined away (three "Joining path" warnings in
``6_1_merge.log``).

Fix
---

``eco.tcl`` now runs in an OpenROAD session of its own, started by
``final_pre.tcl``, and writes no database. It lists its renames and master
swaps, and ``final_pre.tcl`` makes exactly those changes on the routed
wires, so ``6_final`` keeps every patch.

Before and after
----------------

Run 9's final step made again from its own ``6_1_fill.odb`` with the fixed
scripts (the same 508 renames and no swaps), streamed, and checked with the
sign-off deck on 10 um windows of both GDS files:

==========================  ============  ==========  ==========  ==========
window (um)                 V1.M2.EN.2    M2.S.6      M3.S.6      V1.S.3
==========================  ============  ==========  ==========  ==========
147-157 x 88-98             434 to 0      14 to 0     60 to 0     0 to 0
92-102 x 89-99              478 to 0      5 to 0      36 to 0     1 to 0
74-84 x 89.5-99.5           499 to 0      9 to 0      32 to 0     1 to 0
152.5-162.5 x 98.5-106.3    326 to 0      5 to 0      29 to 0     1 to 0
225-235 x 80.5-90.5         383 to 0      7 to 0      38 to 0     0 to 0
20-30 x 30-40 (slice 2)     0 to 0        0 to 0      0 to 0      0 to 0
==========================  ============  ==========  ==========  ==========

The re-made database's wiring matched ``5_2_route.odb`` line for line, and
the merge log had no "Joining path" warning. The whole-die figures come from
the full sign-off run of top run 10, the first routed with the fix (see its
record).

Not fixed here: slices 1 and 3 stand at x = 149.712 um, 24 nm off the
36 nm track grid and off the site grid (``place_macro`` moved them from
149.688). No marker was traced to it.
