Top floorplan: spine height and partition outlines
==================================================

The top's own logic came out of synthesis at more than twice the planned size,
so the spine between the two rows of slices cannot stay at 14 um. This record
derives the spine height from the measured cell area, and from it the slice
and estimator outlines that keep the die at 2:1 with plain channels of at most
12 um. The partitions have since been rerun at outlines close to these, and the
last top run (run 4 in "Top placement") is built on them.

Top cell area
-------------

The figures come from the top's synthesis with the partitions as black boxes
and DFFHQx4 barred, so that every flip-flop is a DFFHQNx1 with an SDFH twin
(``synth_stat.txt`` of that run).

=============================================  ============
figure                                         value
=============================================  ============
own cells after synthesis                      27,881
own cell area after synthesis                  3,354.7 um2
flip-flops swapped to SDFHx1 (+0.0729 um2)     2,585
cell area with scan                            3,543.1 um2
growth for repair, tree and hold buffers       1.20
expected final cell area                       4,251.7 um2
placement density in the spine                 62%
spine area needed                              6,857.6 um2
=============================================  ============

The later RTL gives 3,651.7 um2 with scan (third synthesis in "Top synthesis,
partitions as black boxes"), 3% more. The spine stays as it is, which holds that
netlist at a planned density of 62.8%, still within the planned 60 to 65%.

The growth of 1.20 is above the partitions' measured 1.03 to 1.06 from the
scan netlist to placement, because the top still has its clock tree, the hold
buffers at about 500 boundary bits and the repair of long spine nets ahead of
it. The first placement runs bear this out. With the partitions' current views
the placed top had 4,380 um2 of cells before its tree (run 1), which is already
1.24 times the scan netlist.

Spine height
------------

The spine runs from the west edge band to the estimator's halo. With the
outlines below that is 2.16 + 2 x 134.784 + 2 x 11.448 - 1.08 = 293.5 um.
Rows within 1.08 um of a slice are cut, so the spine needs

``S = 6,857.6 / 293.5 + 2 x 1.08 = 25.5 um``

which we round up to 25.92 um (48 rows, a whole number of row pairs so that
both slice rows keep their rails in step). This is ``IGS_SPINE_HEIGHT``. Note
that the channels, the west band and the north and south edge bands also take
cells, so the spine alone is the conservative case.

Outlines
--------

The partitions keep their core areas, which their flow derives from their
cells at the required utilization (54% slice, 52% estimator). Only the shapes
change. With ``H`` the die height, ``e`` = 2.16 um the edge bands and ``c`` the
plain channel width, the die must satisfy

* ``H = 2 x slice height + S + 2e``,
* ``2H = e + 2 x slice width + 2c + estimator width + e``,
* estimator height = ``H - 2e`` (full core height).

A slice of 134.784 x 77.22 um and an estimator of 72.576 x 180.36 um meet all
three with ``c`` = 11.448 um, every coordinate on the site and row-pair grids:

======================  ====================  ====================  ====================
figure                  first views           asked for the rerun   rerun (run 4)
======================  ====================  ====================  ====================
slice outline           129.168 x 80.46 um    134.784 x 77.22 um    135.216 x 77.22 um
slice core              127.008 x 78.30 um    132.624 x 75.06 um    133.056 x 75.06 um
slice core aspect       1.622                 1.767                 1.773
estimator outline       76.464 x 170.64 um    72.576 x 180.36 um    72.576 x 179.82 um
estimator core          74.304 x 168.48 um    70.416 x 178.20 um    70.416 x 177.66 um
estimator core aspect   0.441                 0.3952                0.3964
spine                   25.92 um              25.92 um              25.92 um
plain channels          11.448 um             11.448 um             11.016 um
west band               22.464 um             2.16 um               2.16 um
die                     382.32 x 191.16 um    369.36 x 184.68 um    369.36 x 184.68 um
======================  ====================  ====================  ====================

The new cores are within 0.3% of the current core areas (9,954.8 against
9,944.7 um2 for the slice and 12,548.1 against 12,518.7 um2 for the estimator),
so the utilizations stay at 54% and 52%. The estimator's own rounding of 52%
at the new aspect gives a core 0.54 um short of 178.2 um, and its outline must
therefore be set to the full height rather than left to the rounding.

The partitions were rerun at a slice of 135.216 x 77.22 um and an estimator of
72.576 x 179.82 um. The slice is one width step (0.432 um) wider than asked
and the estimator 0.54 um shorter, from the partition flow's own rounding. The
geometry script therefore takes the channel width from what is left, up to the
12 um limit, rather than fixing it. With the rerun partitions the channels come
out at 11.016 um and the west band at 2.16 um, and the estimator stands 0.54 um
short of full height.

With the first views (129.168 x 80.46 um slices, runs 1 to 3) the die was too
wide for its height. The channels were then fixed at 11.448 um, and the rest
went to the west band (22.464 um), next to the stream pins, where the input
registers sit. That band
is not a plain channel, but it was wider than the target, and it goes away
with the rerun partitions.

Fit of the macros in the new outlines: a slice of 77.22 um keeps its 42 um
SRAMs along the far edge with a 33 um band of logic under the interface edge,
and its two SRAM pairs take 86.9 um of its 132.6 um core width. The estimator's
SRAM pairs take 43.4 um of its 70.4 um core width and 126 um of its 178.2 um
height.

Geometry as built
-----------------

``flow/igs_top/geometry.tcl`` reads the partition sizes from their views and
computes the rest. The first floorplan, with the first views, logged::

    [INFO FLW-0751] Outline 382.320 x 191.160 um, spine 82.620 to 108.540 (25.92 um), channels 11.448 um, west band 22.464 um
    [INFO FLW-0753] u_slice_0 MX at 22.464 108.540 to 151.632 189.000
    [INFO FLW-0753] u_slice_2 R0 at 22.464 2.160 to 151.632 82.620
    [INFO FLW-0753] u_est R0 at 303.696 10.272 to 380.160 180.912

The first try with the rerun partitions still had the channel fixed at
11.448 um, and the script stopped, as it should::

    Error: floorplan.tcl, 5 the partitions do not fit: slices of 135.216 x 77.220 and an estimator of 72.576 x 179.820 leave a west band of 1.30 um in a die of 369.36 x 184.68

With the channel taken from the remaining width, run 4 logged::

    [INFO FLW-0751] Outline 369.360 x 184.680 um, spine 79.380 to 105.300 (25.92 um), channels 11.016 um, west band 2.160 um
    [INFO FLW-0752] Slice 135.216 x 77.220 um, estimator 72.576 x 179.820 um at x 294.624

place_macro moves a partition by up to half a track to put its pins on track
(the estimator by 0.55 um in the first floorplan).
