Top clock budget and flat timing
================================

``make flat-timing`` reads the final netlists of all three levels and the
parasitics that each level's sign-off run extracted, links the top with all
five partition copies, and times it in sta with the top's functional
constraints, at SS and at FF. The figures below are for top run 9 (the top of
record) with slice run 12 and estimator run 9, and run 8 is given for
comparison. The budgets come from the partitions' measured insertions in the
views (231.2 ps for the slice and 254.7 ps for the estimator at SS) and the
target T = 470 ps.

Clock at SS, top run 9
----------------------

From ``build/check/flat_slow_func.log``, arrivals from the ``clk`` port in
ps, sinks being every flip-flop and SRAM clock pin on ``clk``::

    Clock slow: 10803 sinks on clk, insertion 426.7 to 521.3 ps
      group       sinks      pin   budget     mean      min      max   spread
      top          2440        -    470.0    502.2    483.9    521.3     37.3
      u_est        2119    231.0    215.3    472.5    456.7    494.0     37.3
      u_slice_0    1561    244.3    238.8    462.7    441.3    484.7     43.5
      u_slice_1    1561    254.1    238.8    472.6    451.1    494.6     43.4
      u_slice_2    1561    244.3    238.8    462.7    441.2    484.7     43.4
      u_slice_3    1561    229.8    238.8    448.1    426.7    470.1     43.4
    FAIL budget_top: slow: mean sink arrival 502.2 ps against a budget of 470.0 ps (+32.2), within 25 ps needed
    PASS skew_design: slow: 94.6 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: slow: largest 521.3 ps, limit 595 ps

Every partition's clock pin lies within 25 ps of its budget (+15.7 ps for the
estimator, +5.5, +15.3, +5.5 and -9.0 ps for the slices), and every group
spreads over less than 44 ps against the 80 ps limit. The top's own
registers sit 32.2 ps after T, because their register chain could not be
made shorter than one buffer on the trunk stage it hangs on. That pushes the
skew across the design to 94.6 ps, within the 100 ps limit but with little to
spare. In run 8 the top's registers were 16.8 ps after T and the design's
skew 74.2 ps.

Clock at FF, top run 9
----------------------

::

    Clock fast: 10803 sinks on clk, insertion 264.1 to 339.1 ps
      top          2440        -        -    310.7    297.1    339.1     42.0
      u_est        2119    148.9        -    298.0    286.3    316.5     30.2
      u_slice_0    1561    144.9        -    279.2    264.7    297.1     32.4
      u_slice_1    1561    158.5        -    292.7    278.3    310.7     32.4
      u_slice_2    1561    144.9        -    279.1    264.7    297.0     32.4
      u_slice_3    1561    144.3        -    278.5    264.1    296.4     32.4
    PASS skew_design: fast: 75.1 ps between the earliest and latest sink on clk, limit 100 ps

The budgets are set at SS, so FF is judged on skew and insertion only.

Slack
-----

================  ===========  ===========  ===========  ===========
check             run 9, SS    run 9, FF    run 8, SS    run 8, FF
================  ===========  ===========  ===========  ===========
setup, worst      -19.0 ps     not judged   -16.2 ps     not judged
hold, worst       -34.8 ps     -30.7 ps     -0.2 ps      -30.2 ps
================  ===========  ===========  ===========  ===========

Boundary paths of run 9, worst slack over every path through each
partition's pins, in ps:

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +116.9        +89.6         +43.5          +133.1         +2.5         +65.7
u_slice_0  +189.9        +87.2         +79.7          +229.6         +43.8        +117.4
u_slice_1  +69.6         -19.0         +73.2          +198.0         +31.2        +79.5
u_slice_2  +224.3        +92.8         +77.1          +237.8         +41.4        +125.2
u_slice_3  +98.9         +6.2          +96.0          +171.4         +42.0        +65.7
=========  ============  ============  =============  =============  ===========  ===========

The one boundary miss is setup out of ``u_slice_1`` (-19.0 ps), and it is the
design's worst setup path. In run 8 every boundary met setup, and hold into
the estimator at FF missed by 0.7 ps. The shift mode was not run flat: with
``scan_en`` held at 1, OpenSTA passes no edge through a clock gate, so only
the ungated registers would be timed. Each level's own sign-off run times
the shift mode.

The script fails when a file is missing (``FAIL flat_timing:
/tmp/nonexistent/igs_slice/layout/final.v is missing``) and on every miss
above.
