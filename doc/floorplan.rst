Floorplan
=========

The data enters on the west edge, passes the input registers and the bin rule,
and fans out to the four slices and the estimator. At the end of a window the
estimator pulls the sums out of the slices, and the report leaves on the east
edge. The floorplan follows that flow from west to east. A spine between two
rows of slices carries all top logic, and the estimator closes the east side.

::

    north: APB
    +-----------------------------------------------------------+
    |  slice 0 (MX)          |  slice 1 (MX)        |           |
    |  interface edge down   |                      |           |
    |=========== spine: input registers, bin rule, =| estimator |
    |=========== generators, sequencer, registers ==|           |
    |  slice 2 (R0)          |  slice 3 (R0)        |           |
    |  interface edge up     |                      |           |
    +-----------------------------------------------------------+
    west: stream, MAC, clk, rst_n                  east: report
    south: scan

The outline was fixed at RTL freeze from the partitions' measured areas, as
derived below. The first estimate was a die of 350 x 175 um.

Partition outlines
------------------

A partition's core is its routed cell area plus its macro area, divided by the
utilization (cells, taps and macros over the core area), which is 54% for the
slice and 52% for the estimator. The cell area is taken from the routed
layout, because the clock tree and hold repair add about 9% to the placed
cells. The figures come from partition run 8, the last run before the
outline was fixed.

==========================  =====================  =====================
figure                      slice                  estimator
==========================  =====================  =====================
macros                      4 x fakeram_256x64     2 x fakeram_256x64,
                                                   2 x fakeram_256x128
macro area                  2,809.0 um^2           4,213.4 um^2
routed cell area (run 8)    2,804.8 um^2           2,555.0 um^2
utilization                 54%                    52%
core area needed            10,396 um^2            13,016 um^2
core                        136.080 x 76.140 um    72.144 x 180.360 um
core area                   10,361 um^2            13,012 um^2
die (1.08 um margin)        138.240 x 78.300 um    74.304 x 182.520 um
==========================  =====================  =====================

The slice's core keeps the width-to-height ratio of 1.78 that its floorplan
was designed with. Its width is a whole number of 0.432 um steps (eight
sites) and its height a whole number of row pairs, so that a copy mirrored
about x keeps VSS on its outer rails. The estimator's height is the largest
that the die's height allows, and its width follows from its area.

On the routed layouts of the frozen outline the utilization is 54.27% for the
slice (partition run 12) and 52.14% for the estimator (partition run 9). The
project's floorplan check holds the core to these sizes at every stage, and
the routed utilization to within one point of the target.

Die
---

The height is two slices, the spine and an edge band of 2.16 um along the
north and south edges, rounded up to a row pair. The width is twice the
height. The estimator stands against the east edge band, and the two plain
channels share what width is left.

==========================  ========================================
figure                      value
==========================  ========================================
spine                       25.92 um (48 rows)
height                      2.16 + 78.30 + 25.92 + 78.30 + 2.16
                            = 186.84 um
width                       2 x 186.84 = 373.68 um
die area                    69,818 um^2
estimator                   x = 297.216 um, full height
plain channels              9.288 um (limit 12 um)
west band                   2.16 um
==========================  ========================================

The spine holds all of the top's own logic. The top's cells came out at
28,851 against the 12,000 estimate, almost all in the eight reference
generators, so the spine was made 25.92 um tall, against the 14 um of the
first plan.

=========  ==========  ===========  =====================
instance   place       orientation  lower left, um
=========  ==========  ===========  =====================
u_slice_0  upper west  MX           2.160, 106.380
u_slice_1  upper east  MX           149.712, 106.380
u_slice_2  lower west  R0           2.160, 2.160
u_slice_3  lower east  R0           149.712, 2.160
u_est      east        R0           297.216, 2.160
=========  ==========  ===========  =====================

The floorplan script finds the partitions by query and computes the die from
their sizes, so the figures above follow from the partition outlines alone.

Slices
------

Each slice has its interface pins on one long edge, and the upper row is
mirrored about x, so all four face the spine with the same pin order along x.
The clock pin is at the middle of the interface edge. The read data pins are
at the east end, because the read data goes east to the estimator. The
stream, bin and reference pins take the middle, next to that slice's
generators and repeater registers in the spine.

The four SRAMs stand along the far long edge, away from the spine, in two
pairs, one pair per lane. A fakeram has all its pins on one 42 um edge (on M4).
In each pair one macro is flipped about y (MY), so both pin edges face the
lane's accumulate logic, which sits between them (about 12 um). The two pairs
take about 91 um of the 136 um edge, and the band of about 38 um next to the
interface edge holds the input registers, the multipliers and the pre-sums. In
the mirrored upper row the macros come out as MX and R180 in the die, and
their pins still face the same logic.

