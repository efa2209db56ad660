Integration notes
=================

The interference group sounding engine (``igs_top``) is one hard macro of
373.68 x 186.84 um in ASAP7, with two clocks, two asynchronous resets and four
functional interfaces. The behavior at the ports is defined in the
"Interface" document. The figures here come from the release build of
release 1.1, commit c6ea663 (top run 18 with slice run 15 and estimator run
11), in which every level signs off. Every SRAM timing in it rests on typical-only views.

Clocks
------

=========  ==================  ==================  ==============================
clock      functional          scan shift          reaches
=========  ==================  ==================  ==============================
``clk``    1.0 GHz             100 MHz             everything but the APB bridge
``pclk``   100 MHz             100 MHz             APB bridge and scan chain 12,
                                                   asynchronous to ``clk``
=========  ==================  ==================  ==============================

Every flip-flop and SRAM clock pin in the block is balanced to one target
arrival T after the ``clk`` pin, set at 470 ps at SS. The port budgets count
from the mean clock arrival at the top's own registers, which hold the stream
input registers, and not from the pin. The chip must therefore deliver
``clk`` to the block's pin early by that mean arrival, so that its registers see the
edge together with the chip registers that drive and receive its ports. In
other words, the chip's tree should treat the block's ``clk`` pin as one sink whose
insertion delay is the figure below at each corner. The same holds in scan
shift.

=========================================  ===============  ===============
arrival after the ``clk`` pin              SS               FF
=========================================  ===============  ===============
top's own registers, mean (deliver early   466.1 ps         281.4 ps
by this)
estimator registers (report outputs),      448.6 ps         285.6 ps
mean
every register of the block                429.9 to         262.0 to
                                           495.3 ps         305.1 ps
skew across the block                      65.4 ps          43.1 ps
=========================================  ===============  ===============

These come from flat timing of the release build over both levels. At TT
the top's sign-off run gives a mean arrival of 348.2 ps at its port
registers. The method
and the per-partition budgets are in the "Clock latency budget" document.

If the chip delivers ``clk`` early by more than the mean arrival, by a margin
E, the inputs lose E of their setup budget and the outputs lose E of their
hold margin. A delivery later than the mean arrival costs the outputs setup
and the inputs hold in the same way. For example, a delivery that matches
the SS figure but stays 466 ps early at FF takes 185 ps from the hold margin
of every output at FF.

The APB budgets count from the mean arrival of ``pclk`` at the bridge
registers, 67.0 ps at SS, 51.1 ps at TT and 42.0 ps at FF (the release build). The
budgets are 4.0 ns, so ``pclk`` needs no early delivery.

Port timing
-----------

Each budget is the time the chip may use outside the block, counted from the
mean clock arrival above. The block uses the rest of the cycle less the
uncertainty (30 ps for setup, 10 ps for hold). The minimum delay outside is
0 ps on every port, so the chip needs no hold padding.

.. list-table::
   :header-rows: 1
   :widths: 38 8 8 8 20 18

   * - ports
     - dir
     - clock
     - mode
     - outside (chip)
     - inside
   * - ``ds_*`` (residual stream)
     - in
     - clk
     - func
     - 450 ps
     - 520 ps
   * - ``mac_win_start``, ``mac_sym_count``
     - in
     - clk
     - func
     - 550 ps
     - 420 ps
   * - ``rpt_ready``
     - in
     - clk
     - func
     - 500 ps
     - 470 ps
   * - ``rpt_valid``, ``rpt_data``, ``rpt_last``
     - out
     - clk
     - func
     - 500 ps
     - 470 ps
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - in
     - pclk
     - func
     - 4.0 ns
     - 5.97 ns
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - pclk
     - func
     - 4.0 ns
     - 5.97 ns
   * - ``scan_in[11:0]``
     - in
     - clk
     - shift
     - 450 ps
     - 9.52 ns
   * - ``scan_out[11:0]``
     - out
     - clk
     - shift
     - 500 ps
     - 9.47 ns
   * - ``scan_in[12]``, ``scan_out[12]``
     - in, out
     - pclk
     - shift
     - 450 ps, 500 ps
     - 9.52 ns, 9.47 ns

The stream input registers sit right at the west pins, and the report output
registers at the east pins. ``rpt_ready`` is the one input that is not
registered at the pin. It drives the enable of the report output register,
because a registered ready would lose or repeat a beat, so the sink should
drive it from a register. In the top's own sign-off every port budget is met
at SS, TT and FF in both modes, and flat timing meets every one of them.

Resets
------

=============  =======  ==================  ======================================
reset          domain   minimum length      after release
=============  =======  ==================  ======================================
``rst_n``      clk      8 ``clk`` cycles    banks cleared, core ready between the
                        (8 ns)              258th and 272nd ``clk`` edge
``presetn``    pclk     3 ``pclk`` cycles   the first transfer may take up to
                        (30 ns)             three more wait states
=============  =======  ==================  ======================================

