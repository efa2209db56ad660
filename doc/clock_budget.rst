Clock latency budget
====================

``clk`` reaches five hardened partition instances and the top's own registers, and the
partitions have unlike trees. The slices are wide and flat with four small
SRAMs each, and the estimator is tall and narrow with two large and two small
SRAMs. Every data path between the levels runs from a flip-flop to a
flip-flop, so what matters at a boundary is the difference of the two clock
arrivals. Every sink in the design therefore gets the same target, and
each partition's pin budget absorbs its own internal insertion.

Method
------

Every flip-flop clock pin and every SRAM clock pin, at every level, aims at one
target arrival T, measured from the ``clk`` port of ``igs_top``. T is first set
at 470 ps at SS, against the limit of 595 ps on insertion delay.

An SRAM clock pin counts at its effective latency, which is its pin arrival
plus the macro's internal clock latency at that corner. The pin itself
therefore aims at T minus that internal latency. The fakeram Liberty views
model no internal clock network, and their clock-to-output already includes
it, so the internal term is 0 for them and the effective arrival equals the
pin arrival. The same fakeram view serves every corner, so every figure that
depends on the SRAM timing is an estimate.

Every SRAM is clocked through a clock gate of its own, placed beside the
macro's clock pin, and a BUFx4 between the two drives the pin, since the
ICGx1 alone takes about 180 ps at SS to drive the macro's 25 fF. The pin
arrival above is taken behind the gate and the buffer, so it includes their
delay at each corner, and it is the SRAM pin, not the gate, that aims at T.
The gate's own clock pin is therefore about 80 ps at SS ahead of its SRAM,
and the gate's enable is timed there. The enable is the access itself
(``ce``), which the macro's ``ce_in`` also receives, so the enable has about
80 ps less than ``ce_in`` had before the gates. A gate counts as a node of
its partition's tree and is no sink of it, so I(p) and the spread below take
the SRAM pin behind it.

For partition p, let I(p) be its own measured mean internal insertion, from its
``clk`` pin to its sinks, taken over every flip-flop and SRAM clock pin at
effective latency. Its budget at the clock pin is

``B(p) = T - I(p)``

so the slice and the estimator get different pin budgets. The top's own
registers hang on a delayed branch of the trunk whose mean arrival is T.

Two rules hold the skew:

* Inside a partition, and on the top's branch, every sink lies within 25 ps of
  that group's mean, so the spread is at most 50 ps against the 80 ps limit.
* In the flat top, the arrival at each partition's clock pin lies within 25 ps
  of B(p), which is the customer's rule for flat insertion.

Then the mean arrival of every group lies within T +/- 25 ps and every sink
within T +/- 50 ps. The skew across the design is at most 100 ps, and the
largest insertion is T + 50 = 520 ps, 75 ps under the 595 ps limit. Note that
the first rule is stated around the mean. A spread of 50 ps that sits unevenly
around the mean would let two partitions at the edges of their budgets reach
150 ps.

As an example, take a slice whose sinks arrive 220 to 300 ps after its pin.
That spread of 80 ps breaks the first rule, and the slice tree must be tightened
to, say, 240 to 285 ps with a mean of 262 ps. Its pin budget is then
470 - 262 = 208 ps, and the top must deliver the clock to each slice pin at
183 to 233 ps.

The partition flows hold the first rule with their tree script
(``flow/scripts/cts_post.tcl``). In the estimator, a leaf net that clocks
flip-flops only and whose earliest flip-flop comes more than 15 ps ahead of
the flip-flops' mean at placement (``IGS_LEAF_EARLY``) gets a copy of its
driver ahead of its loads, placed among them, and keeps it only where that
brings the leaf closer to the mean without taking its latest flip-flop more
than 15 ps after it. The step came in with release 1.2: the spare cells moved
the estimator's placement, and in its candidate build one ``u_power`` leaf
came 25.5 ps ahead of the mean on the routed layout.

Budgets
-------