Estimator
---------

The estimator's west edge faces the spine and the channel beside slices 1 and
3. Its interface has over 360 pins, more than the planned 14 um spine could reach, so it
is spread over about 60 um of that edge, centered on the spine. The ``in_``
and ``rd_`` request pins and the ``win_`` and ``st_`` pins sit at the spine.
Read data from slices 0 and 1 (``rd_data[127:0]``) comes in above the spine and
from slices 2 and 3 (``rd_data[255:128]``) below it, on the free M6 tracks over
slices 1 and 3.

The two power banks (256x64) stand at the west edge above and below the
interface band, flipped (MY) so their pins face east into the logic. The two
result banks (256x128) stand one above the other along the east edge in R0,
with their pins facing west. Together they take 168 um of the east edge, so
the report output register sits west of them and its 67 nets cross over a
result bank on M6 to pins on the east edge near the spine's height. The
fakerams block only M1 to M4, so the crossing costs about two M6 periods of
the estimator's own tracks (see `M6 reservation`_).

Pins
----

=========  =====================================  ====  ========================
edge       interface                              pins  place
=========  =====================================  ====  ========================
west       ``clk``, ``rst_n``, ``ds_*``,          83    centered on the spine,
           ``mac_*``                                    M4
east       ``rpt_*``                              67    centered on the
                                                        estimator, M4
north      APB, ``pclk``, ``presetn``             83    over the channel
                                                        between slices 0 and 1,
                                                        about 12 um, M5
south      ``scan_en``, ``scan_in``,              27    under the channel
           ``scan_out``                                 between slices 2 and 3,
                                                        M5
=========  =====================================  ====  ========================

Each group is centered on its point, with the pins three tracks apart.
Partition pins sit on the edge that faces their partner: the slices' pins on
M5 along their interface edge, the estimator's on M4 along its west edge and
its report pins on M6 along its east edge, in its own tracks.

The scan outputs of slices 1 and 3 leave their slices about 70 um east of the
middle channel, so their nets run west along the spine and down the channel
to the south pins, about 180 um. The repair after global routing buffers such
a net along its global route, which crosses slice 3, and legalizes those
buffers into the nearest free rows. In top run 14 that sent the chain to
``scan_out[3]`` through the east channel (285 um). The top's flow therefore
lays out again, after global routing, every chain to a north or south output
that runs more than a fifth longer than the way through the spine and the
port's channel (``flow/igs_top/port_chains.tcl``).

The scan inputs of slices 1 and 3 have the mirror fault. Global placement
puts the port buffers of ``scan_in[2]``, ``scan_in[3]``, ``scan_in[6]`` and
``scan_in[7]`` under slice 3, about 74 um east of their ports, so the port
drives that length of wire on the south edge and the buffer drives its slice
pin across slice 3 alone. The same step therefore also lays out every input
chain from a north or south port to a sink in the spine whose port buffer
stands more than 5 um from the port, or which runs more than a fifth longer
than the way. The port buffer goes next to the port, and any further buffers
share the rest of the way evenly.

M6 reservation
--------------

Partitions route M1 to M6 and leave at least a third of their M6 tracks to the
top. M6 is horizontal with a pitch of 0.064 um. A supply strap of 0.288 um
with its spacing covers five to seven tracks, so a pattern of one free track
in three cannot coexist with straps. The reservation is therefore made as
repeating bands of free tracks between the partition's own M6 straps.

The period is 6.4 um (100 tracks). It holds one VDD and VSS strap pair
(13 tracks), one band of free tracks and the partition's own routing. Inside
the partition the bands are routing blockages, and the abstracts show the
bands free and the rest of M6 blocked. On the frozen outlines the routed
slice leaves 472 of its 1,223 M6 tracks (38.6%, partition run 12) and the
estimator 1,084 of 2,852 (38.0%, partition run 9) to the top. The top routes
over the partitions on the bands alone and on M7, and the read data from
slices 0 and 2 crosses slices 1 and 3 in those bands (64 bits need two of
them).

Power grid
----------