Both resets are active low and may be asserted and released at any time,
with both clocks running. Each is synchronized inside the block, so the chip
needs no release timing. The two may be released in either order or
together, and either may be used alone. At power-on each must be applied
once before its domain is used. APB transfers started while the core clears
wait, so the first completed transfer after a core reset shows that the core
is ready.

A core reset alone loses the window and report in progress and ends a
pending APB transfer with ``apb_slverr``, and such a transfer may or may not
have taken effect. An APB reset alone abandons the transfer in progress and
leaves the core, its windows and its report untouched. The full rules are in
the "Interface" document, sections "Reset as seen at the ports" and "Resets
during traffic".

APB map
-------

The block decodes a 4 KB window on ``apb_addr[11:0]``, with 32-bit registers
at word addresses. The control and status registers take 0x000 to 0x020 and
the pattern registers 0x100 to 0x17C. Every other address, and every address
with ``apb_addr[1:0]`` other than 0, ends with ``apb_slverr``. The port has no
byte strobes or protection bits, and a transfer has three wait states after
an idle cycle (four right behind another). ID reads 0x16570208, which is a
quick check of the connection. The registers, their fields and the error
cases are in the "Interface" document, sections "APB transfer" and
"Registers". REVISION (0x020) reads the metal revision in bits [3:0], 0 in
release 1.2, so that software can tell a die with a metal-only fix from the
base design.

Scan
----

The block has full scan in 13 chains, shifted at 100 MHz with ``scan_en`` = 1
and both clocks at 10 ns. Each chain stays inside one partition or the top
and never crosses clocks. The ports (``scan_en``, ``scan_in[12:0]``,
``scan_out[12:0]``) are on the south edge. ``scan_en`` also drives the test
enable of every clock gate, and it must be held at 0 in functional operation.

In the shift mode ``clk`` and ``pclk`` must be driven in phase, as one 10 ns
shift clock. ``scan_en`` counts from the mean ``clk`` arrival, like the scan
ports, with 450 ps of input delay and 0 ps minimum. It is timed over one
shift cycle, for setup and hold at SS and FF, at the SE pin of every
scan flip-flop and clock gate of every level, the APB bridge's ``pclk``
flip-flops included. This holds in each level's sign-off and in flat timing
over both levels. ``scan_en`` may therefore change only while the clocks run
at the shift rate or are stopped.

==========  ==========================  =====  ========  ===========
top chain   owner                       clock  length    run
==========  ==========================  =====  ========  ===========
0, 2, 4, 6  chain 0 of slices 0 to 3    clk    777       top run 18
1, 3, 5, 7  chain 1 of slices 0 to 3    clk    776       top run 18
8           estimator chain 0           clk    1,056     top run 18
9           estimator chain 1           clk    1,055     top run 18
10, 11      top                         clk    1,219     top run 18
12          top (APB bridge)            pclk   75        top run 18
==========  ==========================  =====  ========  ===========

The lengths come from the scan shift simulation of the routed design, which
passed through all 13 chains in top runs 8 to 18 (5,856 bits in the release
build). The
longest chain takes 1,219 shift cycles (12.2 us) to load.

Power
-----

The block has one supply pair, VDD and VSS, with pins on M9. M8 and M9 carry
only the power grid, in straps over the whole die. M7 straps take the supply
down to the partitions' M6 straps, as described in the "Floorplan" document,
section "Power grid".

=====================================  ==========================  ====================
figure                                 value                       run
=====================================  ==========================  ====================
static IR budget of the block, from    3% of the supply, 1.5% in   specification's
its M9 pins                            the partitions and 1.5%     limit
                                       in the top
IR drop, slice                         0.39% VDD, 0.42% VSS        slice run 15
IR drop, estimator                     0.52% VDD, 0.55% VSS        estimator run 11
IR drop, top                           0.82% VDD, 0.85% VSS        top run 18
power at TT, workload, each slice      17.3 mW                     slice run 15
power at TT, workload, estimator       16.3 mW                     estimator run 11
power of the block at TT, workload     102.5 mW, of which the      top run 18
                                       partitions take 85.6 mW
SRAM power taken for IR                43 mW for the 20 macros     estimate
=====================================  ==========================  ====================

Each level stays within its 1.5% share, and the design's drop, the top's
worst plus a partition's, comes to 1.34% on VDD and 1.40% on VSS, within
the block's 3% (the release build, ``make check-ir-sum``). Each partition's
power comes from its own bench's ``workload`` run, which replays the pins of
that partition in the block's workload.

Routing layers
--------------

==========  ==================================================  ==============
layer       use inside the block                                chip over it
==========  ==================================================  ==============
M1 to M6    partition and top signals, partition supply         none
            straps, bands of M6 tracks left by the partitions
            to the top
M7          top signals and the straps that feed the            none
            partitions
M8, M9      power grid only, supply pins on M9                  none
==========  ==================================================  ==============

