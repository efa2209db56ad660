Final-netlist simulation of the top
===================================

In top runs 8 and 9 every one of the twelve bench runs failed on the final
netlist, from every start, while the synthesized netlist passed and sign-off
proved the two equal. The race suspected in the run 9 record (partitions
behind fewer clock buffers than the top's registers) was not the cause:
sign-off flattens the netlist for simulation, and every register, the
partitions' included, is then clocked straight from the ``clk`` port.

First divergence
----------------

We ran ``short_symbols`` from the all-ones start on both netlists with the
sign-off run's own build files, dumped all 2,517 flip-flops of the top and
the 99 partition ports after every rising edge, and compared them.

============  ======================  ======================  ===================
clk edge      ``u_input.valid``       ``u_input.sos``         ``ds_valid``,
              synth / final           synth / final           ``ds_sos`` ports
============  ======================  ======================  ===================
2314          0 / 0                   0 / 0                   0, 0
2315          **1 / 0**               1 / 1                   1, 1
2316          1 / 1                   0 / 0                   1, 0
============  ======================  ======================  ===================

The first register that differs is ``u_input.valid`` at edge 2315 (2314.5
ns), and nothing differs before it. No register launched its data: its D
input is ``ds_valid & ~core_busy & ~core_reset``, both registers were steady
at 0, and ``ds_valid`` was written by the testbench at that same edge
(``@(posedge clk); ds_valid <= 1'b1;`` in a task). Verilator runs a
non-blocking assignment in an initial block as a blocking one (105
INITIALDLY warnings), so the new input value is visible at the edge itself.
Whether a flip-flop then takes it depends on the simulator's evaluation
order. In the synthesized netlist every input register took the new value.
In the final netlist the scan multiplexer in front of ``u_input.valid``
reads D twice, Verilator keeps that term as a variable updated after the
flip-flop read it, and ``valid`` took the old value while ``sos`` took the
new one. The stream then reached the bin rule one cycle out of step, symbol
starts were lost and no report beat arrived.

Fix
---

In hardware the inputs change after the clock edge (the specification's
input delays are 450 to 550 ps, and 4 ns on APB), so the testbench now drives
every input 100 ps after the rising edge of its clock, through two tasks
(``idle_clk`` and ``idle_pclk``) that every drive follows, with blocking
assignments. Outputs are still sampled on the falling edge. No check was
changed or removed, and the reset sweeps still place one reset in each
``clk`` cycle around a transfer.

Before and after
----------------

``signoff run signoff/igs_top.toml --only gatesim`` and ``--only bench``,
on the final netlist of top run 9 (``build/bench-race/``):

==================================  =====================  =====================
figure                              before                 after
==================================  =====================  =====================
bench on the RTL                    16 of 16 items         16 of 16 items
gatesim, synthesized netlist        12 of 12 runs pass     12 of 12 runs pass
gatesim, final netlist              0 of 12 runs pass      12 of 12 runs pass
INITIALDLY warnings                 105                    0
bench runs, all twelve              6.4 s                  7.6 s
==================================  =====================  =====================

Each run passes from three random starts and from all ones. The partition
configurations' bench checks, which run the same testbench, also pass.
