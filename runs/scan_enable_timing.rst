Timing of scan_en at the scan flip-flops
========================================

Up to release 1.2 the shift mode of every level held SE at 1 on every scan
flip-flop (``SDF*``) by case analysis, and the flat timing script did the
same inside the partitions. A pin held constant ends no timing path, so no
sign-off run timed ``scan_en`` at a scan flip-flop. Only the clock gates' SE
pins were timed. At the top, the clk to pclk hold cut and 1 ns bound also
covered ``scan_en``'s paths into the APB bridge, whose 75 ``pclk`` scan
flip-flops had no ``scan_en`` check in any mode. The CI placement gate
printed the shift mode's count of unconstrained endpoints and did not fail
on it, an exemption from the time when the shift mode held ``scan_en`` at
the port.

Fix
---

Commit 2a6a010 changes the constraints of all three levels, the flat
timing script and the CI gate.

* The shift mode leaves ``scan_en`` free. It is timed over one 10 ns shift
  cycle, setup and hold, at the SE pin of every scan flip-flop and clock
  gate.
* At the top, the clk to pclk bound and hold cut name the data pins of the
  bridge's registers other than SE, once scan is inserted. Before that they
  name the whole clock, since the scan swap replaces the flip-flops that a
  list of pins would name. The integration notes (section "Scan") now ask
  for ``clk`` and ``pclk`` in phase in the shift mode.
* Flat timing fails in the shift mode unless every SE pin has a setup and a
  hold path (``scan_enable_timed``).
* The CI gate fails on any unconstrained endpoint in both modes. A new CI
  step (``gpl_checks_bad``) runs it on the slice's constraints without
  ``scan_en``'s input delay and passes only if the gate fails.

Build
-----

A fresh clone of commit 2a6a010 with an empty ``build/`` ran ``make all
NUM_CORES=7 SIGNOFF_FLAGS=--record`` from 19:28 UTC on 2026-12-29::

    SIGNOFF PASS igs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igs_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS igs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures (``runs/signoff.csv``) count more timed endpoints
and one exception fewer at each level (the case analysis of the shift
mode):

=========  ======================  ======================
level      timed endpoints before  timed endpoints after
=========  ======================  ======================
igs_slice  7,005                   8,558
igs_est    9,519                   11,630
igs_top    12,021                  14,534
=========  ======================  ======================

Every
partition figure below equals slice run 18 and estimator run 14 of release
1.2, and the top's functional setup and hold equal top run 21, because the
flow mode that builds the layouts is unchanged for the partitions and had
no effect at the top (see "Open" below). No ``--release`` run was made.

SE pins in the shift mode, from each level's sign-off tables
(``timing/shift/CORNER/sta.tsv``)::

    level      SE pins  setup SS   hold SS    hold FF
    igs_slice  1,576    +8.64 ns   +36.2 ps   +22.8 ps
    igs_est    2,132    +8.48 ns   +53.0 ps   +43.4 ps
    igs_top    2,577    +8.21 ns   +42.4 ps   +18.6 ps
    bridge     75       +8.21 ns   +860.2 ps  +537.8 ps

The bridge row is the part of the top's row on the ``pclk`` flip-flops.
Before the change the same tables held no row for the SE pin of any scan
flip-flop. The functional figures are unchanged: slice setup +8.7 ps and
hold +8.7 ps at FF, estimator +31.1 and +4.8 ps, top +16.8 and +8.3 ps.

Flat timing over both levels, run by hand with the build's
``scripts/flat_timing.tcl`` on the three sign-off runs while the top's DRC
was still running, passed at SS and FF in both modes with the figures of
release 1.2 (setup +12.0 ps func and +44.2 ps shift, hold +6.1 ps at FF and
+12.9 ps at SS, skew 60.8 ps, insertion 494.5 ps, every budget within
5 ps). Its new check::

    PASS scan_enable_timed: slow shift: 11013 SE pins, 0 checks with no timed path, worst setup 8221.4 ps, worst hold 32.2 ps
    PASS scan_enable_timed: fast shift: 11013 SE pins, 0 checks with no timed path, worst setup 8696.4 ps, worst hold 16.8 ps

The 11,013 pins are four slices, the estimator and the top (4 x 1,576 +
2,132 + 2,577). The same run with SE held at 1 on every scan flip-flop (the
commands of ``make flat-bad``, on this build) fails, with only the clock
gates' 177 SE pins timed::

    FAIL scan_enable_timed: fast shift: 11013 SE pins, 21672 checks with no timed path, first core_reset$_DFF_P_/SE (max), worst setup 8918.7 ps, worst hold 122.2 ps

``make all``'s own flat timing then gave the same lines, and its other
project checks passed: floorplan, hold buffers (4.44%, 5.24%, 5.00%),
SLVT (3.1%, 0%, 9.4%), spare records, ``check_top``, the IR sum, the scan
shift (5,856 bits over 13 chains) and the four-state check. The hand-off
views were written and read back (``check_handoff: 63 passed, 0 failed``),
and ``make all`` ended at 02:01 UTC with no failed part.

CI gate
-------

On the slice placed by this build (``3_3_place_gp.odb``) the gate passes in
both modes, and on the bad input it fails::

    CI-GPL FAIL 1576 unconstrained endpoints
      g_lane[0].u_lane/closed_i[0]$_DFF_P_/SE
      g_lane[0].u_lane/closed_i[10]$_DFF_P_/SE

Local CI on a fresh clone of f37af7e (``env -i``, empty ``HOME``) passed
21 of 21 steps, ``gpl_checks_bad`` among them.

Open
----

The top's flow reads the constraints once at the floorplan, before scan
insertion, so the whole-clock hold cut from clk to pclk stays in its
timing session when the tree script sources the file again, and the pin
list is added beside it. The flow's hold repair therefore did not see
``scan_en`` at the bridge's SE pins. Sign-off, which reads the file afresh,
times them with +537.8 ps of hold at FF, so nothing needed repair. A later
flow change should remove the clk to pclk exceptions before the tree script
sources the file again.
