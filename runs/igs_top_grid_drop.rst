Top grid: the partitions' feed points
=====================================

Top run 11 left the top's static drop at 2.42% on VDD and 2.10% on VSS
against its 1.5% share. Its worst points were the slices, so we read the
current file of sign-off's ir check (``ir/VDD.current.csv``) around slice 0.
A partition's current is counted at the middle of each of its M6 supply
straps, at x = 71.28 um for slices 0 and 2. Run 11's die-wide M7 straps lay
at 68.52 and 73.92 um there, so each strap's current ran 2.6 um of 0.288 um
M6 to a via::

    M6,71.2800,19.7100,M6,73.9240,19.7100,2.943e-03
    M6,219.7240,73.7100,M7,219.7240,73.5500,3.273e-03

At 1.32 ohm/um that is about 10 mV of the 16.9 mV, and the six-cut V6 array
about 4 mV more. The rest is M8: slices 1 and 3 sit between two M9 pins
10.8 um apart.

Each change below was judged on run 11's routed database with only the
grid rebuilt (every supply wire and pin removed, then the grid script and
pdngen), by ``signoff run signoff/igs_top.toml -D top=FOLDER --only
power,ir,grid``. The rebuilt run 11 grid read exactly run 11's figures, so
the method adds nothing of its own. Power stayed at 153 mW.

=========================================  ===========  ===========  ======================
grid                                       VDD          VSS          worst point
=========================================  ===========  ===========  ======================
run 11 (die-wide M7, M8 and M9 at 5.4,     2.42%        2.10%        slice 0, 16.9 mV
10.8, 10.8 um)
M7 of each partition's own, a pair on      1.57%        1.48%        slice 1, 11.0 mV
the center line and one 1.5 um out
and M8 and M9 at 5.4 um                    **1.20%**    **1.10%**    slice 0, 8.4 mV
and a third pair 2.6 um out                1.10%        1.00%        slice 0, 7.7 mV
=========================================  ===========  ===========  ======================

The third row is now the committed grid (``flow/igs_top/pdn.tcl``). The
fourth gains 0.1% for two more M7 straps over every partition, which the
top's own routes over the partitions would lose, so it was not taken. The
grid check passes on every row. M8 and M9 at 5.4 um keep 1.1 um between
pairs of 1.6 um straps, over the deck's 1.0 um for wide M8 and M9.

This is the third attempt at the top's drop, after run 10's spine rows and
run 11's pitches. Its figures are from run 11's routing with a new grid, so
the release run, which routes with this grid from the start, is its
measure.