The internal insertion I(p) is measured on each routed partition ahead of
its timing views, at SS with the partition's extracted parasitics, from its
``clk`` pin to every flip-flop and SRAM clock pin. The pin is driven by a
BUFx4_ASAP7_75t_L, the weakest driver that the top's tree may put at a
partition pin. The same session records the edge that this driver gives at
the pin (36.3 ps at SS and 19.8 ps at FF for the slice, 38.4 and 20.9 ps for
the estimator), and the views are written with that input transition at
``clk``. The edge matters because the partition's root buffer, and so every
arc of the view, slows with it. Timed with a sharp edge, the slice's view read
its clock to ``scan_out[1]`` 14 ps early against the BUFx2 that the top's
trim had set at the slice pins (top run 13). A stronger driver at the pin
gives a sharper edge, so the partition's arcs then come a few picoseconds
earlier than its view says. The top's tree script reads I(p) from the views
folder, so the budgets below follow the partitions whenever they are
rebuilt.

====================================  =========  =========  ==========
figure (SS)                           slice      estimator  top branch
====================================  =========  =========  ==========
target arrival T                      470 ps     470 ps     470 ps
mean internal insertion I(p)          231.2 ps   257.5 ps   n/a
pin budget B(p) = T - I(p)            238.8 ps   212.5 ps   n/a
pin arrival window (+/- 25 ps)        214..264   188..238   n/a
internal sink spread                  43.2 ps    41.8 ps    held to 40
====================================  =========  =========  ==========

The partition figures are from slice run 13 and estimator run 10, which
release 1.0 repeats. The first plan had 250 and 230 ps for I(p). The limits are
595 ps insertion, 80 ps skew inside a partition and 100 ps across the design.

Top clock tree
--------------

The tree builder makes the trees of the top's own registers, with the
partitions' clock pins taken off the net beforehand. The rest is the
project's own script, on both sides of the builder:

* The trunk stages are BUFx12f buffers at most 60 um apart along the middle of
  the spine, from the west ``clk`` pin to just short of the estimator's clock
  pin. Their positions are fixed before the builder runs.
* Each clock sink of the top (flip-flop or clock gate) is put on the segment
  of its nearest trunk stage, behind a segment buffer of its own, so the
  builder makes one local tree per segment. Left as one tree, it was rooted
  near the middle of the spine and its first level ran up to 150 um to the
  west edge, whose leaves came 60 ps late (top run 9).
* After the builder, its tree above the segment buffers is removed, the trunk
  is built, and each segment buffer is fed from its own stage through a chain
  of BUFx4 buffers that brings the mean arrival of its flip-flops to T. A
  segment whose tree is deep overshoots T even with no chain, and is then fed
  from the stage before. This is the delayed branch, one for each segment.
* Each partition clock pin is fed from the nearest trunk stage through a
  chain of BUFx4 buffers placed in the spine next to the pin. The chain grows
  one buffer at a time until the pin's arrival reaches B(p), and keeps
  whichever length lands nearer. After legalization the buffer next to the
  pin takes the drive strength from BUFx4 to BUFx12f that lands the pin
  nearest B(p), since one BUFx4 step is 15 to 20 ps, and the buffer ahead of
  it, where the chain has one, then does the same from BUFx2 to BUFx12f.
  The pin driver never goes below a BUFx4, the driver that the views assume.
* The builder balances gated branches against free ones coarsely. Each leaf
  net whose earliest flip-flop is more than 40 ps ahead of the latest one gets
  a buffer at its head, in rounds, unless that would make it the latest. A
  segment whose mean then lies more than 8 ps from T gets its chain built
  again.

A trunk stage adds about 32 ps, so the estimator's pin, about 290 um from the
``clk`` pin, sees about 190 ps from the trunk and one or two chain buffers,
and the slices, nearer the west edge, take their later budgets from longer
chains.

Partition constraints
---------------------

A partition is built and timed on its own before the top, so its constraints
have to place its boundary where the top will put it. They do that by counting
every boundary delay from the mean clock arrival at the partition's own
registers. In the flat top the budget puts that mean arrival at T for every
partition and for the top's own registers, so a delay counted from it in the
partition run is the same delay counted from T in the flat run, whatever the
partition's own insertion. The partition run then needs no figure for its pin
arrival, and the pin budget B(p) is used only by the top's clock tree.

Every boundary path runs from a register next to the sending pin to a register
next to the receiving pin, so the cycle is split at the pin. The slice
constraints give 600 ps outside to an input, which leaves 1000 - 600 - 30 =
370 ps for the path from the pin to its register, and 650 ps outside to an
output, which leaves 320 ps for clock-to-output and the wire to the pin. The
minimum delays are the early clock-to-output of the sending register at FF
(35 ps), seen from both ends. The estimator takes the same split, except on
its report pins, which carry the top's 500 ps port budgets plus the short top
wire.

