Integration notes
=================

The interference group sounding engine (``igs_top``) is one hard macro of
373.68 x 186.84 um in ASAP7, with two clocks, two asynchronous resets and four
functional interfaces. This page lists what the chip has to provide and what
it gets back. The behavior at the ports is defined in the "Interface" document.
The figures come from top run 9, which is routed but not signed off (see the
README), and every SRAM timing in them rests on typical-only views.

Clocks
------

=========  ===========================  ======================================
clock      frequency                    notes
=========  ===========================  ======================================
``clk``    1.0 GHz (func), 100 MHz      delivered early by T, see below
           (scan shift)
``pclk``   100 MHz                      APB only, asynchronous to ``clk``
=========  ===========================  ======================================

Inside the block, every flip-flop and SRAM clock pin is balanced to one target
arrival T after the ``clk`` pin, first set at 470 ps at SS. The port budgets
below count from that mean arrival at the block's registers, not from the
pin. The chip must therefore deliver ``clk`` to our pin early by T, so that our
registers see the edge at the same time as the chip registers that drive and
receive our ports. In other words, the chip's tree treats the block as one sink
with an insertion delay of T. The final T, at SS and at FF, comes from the
routed top's clock report: in top run 9 the mean arrival at the top's own
registers is 502.2 ps at SS and 310.7 ps at FF, with every register of the
block between 426.7 and 521.3 ps at SS. The method is in the
"Clock latency budget" document.

The APB budgets count from the mean arrival of ``pclk`` at the bridge
registers in the same way. The bridge is small, and its clock arrival is short
against the 4.0 ns budgets, so ``pclk`` needs no early delivery.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released at
any time. Each is synchronized inside the block. The minimum lengths, with both
clocks running, are 8 ``clk`` cycles (8 ns) for ``rst_n`` and 3 ``pclk`` cycles
(30 ns) for ``presetn``. Either reset may be used alone.

After ``rst_n`` rises the block clears its accumulate memories for 256 cycles
and accepts nothing until that is done, which is between 258 and 272 ``clk``
cycles after the release. APB transfers started in that time wait, so the
first completed transfer shows that the core is ready. A core reset alone ends
a pending APB transfer with ``apb_slverr``. An APB reset alone leaves the core,
its windows and its report untouched.

Port timing
-----------

All budgets are given in the functional mode and count from the mean clock
arrival at the block's registers. The clock uncertainty is 30 ps for setup and
10 ps for hold. The minimum delay is 0 ps on every port.

=====================================  =====  =====  =====================
ports                                  dir    clock  budget outside
=====================================  =====  =====  =====================
``ds_*`` (residual stream)             in     clk    450 ps input delay
``mac_win_start``, ``mac_sym_count``   in     clk    550 ps input delay
``rpt_valid``, ``rpt_data``,           out    clk    500 ps output delay
``rpt_last``
``rpt_ready``                          in     clk    500 ps input delay
``apb_sel``, ``apb_enable``,           in     pclk   4.0 ns input delay
``apb_write``, ``apb_addr``,
``apb_wdata``
``apb_rdata``, ``apb_ready``,          out    pclk   4.0 ns output delay
``apb_slverr``
=====================================  =====  =====  =====================

The stream input registers sit right at the west pins, and the report output
registers at the east pins. ``rpt_ready`` is the one input that is not
registered at the pin. It drives the enable of the report output register,
because a registered ready would lose or repeat a beat. The sink must
therefore drive ``rpt_ready`` within its 500 ps budget, best from a register.

Pins
----

=========  ============================================================
edge       ports
=========  ============================================================
west       ``clk``, ``rst_n``, the residual stream (``ds_*``) and the
           MAC strobes (``mac_*``), centered on the block's middle band
east       the report (``rpt_*``)
north      APB (``pclk``, ``presetn``, ``apb_*``)
south      scan (``scan_en``, ``scan_in``, ``scan_out``)
=========  ============================================================

The demodulator should sit against the west edge, because the stream budget of
450 ps assumes that it is adjacent. ``make handoff`` writes the pin order
(``igs_top_pins.csv``: edge, position along it, port and layer) with the
other hand-off views in ``build/handoff``: GDS, LEF abstract, Liberty at SS,
TT and FF (each written in a session of its own, without driving cells on the
ports), netlist, SPEF and SDC, and the same views of the two partitions.

Scan
----

The block has full scan in 13 chains on ``scan_in[12:0]`` and
``scan_out[12:0]``, shifted at 100 MHz with ``scan_en`` = 1 (both ``clk`` and
``pclk`` at 10 ns). Chains 0 to 11 are on ``clk`` and chain 12 is on ``pclk``.
Each chain stays inside one partition or the top, and never crosses clocks.
``scan_en`` also opens every clock gate. It must be held at 0 in functional
operation. The chain lengths are known after scan insertion and are handed over
with the netlist.

Power
-----

The block has one supply pair, VDD and VSS, with pins on M9. M8 and M9 carry
only power inside the block. Static IR drop is budgeted at 1.5% of the supply
in the partitions and 1.5% in the top, 3% in all from our M9 pins, and the
chip's own grid must deliver the supply at those pins. For IR analysis the
SRAMs are taken at 2.0 mW for each 256x64 and 3.5 mW for each 256x128, 43 mW
for the 20 macros (an estimate). The power of the logic will come from the
testbench's workload run.

Routing layers
--------------

Signals inside the block use M1 to M7. The partitions route M1 to M6, and the
top routes over them on M7 and on bands of M6 tracks that the partitions leave
free. The top's M7 also carries the supply straps that feed the partitions, and
M8 and M9 carry nothing but the power grid. The block uses
every metal layer of the ASAP7 stack, so the chip routes no signals over it.

Hand-off views
--------------

The Makefile builds every view from a clean checkout:

==============  ==========================================================
view            contents
==============  ==========================================================
GDS             full layout of the top with both partitions
LEF             abstract with pins, M1 to M9 obstructions and supply pins
Liberty         one file per corner (SS, FF, TT), each written in a
                session with one corner and without a driving cell on the
                clock port
netlist         Verilog of the routed top and partitions, with scan
SPEF            extracted parasitics per corner, top and partitions
SDC             one file per mode (``func``, ``shift``)
==============  ==========================================================

The SRAM models are the platform's fakeram views, which have a single timing
view for every corner. Every timing figure that depends on them, in the
Liberty views as well, is an estimate.
