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

Every size on this page is an estimate. The outline is fixed at RTL freeze from
the partitions' measured cell areas, and the figures below are then replaced.

Partition areas
---------------

A partition's area is its cell area plus its macro area, divided by the
utilization (cells and macros over the core area), which is 54% for the slice
and 52% for the estimator. Until synthesis gives real figures we assume a mean
cell area of 0.14 um^2, which is typical for ASAP7 datapath logic with a large
share of flip-flops.

==========================  =====================  =====================
figure                      slice                  estimator
==========================  =====================  =====================
macros                      4 x fakeram_256x64     2 x fakeram_256x64,
                                                   2 x fakeram_256x128
macro size                  16.72 x 42.0 um        16.72 x 42.0 um,
                                                   16.72 x 84.0 um
macro area                  2,809 um^2             4,213 um^2
cells (estimate)            20,000                 18,000
cell area at 0.14 um^2      2,800 um^2             2,520 um^2
utilization                 54%                    52%
core area                   10,387 um^2            12,949 um^2
outline                     130 x 80 um            75 x 170 um
==========================  =====================  =====================

At 75 x 170 um (12,750 um^2) the estimator would sit at 52.8% with these
estimates. The measured area at freeze sets its width.

Die
---

The width is two slices, two channels and the estimator, and the height is two
slices and the spine, 130 + 130 + 75 = 335 um plus the channels and
80 + 14 + 80 = 174 um. With narrow bands along the die edges for the port
buffers and the supply straps, the die was first estimated as a 2:1 rectangle
of 350 x 175 um (61,250 um^2).

The partitions take 4 x 10,400 + 12,750 = 54,350 um^2 of that, which leaves
6,900 um^2 for the spine, the channels and the edge bands. The top's own logic
(12,000 cells, about 1,680 um^2) fills 44% of a spine of 14 x 275 um, and the
rest of the spine carries the repeaters of the stream and reference buses.

=========  ==========  ===========  ===========
instance   place       orientation  size, um
=========  ==========  ===========  ===========
u_slice_0  upper west  MX           130 x 80
u_slice_1  upper east  MX           130 x 80
u_slice_2  lower west  R0           130 x 80
u_slice_3  lower east  R0           130 x 80
u_est      east        R0           75 x 170
=========  ==========  ===========  ===========

The floorplan script finds the partitions by query and computes the outline
from their measured sizes. The height is two slices, the spine (14.04 um, a
whole number of rows) and an edge band of 2.16 um on either side. The width is
twice the height, and the two plain channels take the width that is left. With
130 x 80 um slices this gives a die of about 357 x 178 um and channels of about
8.7 um, within the 12 um limit. The outline is fixed at RTL freeze.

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
take about 91 um of the 130 um edge, and the band of about 38 um next to the
interface edge holds the input registers, the multipliers and the pre-sums. In
the mirrored upper row the macros come out as MX and R180 in the die, and
their pins still face the same logic.

Estimator
---------

The estimator's west edge faces the spine and the channel beside slices 1 and
3. Its interface has over 360 pins, more than the 14 um spine can reach, so it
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

M6 reservation
--------------

Partitions route M1 to M6 and leave at least a third of their M6 tracks to the
top. M6 is horizontal with a pitch of 0.064 um. A supply strap of 0.288 um
with its spacing covers five to seven tracks, so a pattern of one free track
in three cannot coexist with straps. The reservation is therefore made as
repeating bands of free tracks between the partition's own M6 straps.

The planned period is 6.4 um (100 tracks). It holds one VDD and VSS strap pair
(13 tracks), one band of 36 free tracks (2.304 um) and 51 tracks for the
partition's own routing. A slice of 80 um has 1,250 tracks and 12 whole bands,
that is 432 free tracks (34.6%). The estimator at 170 um has 2,656 tracks and
26 bands, 936 free tracks (35.2%). Inside the partition the bands are routing
blockages, and the abstracts show the bands free and the rest of M6 blocked.
The top routes over the partitions on the bands alone and on M7, and the read
data from slices 0 and 2 crosses slices 1 and 3 in those bands (64 bits need
two of them).

Power grid
----------

==========  ================================================================
level       grid
==========  ================================================================
partition   M1 and M2 rails along the rows, M5 vertical straps (which also
            reach the SRAMs' M4 supply pins) and M6 strap pairs every
            6.4 um between the bands, which are the supply pins
top         M1 and M2 rails with M5 and M6 straps in the spine, the channels
            and the edge bands, M7 straps at a wide pitch that cross the
            partitions' M6 straps and take vias down to them, and M8 and M9
            straps over the whole die, with the supply pins on M9
==========  ================================================================

M8 and M9 carry nothing but power. M6 and M8 both run horizontally, so the
connection from the top's grid to a partition goes through the vertical M7
straps, which cross every M6 pair whatever the partition's position. The M6
pattern of a partition is symmetric about its center line, so the mirrored
copies in the upper row present the same straps and bands as the lower ones.

Static IR drop is held to 1.5% of the supply in each partition, fed at its M6
straps, and 1.5% in the top, from its M9 pins to the partitions' M6 straps and
its own cells, so the sum stays within the customer's 3%. The analysis takes
2.0 mW for each 256x64 and 3.5 mW for each 256x128, 43 mW for the 18 small and
2 large macros, and the logic's power from the workload run of the testbench.