The block uses every metal layer of the ASAP7 stack, and its LEF abstract
blocks M1 to M9, so the chip routes no signals over it.

Pins and hand-off views
-----------------------

=========  ============================================================
edge       ports
=========  ============================================================
west       ``clk``, ``rst_n``, the residual stream (``ds_*``) and the
           MAC strobes (``mac_*``), centered on the block's middle band
east       the report (``rpt_*``)
north      APB (``pclk``, ``presetn``, ``apb_*``)
south      scan (``scan_en``, ``scan_in``, ``scan_out``)
=========  ============================================================

The demodulator should sit against the west edge, because the stream budget
of 450 ps assumes that it is adjacent. ``make handoff`` writes the views of every
level to ``build/handoff/LEVEL/`` from the sign-off runs: GDS, LEF abstract,
Liberty at SS, TT and FF, the netlist with scan, SPEF per corner, SDC per mode
(``func``, ``shift``) and the pin order (port, edge, order, layer and
coordinates). ``make check-handoff`` reads each of them back. The SRAM models are the platform's fakeram views,
with one timing view for every corner, so every timing figure that depends on
them, in the Liberty views as well, is an estimate.

Metal-only fixes
----------------

From release 1.2 every level carries spare gates and decoupling cells, and
the top has a metal revision register, so that a fix of a few gates can be
made by changing metal only. The plan, the mix and the placement of the
spares are in the "Floorplan" document, section "Spare cells".

A spare cluster holds 12 LVT gates (inverter, buffer, NAND2, NOR2, AO22,
AOI21, OAI21, XOR2) and two tie cells. Its TIELO drives every spare input,
every spare output is open and its TIEHI stands by for a constant one.
Spares are named ``spare_<cluster>_<function>_<n>`` and are under
dont_touch, and none sits in a scan chain, on a clock net, in a macro halo
or in the top's channels. There are no spare flip-flops, so a fix that needs
a new register needs a new layout. The fill takes the kit's DECAP cells
wherever they fit and plain fillers elsewhere.

=========  ========  ===========  ============  =================  ============
level      clusters  spare cells  spare area    farthest logic     decap area
                                  (of logic)    cell from a spare
=========  ========  ===========  ============  =================  ============
slice      18        252          24.9 um^2     35.3 um            4,008 um^2
                                  (0.93%)
estimator  16        224          22.2 um^2     34.7 um            5,248 um^2
                                  (0.89%)
top        32        448          42.0 um^2     22.4 um (spine)    4,287 um^2
                                  (0.88%)
=========  ========  ===========  ============  =================  ============

The figures are from ``scripts/spare_report.tcl`` on the routed layouts of
the release 1.2 build (record "Release 1.2"). At the top, the port buffers
and repeaters outside the spine are up to 119.9 um from a cluster.

Each bit of REVISION is driven by a TIELOx1 of its own,
``u_regs/u_revision/g_bit[n].u_tie``, which synthesis and layout keep under
that name. A metal fix sets bit n to 1 by moving the bit's net onto a spare
TIEHI.

A metal-only fix runs as a stage on the routed database of a build, which it
leaves untouched. The change goes into a case folder like those of
``tests/cases/eco_*`` (a patch against ``rtl/`` and the level's name), and

::

    make eco-case ECO_LEVEL=igs_slice ECO_CASE=NAME ECO_BUILD=BUILD

synthesizes the changed RTL with the level's own settings, finds the
registers whose next state changed, maps their cones onto the spare gates
and ties (``eco/derive.sh``), wires the nearest free spares in place,
reroutes the changed nets and writes the GDS and views as a variant of its
own (``eco/apply.tcl``). It then runs ``signoff/eco/LEVEL.toml``, whose
frozen check holds the base layers, placement, pins, pin order and outline
of the build, and whose equivalence check proves the layout against the
changed netlist. A change inside the slice gives one partition view for all
four instances, and the top is then timed flat on it with its own layout
unchanged. ``make eco-tests`` runs every planted case in ``tests/cases/``.

Open items
----------

Every level of release 1.2 signs off, and its release runs pass at every
level. The metal-only ECO stage passed its slice case on the release build;
its two top cases are recorded in the record "Release 1.2". Release 1.2
changes no port, value or cycle at a port apart from REVISION at 0x020,
which was unmapped before.

Known limitations
-----------------

* Every SRAM timing rests on the fakeram views, which have one typical view
  for all corners, so the slack and Liberty figures are estimates.
* A core reset loses the report beat shown at that moment and the rest of the
  report, and a transfer pending across it may or may not have taken effect.
* After a core reset the block accepts nothing for up to 272 ``clk`` cycles.
* Flat hold at FF from ``rpt_ready`` into the report register was met by
  30.8 ps in the release 1.1 build (release 1.0: 0.4 ps); the release 1.2
  build was not read at that path, and its worst flat hold into the
  estimator at FF is +33.1 ps. The sink must still drive ``rpt_ready``
  from a register clocked at the block's mean arrival, as the port timing
  above assumes.
