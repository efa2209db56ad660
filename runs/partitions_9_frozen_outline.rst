Partitions, runs 9 to 12: the frozen outline
=============================================

Run 8 routed both partitions, but the routed utilization missed its target
(56.21% for the slice against 54%, 54.10% for the estimator against 52%),
because the outline had been sized from the placed cell area, and the clock
tree and hold repair add about 9% to it. Run 9 sizes each core from the routed
cell and SRAM area of run 8 at the target utilization. That outline was then
fixed, and the configurations now give the core size itself
(``IGS_CORE_SIZE``) instead of a growth factor. The derivation is in the
"Floorplan" document, section "Partition outlines". Every stage ran in ORFS
with ``NUM_CORES=7``, the slice and the estimator side by side.

===============  ====================  ====================
figure           slice                 estimator
===============  ====================  ====================
core, run 8      133.056 x 75.060 um   70.416 x 177.660 um
core, run 9 on   136.080 x 76.140 um   72.144 x 180.360 um
===============  ====================  ====================

Run 9
-----

The estimator came out clean and is the estimator of record. Its full
``signoff run`` (with ``--record``) ends::

    PASS  clocks       10 of 10 items passed, 221 s
    PASS  drc          3 of 3 items passed, 377 s
            note: the deck ran on 36 of the die's 152 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 413 s
    SIGNOFF OPEN igs_est (not signed off): 26 passed; open: mutants; ...

The slice's sign-off found one new miss::

    FAIL  clocks       8 of 10 items passed, 97 s
            fail slew/func/TT: 68.335 ps (at most 60), g_lane[1].u_lane/u_accum/last_write_data[28]$_DFF_P_/CLK; 19 of 1553 pins over

The 19 pins hang on two leaf nets of the accumulators' gated trees. The tree
builder had left all the leaf buffers of each gated tree at the clock gate
(x = 90.6 um in lane 1), and one leaf net drove flip-flops from x = 90.8 to
116.9 um and y = 11.7 to 31.2 um. Its setup slack was +1.8 ps at sign-off
(the flow's own report gave -1.2 ps).

Run 10 (slice)
--------------

The leaf clusters were limited to 30 um (``CTS_CLUSTER_DIAMETER``). The leaf
buffers still stood at the gate, and the slew fell only to 64.2 ps on 18 pins.
Everything else in its sign-off run passed, DRC included::

    FAIL  clocks       8 of 10 items passed, 360 s
            fail slew/func/TT: 64.218 ps (at most 60), ...; 18 of 1553 pins over
    FAIL  drc          3 of 4 items passed, 474 s
            fail pending/*: nothing fails under the pending row igs_slice:drc: remove the row

The DRC failure is only the stale pending row of the unfinished run-8 deck,
which was removed.

Runs 11 and 12 (slice)
----------------------

``cts_post.tcl`` now moves every leaf buffer that stands more than 8 um from
the middle of its flip-flops to that middle, before the SRAM clock pins are
hung on the tree, and the placer legalizes it (``leaf_centering.tcl``, set by
``IGS_LEAF_CENTERING`` for the slice only, since the estimator passed). In
run 11 the worst leaf did not move, because the tree builder had hung a dummy
load (``clkload70``, an INVx3) beside its buffer, and only flip-flops were
taken as leaf loads. Five leaves moved, and the slew fell to 61.2 ps on five
pins (its sign-off run was stopped there, with the slack items passed). From run 12 the dummy loads move with their buffer, and 42 leaves moved.
Run 12 also carries the new generator RTL of the top (top run 7), which the
slice does not contain but its bench does, so it started again from
synthesis.

The slice of run 12 is the slice of record. Its full sign-off run ends::

    PASS  clocks       10 of 10 items passed, 376 s
    PASS  drc          3 of 3 items passed, 474 s
            note: the deck ran on 36 of the die's 112 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 536 s
            fail control: 60 % (at least 70), 12 of 20 caught ...
    SIGNOFF OPEN igs_slice (not signed off): 26 passed; open: mutants; ...

The estimator's sign-off was run again on the new RTL, with the same result
(OPEN, mutants only, 26 passed).

Results
-------

Sign-off figures are at SS for setup and FF for hold, from each run's own
extraction. The other figures are the project's checks on the final
database.

==============================  ===========  ===========  ===========  ============
figure                          slice, 10    slice, 11    slice, 12    estimator, 9
==============================  ===========  ===========  ===========  ============
utilization, routed             54.35%       not kept     54.27%       52.14%
setup at SS (sign-off)          +7.9 ps      not kept     +7.7 ps      +45.4 ps
hold at FF (sign-off)           +9.8 ps      not kept     +6.5 ps      +11.7 ps
clock slew at TT, worst         64.2 ps      61.2 ps      under 60 ps  under 60 ps
insertion mean (view, SS)       230.5 ps     231.4 ps     231.2 ps     254.7 ps
sink spread (view, SS)          40.9 ps      43.8 ps      43.4 ps      37.3 ps
hold buffers                    3.73%        not kept     3.63%        5.78%
M6 left to the top              38.6%        38.6%        38.6%        38.0%
power at TT (workload)          27.5 mW      not kept     27.5 mW      26.6 mW
==============================  ===========  ===========  ===========  ============

The project's floorplan check now holds the core to ``IGS_CORE_SIZE`` at
every stage and judges the utilization only on the routed layout, within one
point of the target. Both new items were seen to fail on a bad input: the
estimator's routed database against a configuration with the run-8 core
(``FAIL outline: core 72.144 x 180.360 um, 72.576 x 179.820 um fixed``), and
against a target of 54% (``FAIL utilization: 52.14% ... target 54% +-1``).

The timing views now also give each partition's mean internal insertion,
measured with the pin driven by a BUFx4_ASAP7_75t_L as in the top. Without a
driver it read 27 ps less in the estimator (232.6 against 260.0 ps with the
constraint's BUFx4_ASAP7_75t_R), because the driver's slew on the partition's
own clock wire counts.