==========  ================================================================
level       grid
==========  ================================================================
partition   M1 and M2 rails along the rows, M5 vertical straps (which also
            reach the SRAMs' M4 supply pins) and M6 strap pairs every
            6.4 um between the bands, which are the supply pins
top         M1 and M2 rails with M5 and M6 straps in the spine, the channels
            and the edge bands, M7 straps at 5.4 um there, M7 straps of each
            partition's own that cross its M6 straps and take vias down to
            them, and M8 and M9 straps at 5.4 um over the whole die, with the
            supply pins on M9
==========  ================================================================

M8 and M9 carry nothing but power. M6 and M8 both run horizontally, so the
connection from the top's grid to a partition goes through the vertical M7
straps, which cross every M6 pair whatever the partition's position. The M6
pattern of a partition is symmetric about its center line, so the mirrored
copies in the upper row present the same straps and bands as the lower ones.

Over a partition the M7 straps follow its center line. A VDD and VSS pair
straddles it and a second pair of the other order stands 1.5 um out, with
the rest at 5.4 um, so that the middle of every M6 supply strap, where the
sign-off analysis counts the partition's current, is within 0.5 um of a via
of each net. With M8 and M9 at 5.4 um, the current from M7 reaches an M9 pin
within about 2.7 um.

Static IR drop is held to 1.5% of the supply in each partition, fed at its M6
straps, and 1.5% in the top, from its M9 pins to the partitions' M6 straps and
its own cells, so the sum stays within the customer's 3%. The analysis takes
2.0 mW for each 256x64 and 3.5 mW for each 256x128, 43 mW for the 18 small and
2 large macros, and the logic's power from the workload run of the testbench.

Spare cells
-----------

Every level carries spare gates, so that a later fix of a few gates can be
made by changing metal only. They take about 1% of the level's logic area
(cells without fill, taps and spares), counted when they are placed.

The mix follows each level's own synthesized netlist. ``make spare-mix``
(``scripts/spare_mix.tcl``) counts its cells by logic function and shares a
cluster of 12 gates among the functions in proportion, with at least one of
each. An AND or OR gate counts for its inverting twin and an AO or OA gate
for its inverting form, since a spare inverter completes either. The kit has
no mux, so AO22 stands in for one, with a spare inverter on the select. The
spare of each function is its small two-input cell in LVT, the first flavor
of ``ASAP7_USE_VT``, in a size that ``DONT_USE_CELLS`` allows (no ``xp`` or
``x1p`` sizes). XOR2x2 is taken because it is narrower than XOR2x1 in this
kit. There are no spare flip-flops, because a new register would have to
join the clock tree and a scan chain, which a metal-only change should not
disturb.
Adders (majority gates) and clock gates are left out as well.

The counts below are from the synthesized netlists of the release 1.1 build,
which the spares do not change.

=============================  ========  ==============  ==============  ==============
function (cells counted)       spare     slice           estimator       top
=============================  ========  ==============  ==============  ==============
inverter (INV)                 INVx1     1,449 (9.1%)    1,715 (12.3%)   2,549 (9.3%)
buffer (BUF, HB)               BUFx2     993 (6.2%)      1,174 (8.4%)    2,697 (9.9%)
NAND (NAND, AND)               NAND2x1   4,265 (26.8%)   3,136 (22.4%)   5,300 (19.4%)
NOR (NOR, OR)                  NOR2x1    1,335 (8.4%)    1,627 (11.6%)   3,932 (14.4%)
mux (AO22, AOI22, AO222)       AO22x1    138 (0.9%)      195 (1.4%)      575 (2.1%)
AOI (AOI, AO, A2O1A1)          AOI21x1   2,484 (15.6%)   2,396 (17.1%)   5,563 (20.3%)
OAI (OAI, OA, O2A1O1)          OAI21x1   1,658 (10.4%)   1,999 (14.3%)   4,218 (15.4%)
XOR (XOR, XNOR)                XOR2x2    3,584 (22.5%)   1,733 (12.4%)   2,529 (9.2%)
left out: flip-flops                     1,553           2,111           2,526
left out: majority gates                 1,270           585             883
=============================  ========  ==============  ==============  ==============

A cluster holds these gates and two tie cells. Its TIELO drives every spare
input in the cluster, every spare output is open, and its TIEHI, output open
too, stands by for a fix that needs a constant one. The recipe stands in
``IGS_SPARE_CLUSTER`` of each level's configuration.

=========  ========================================================  =========
level      gates per cluster                                         area
=========  ========================================================  =========
slice      INV, BUF, 2 NAND2, NOR2, AO22, 2 AOI21, 2 OAI21, 2 XOR2   1.39 um^2
estimator  as the slice                                              1.39 um^2
top        INV, BUF, 2 NAND2, 2 NOR2, AO22, 2 AOI21, 2 OAI21, XOR2   1.31 um^2
=========  ========================================================  =========

The clusters are placed by ``flow/scripts/spare_cells.tcl``, which the flow
runs after global placement and before the placement repair
(``PRE_RESIZE_TCL``). The number of clusters is 1% of the logic area over
the cluster's area. The placement region is cut into tiles so that about
half of the clusters fall one to a tile, and every tile that holds at least
a tenth of an average tile's logic gets a cluster at the middle of its
logic. The rest go to the control logic. Its cells are taken tile by tile
and along x and cut into equal shares, and each share gets a cluster at its
middle. A cluster then goes side by side into the nearest free stretch of
row, and the detailed placer legalizes it with the logic around it. The
rows already stop at the SRAM halos, and placement blockages cut them
further, so no cluster lands in a halo.

=========  =============================================  ==================================
level      control logic (instance names)                 region
=========  =============================================  ==================================
slice      accumulator with its bank control,             core
           ``g_lane[*].u_lane/u_accum/*``
estimator  report ``u_report/*``, readout control         core
           ``u_readout/*``, math control (cells of
           ``u_math`` outside its ``u_log_*``
           converters)
top        window sequencer ``u_seq/*``, register file    spine, from the west edge to the
           ``u_regs/*``                                   estimator, so none in the channels
=========  =============================================  ==================================

At global placement these patterns take 4,928 of the slice's 19,206 cells,
7,125 of the estimator's 16,480 and 2,944 of the top's 34,787. The
estimator's share is large because ``u_math`` holds its squarers besides
its control, and the synthesized names do not tell them apart.

Each spare is named ``spare_<cluster>_<function>_<n>`` (for example
``spare_7_nand2_1``), and the tie net of its cluster ``spare_<cluster>_low``,
so that a fix finds them by query. ``spare_clusters.txt`` in the results
folder lists the clusters with their planned positions. Spares and tie nets
are set ``dont_touch`` as they are made, which keeps every later repair of
the flow (buffering, sizing, the Vt swaps of timing repair and hold repair)
away from them. The tree scripts change clock nets only, and the top's
timing ECO skips every ``dont_touch`` cell. The spares hold no flip-flop, so
they are on no clock net and in no scan chain.

The floorplan check counts the utilization of the logic alone and prints the
spares beside it. The hold buffer share and the SLVT share are taken over
the cells without the spares, and the placement reports list the spares
apart from the threshold voltage mix.

``make spares-slice``, ``spares-est`` and ``spares-top``
(``scripts/spare_report.tcl``) record on the final database the spares by
cell, their area and share of the logic, the largest distance from a logic
cell to the nearest cluster that holds a spare of each function, and the
decap and filler area. The record fails when a planned spare is missing,
changed, unplaced or not ``dont_touch``, when one sits on a clock net or
shares a net with logic or a port (a scan chain, say), when an input is not
tied, or when an output drives a net. A fix that takes spares lists them in
``SPARE_USED``, and they are then counted but not held to the tie rules.
``make spares-bad`` runs the record on four spoiled copies of the final
slice (an input untied, a spare removed, an input on the clock, an input on
a scan chain), each of which must fail. The final checks of each level run
the record too.

The record gives these figures on slice run 16 and estimator run 12
(routed) and top run 19 (placed), record "Spare cells".

=====================================  ==========  ==========  ===========================
figure                                 slice       estimator   top
=====================================  ==========  ==========  ===========================
clusters                               18          16          32
spares, ties included                  252         224         448
spare area                             24.9 um^2   22.2 um^2   42.0 um^2
share of the logic area                0.93%       0.89%       1.01%
farthest logic cell from a cluster     35.0 um     34.5 um     24.3 um (spine)
99% of the logic within                28.7 um     31.3 um     19.6 um (spine)
=====================================  ==========  ==========  ===========================

The partitions' share is under 1% because the clock tree and hold repair add
logic after the spares are placed. At the top, the 4,596 cells outside the
spine (port buffers and repeaters in the channels and edge bands) are up to
121 um from a cluster.

The top also holds every cell whose name contains ``u_revision`` under
``dont_touch`` from the first step of the floorplan on
(``flow/igs_top/floorplan_pre.tcl``), ahead of the flow's tie repair, so
that the tie cells of the REVISION register stay as their own cells with
their names.

Decap
-----

The flow's fill step fills the empty sites of the rows with the kit's
``DECAPx10`` to ``DECAPx1`` cells and plain fillers (``FILL_CELLS``), in the
threshold flavor of the cells around them. The widest cell that fits goes
first, so the plain fillers (one or two sites) only close the gaps narrower
than a ``DECAPx1`` (four sites). The spare record gives the decap and filler
area of each level.

==========  =====================================  ================================
level       decap                                  plain filler
==========  =====================================  ================================
slice       18,527 cells, 4,025.8 um^2 (38.9%)     12,304 cells, 256.2 um^2 (2.5%)
estimator   22,787 cells, 5,261.5 um^2 (40.4%)     11,737 cells, 244.3 um^2 (1.9%)
==========  =====================================  ================================

The shares are of the core area, on slice run 16 and estimator run 12. The
top was not routed in this work.
