Top clock budget and flat timing
================================

``make flat-timing`` reads the final netlists of all three levels and the
parasitics that each level's sign-off run extracted, links the top with all
five partition copies, and times it in sta with the top's constraints, at SS
and FF, in the functional and the shift mode. The figures of top runs 14
and 15, each with its boundary table, are in the records of those runs
(run 15 is the latest). The first section here gives the figures of the earlier release candidate
(top run 13 with slice run 13 and estimator run 10, ``build/check/`` of the
clean rebuild at commit 31680f4). Those of release 1.0 are in its record. The sections after
it are for top run 10 (commit 0e9a490 for its scripts) with slice run 12 and
estimator run 9 (``build/flat10/``), with run 9 for comparison. The
budgets come from the partitions' measured insertions in the views at SS
(231.2 ps for the slice and 257.5 ps for the estimator in that candidate, 231.2
and 254.7 ps in run 10) and the target T = 470 ps.

Earlier release candidate, top run 13
-------------------------------------

Arrivals from the ``clk`` port in ps::

    Clock slow: 10803 sinks on clk, insertion 424.7 to 501.8 ps
      group       sinks      pin   budget     mean      min      max   spread
      top          2440        -    470.0    470.2    448.5    501.8     53.3
      u_est        2119    229.7    212.5    467.5    448.5    489.8     41.4
      u_slice_0    1561    224.6    238.8    446.0    424.8    468.0     43.2
      u_slice_1    1561    242.6    238.8    464.2    442.9    486.1     43.2
      u_slice_2    1561    224.6    238.8    446.0    424.7    467.9     43.2
      u_slice_3    1561    242.5    238.8    464.1    442.8    486.0     43.2
    PASS budget_top: slow: mean sink arrival 470.2 ps against a budget of 470.0 ps (+0.2), within 25 ps needed
    PASS skew_design: slow: 77.1 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: slow: largest 501.8 ps, limit 595 ps

    Clock fast: 10803 sinks on clk, insertion 254.6 to 321.7 ps
      top          2440        -        -    284.5    266.2    312.5     46.3
      u_est        2119    151.6        -    300.2    287.0    321.7     34.6
      u_slice_0    1561    133.4        -    269.0    254.6    286.9     32.4
      u_slice_1    1561    153.2        -    288.8    274.4    306.8     32.4
      u_slice_2    1561    133.4        -    269.0    254.6    286.9     32.4
      u_slice_3    1561    153.1        -    288.8    274.3    306.7     32.4
    PASS skew_design: fast: 67.1 ps between the earliest and latest sink on clk, limit 100 ps

Every pin lies within 25 ps of its budget: the estimator at +17.2 ps and the
slices at -14.2, +3.8, -14.2 and +3.7 ps. Against run 12 the slice pins came
about 6.5 ps earlier, from the SLVT drivers of run 13's ECO, and the design's
skew rose from 68.9 to 77.1 ps.

Slack, worst over every path, and the boundary paths in the functional
mode, in ps:

================  ===========  ===========
check             SS           FF
================  ===========  ===========
setup, func       -7.1         not judged
hold, func        +24.6        +1.1
setup, shift      +67.1        not judged
hold, shift       +24.6        +1.1
scan inputs       0 untimed    0 untimed
================  ===========  ===========

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +122.1        +39.6         +51.4          +139.6         +1.1         +76.5
u_slice_0  +194.4        +94.6         +69.0          +231.2         +20.9        +102.4
u_slice_1  +89.1         -7.1          +91.0          +181.7         +38.2        +68.1
u_slice_2  +215.9        +91.4         +69.9          +219.8         +20.0        +113.4
u_slice_3  +132.5        +25.5         +57.3          +191.0         +15.4        +71.9
=========  ============  ============  =============  =============  ===========  ===========

The one miss is ``scan_out[3]`` out of ``u_slice_1``, and the least hold is
``rpt_ready`` into ``u_est/u_report/read_slot[1]`` at FF. Both are port
paths, timed from the design's mean clock arrival. The release record gives
their cause and the alternatives that were timed. The shift mode gives the
same hold figures and setup over the 10 ns cycle of 8,328 ps or more.

Clock at SS, top run 10
-----------------------

Arrivals from the ``clk`` port in ps, sinks being every flip-flop and SRAM
clock pin on ``clk``::

    Clock slow: 10803 sinks on clk, insertion 430.3 to 499.7 ps
      group       sinks      pin   budget     mean      min      max   spread
      top          2440        -    470.0    463.3    430.3    499.7     69.4
      u_est        2119    238.2    215.3    473.9    458.1    495.2     37.1
      u_slice_0    1561    231.3    238.8    454.4    433.2    476.4     43.2
      u_slice_1    1561    251.8    238.8    470.2    448.8    492.2     43.4
      u_slice_2    1561    231.3    238.8    454.3    433.1    476.3     43.2
      u_slice_3    1561    251.7    238.8    470.1    448.6    492.1     43.4
    PASS budget_top: slow: mean sink arrival 463.3 ps against a budget of 470.0 ps (-6.7), within 25 ps needed
    PASS skew_design: slow: 69.4 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: slow: largest 499.7 ps, limit 595 ps