The top's constraints count their port delays from the mean clock arrival at
the registers in the same way, as described in the "Integration notes". The
top's clock tree takes B(p) as the target arrival at each partition's clock
pin.

Hold and the fast corner
------------------------

The tree is built for the targets at SS. At FF the same tree gives shorter
arrivals that keep roughly the same proportions, and the skew limits apply at
both corners. Boundary hold at FF depends on the balance above. The hold
buffers at the roughly 500 boundary bits count against the limits of 8% of
cell area in each slice and 10% elsewhere.

Checks
------

The routed top's clock report gives, for every partition, the arrival at its
clock pin against B(p), the mean and spread of its sinks, and the skew across
the design, at SS and FF, together with the hold slack at each boundary. These
figures come from the project's own flat timing over both levels
(``make flat-timing``), on the netlists and parasitics that each level's
sign-off run extracted, because the sign-off command counts only the top's
own registers at the top level.

Measured on the routed top
--------------------------

The figures below are from flat timing of release 1.0 (top run 16 with
slice run 13 and estimator run 10) at SS, in ps from the ``clk`` port.
"Inside" is the mean arrival at the partition's sinks less the arrival at
its pin, with each SRAM clock pin counted at its pin, since the fakeram views
have no internal clock network. Hold is the worst over every path through
the partition's pins at FF.

=========  ======  ========  ==========  ===========  =======  ==========  ==========
group      budget  pin       inside,     inside,      spread   hold into   hold out
           B(p)    measured  planned     measured                (FF)        (FF)
=========  ======  ========  ==========  ===========  =======  ==========  ==========
u_est      212.5   232.8     257.5       238.3        41.4     +0.4        +77.1
u_slice_0  238.8   228.2     231.2       218.3        43.5     +20.7       +103.1
u_slice_1  238.8   246.2     231.2       218.5        43.4     +38.2       +67.8
u_slice_2  238.8   228.2     231.2       218.3        43.5     +19.7       +113.5
u_slice_3  238.8   246.2     231.2       218.4        43.4     +16.1       +74.1
top        470.0   -         -           470.8 mean   54.9     -           -
=========  ======  ========  ==========  ===========  =======  ==========  ==========

Inside a partition the measured insertion is 13 to 19 ps shorter than I(p).
A hierarchical pin has no timing vertex, so flat timing reads the pin's
arrival at the first load inside the partition, and the partition's own clock
input wire counts to the pin there and to the inside in I(p). The mean arrival of every group
still lies within 25 ps of T (446.5 to 471.1 ps), the design's skew is
76.8 ps at SS and 67.5 ps at FF against 100 ps, and the largest insertion is
501.9 ps against 595 ps.

Release 1.1 gates every SRAM's clock by its access. Its release build
(slice run 15, estimator run 11, top run 18; record "Release 1.1")
measured, from flat timing at SS in ps from the ``clk`` port (pin budgets
and sink means; FF for hold):

=========  ======  ========  ==========  ===========  =======  ==========  ==========
group      budget  pin       inside,     inside,      spread   hold into   hold out
           B(p)    measured  planned     measured                (FF)        (FF)
=========  ======  ========  ==========  ===========  =======  ==========  ==========
u_est      209.2   205.5     260.8       243.1        35.7     +30.8       +63.6
u_slice_0  229.9   228.7     240.1       227.5        40.2     +7.7        +116.2
u_slice_1  229.9   232.7     240.1       225.9        40.2     +24.6       +86.5
u_slice_2  229.9   228.8     240.1       227.4        40.2     +7.7        +123.9
u_slice_3  229.9   232.5     240.1       225.9        40.2     +7.1        +90.2
top        470.0   -         -           466.1 mean   53.7     -           -
=========  ======  ========  ==========  ===========  =======  ==========  ==========

Every partition pin lies within 4 ps of its budget (estimator -3.7 ps,
slices -1.2 to +2.8 ps), and the top's registers are 3.9 ps before T. The
design's skew is 65.4 ps at SS and 43.1 ps at FF, and the largest insertion
495.3 ps. Inside each partition the sinks lie within 25 ps of their own
mean on the routed layout (slice -19.8/+20.4 ps, estimator -18.7/+16.9 ps,
``scripts/check_clock_tree.tcl``), where the candidate build of commit
cc15be4 had the slice at -28.2 ps with its register tree trim. The slice
now has no trim and offers SLVT cells to its timing repair.
