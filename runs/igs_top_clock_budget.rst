Top clock budget and flat timing, top run 8
===========================================

``make flat-timing`` read the final netlists of all three levels and the
parasitics that each level's sign-off run extracted (slice run 12,
estimator run 9, top run 8), linked the top with all five partition copies,
and timed it in sta with the top's functional constraints, at SS and at FF.
The budgets come from the partitions' measured insertions in the views
(231.2 ps for the slice and 254.7 ps for the estimator at SS) and the target
T = 470 ps.

Clock at SS
-----------

From ``build/check/flat_slow_func.log``, arrivals from the ``clk`` port in
ps, sinks being every flip-flop and SRAM clock pin on ``clk``::

    Clock slow: 10795 sinks on clk, insertion 435.1 to 509.3 ps
      group       sinks      pin   budget     mean      min      max   spread
      top          2432        -    470.0    486.8    469.1    509.3     40.1
      u_est        2119    236.9    215.3    478.5    462.6    500.0     37.3
      u_slice_0    1561    247.9    238.8    466.3    444.8    488.3     43.5
      u_slice_1    1561    262.4    238.8    480.9    459.4    502.9     43.4
      u_slice_2    1561    247.6    238.8    465.9    444.5    487.9     43.4
      u_slice_3    1561    238.2    238.8    456.5    435.1    478.5     43.4
    PASS skew_design: slow: 74.2 ps between the earliest and latest sink on clk, limit 100 ps
    PASS insertion: slow: largest 509.3 ps, limit 595 ps

Every partition's clock pin lies within 25 ps of its budget (the estimator
+21.6 ps and slice 1 +23.6 ps are the nearest to the edge), every group
spreads over less than 44 ps against the 80 ps limit, and the design over
74.2 ps against 100 ps. The top's own registers sit 16.8 ps after T.

Clock at FF
-----------

::

    Clock fast: 10795 sinks on clk, insertion 266.7 to 341.6 ps
      top          2432        -        -    301.7    281.9    341.6     59.7
      u_est        2119    152.2        -    301.3    289.6    319.9     30.2
      u_slice_0    1561    147.1        -    281.3    266.9    299.3     32.4
      u_slice_1    1561    164.2        -    298.4    284.0    316.4     32.4
      u_slice_2    1561    146.9        -    281.2    266.7    299.1     32.4
      u_slice_3    1561    150.0        -    284.3    269.8    302.2     32.4
    PASS skew_design: fast: 74.9 ps between the earliest and latest sink on clk, limit 100 ps

The budgets are set at SS, so FF is judged on skew and insertion only.

Slack
-----

====================  ==============  ==============
check                 SS              FF
====================  ==============  ==============
setup, worst          -16.2 ps        not judged
setup, total          -40.0 ps        not judged
hold, worst           -0.2 ps         -30.2 ps
hold, total           -0.2 ps         -30.9 ps
====================  ==============  ==============

Boundary paths, worst slack over every path through each partition's pins,
in ps:

=========  ============  ============  =============  =============  ===========  ===========
partition  setup into    setup out of  hold into, SS  hold out, SS   hold into,   hold out,
           (SS)          (SS)                                        FF           FF
=========  ============  ============  =============  =============  ===========  ===========
u_est      +121.3        +50.0         +38.2          +138.1         -0.7         +68.5
u_slice_0  +173.6        +78.9         +57.2          +237.8         +41.3        +127.9
u_slice_1  +100.3        +5.4          +72.9          +205.5         +27.7        +84.6
u_slice_2  +203.1        +74.8         +65.9          +221.9         +48.1        +113.6
u_slice_3  +60.8         +7.0          +88.9          +181.7         +37.7        +72.7
=========  ============  ============  =============  =============  ===========  ===========

The setup misses are the four generator endpoints that the top's own
sign-off reports. The one boundary miss is hold into the estimator at FF
(-0.7 ps). The shift mode was not run flat: with ``scan_en`` held at 1,
OpenSTA passes no edge through a clock gate, so only the ungated registers
would be timed. Each level's own sign-off run times the shift mode.

The script fails when a file is missing (``FAIL flat_timing:
/tmp/nonexistent/igs_slice/layout/final.v is missing``) and on every miss
above.