Every group lies within 25 ps of its budget: the top's registers at -6.7 ps
(run 9: +32.2), the estimator's pin at +22.9 ps, and the slices at -7.5,
+13.0, -7.5 and +12.9 ps. The estimator is the nearest to its bound. Its tap
was trimmed to +5.2 ps at the tree with placement parasitics, and the routed
wire added the rest. The design's skew fell from 94.6 to 69.4 ps at SS,
which leaves 30 ps against the 100 ps limit for a rebuild. Each partition
spreads over 37 to 43 ps, and the top's own registers over 69.4 ps, all
within 80 ps.

The top's registers now hang on six segment trees, one for each trunk
stage, instead of one tree rooted in the middle of the spine. In run 9 the
west-edge leaf of ``u_input`` hung at the end of a 62 ps level-one net, which
put its flip-flops 60 ps after the rest and gave the hold miss on
``scan_in[10]``.

Clock at FF, top run 10
-----------------------

::

    Clock fast: 10803 sinks on clk, insertion 254.6 to 323.4 ps
      top          2440        -        -    282.8    254.6    315.4     60.8
      u_est        2119    158.0        -    305.1    293.5    323.4     29.9
      u_slice_0    1561    135.5        -    271.6    257.2    289.5     32.4
      u_slice_1    1561    160.7        -    295.0    280.5    312.9     32.4
      u_slice_2    1561    135.5        -    271.6    257.1    289.5     32.4
      u_slice_3    1561    160.7        -    294.9    280.5    312.8     32.4
    PASS skew_design: fast: 68.8 ps between the earliest and latest sink on clk, limit 100 ps

The budgets are set at SS, so FF is judged on skew and insertion only.

Slack
-----

================  ===========  ===========  ===========  ===========
check             run 10, SS   run 10, FF   run 9, SS    run 9, FF
================  ===========  ===========  ===========  ===========
setup, func       +1.1 ps      not judged   -19.0 ps     not judged
hold, func        +31.7 ps     +2.6 ps      -34.8 ps     -30.7 ps
setup, shift      +48.4 ps     not judged   not run      not run
hold, shift       +31.7 ps     +2.6 ps      not run      not run
scan inputs       0 untimed    0 untimed    not run      not run
================  ===========  ===========  ===========  ===========

The worst setup path is inside the top (``g_gen[5].u_gen/step_count[1]`` to
``angle_acc[22]``), and the worst hold path at FF is into the estimator
(``u_est/u_report/read_slot[1]``, +2.6 ps). In run 9 both hold misses were
top-level scan inputs into the late west-edge leaf, the worst
``scan_in[10]`` to ``u_input/index_expected[2]/SI``: the capture clock came
at 342.4 ps at FF against a data arrival of 321.8 ps.

Boundary paths of run 10 in the functional mode, worst slack over every path
through each partition's pins, in ps (the shift mode gives the same hold
figures, and setup over the 10 ns shift cycle of 8,325 ps or more):

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +98.2         +68.0         +59.1          +143.5         +2.6         +76.6
u_slice_0  +212.5        +80.0         +45.9          +229.7         +13.4        +110.7
u_slice_1  +27.4         +8.2          +80.6          +194.1         +34.3        +75.9
u_slice_2  +220.7        +94.2         +57.8          +222.8         +16.4        +112.4
u_slice_3  +128.2        +42.1         +75.0          +200.9         +25.6        +79.6
=========  ============  ============  =============  =============  ===========  ===========

Hold into the estimator at FF (+2.6 ps) and setup out of ``u_slice_1``
(+8.2 ps) are the boundaries with the least margin. Both follow the pin
arrivals above: the estimator's pin is late by 22.9 ps against its budget,
which eats into hold from the top, and ``u_slice_1``'s is late by 13.0 ps,
which eats into setup from it to the top.

The sta log lists 854 drivers without parasitics. They are the tree
builder's dummy clock loads inside the partitions, whose outputs drive no
net, and the unread ports (``apb_enable``, ``apb_wdata[31:23]``).

The script fails when a file is missing (``FAIL flat_timing:
/tmp/nonexistent/igs_slice/layout/final.v is missing``), on every miss above,
and when a scan input has no timed path in the mode under test (1,333 of the
slice's 1,553 with the shift-mode constraints of commit 58b959b, see the
shift-mode record).
