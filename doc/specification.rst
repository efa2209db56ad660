Interference group sounding engine specification
=================================================

The engine sits in the downstream receive path of a full-duplex DOCSIS 4.0
cable modem. While neighboring modems send their upstream sounding sequences,
it correlates our downstream residual against the known sequences of up to
eight of them. For every bin of eight used subcarriers it sums residual times
conjugate reference over a window of symbols. At the end of the window it turns
each pattern's sum into the interference power that neighbor would add and the
MER it would cost, in quarter-dB steps, and streams the report on a 64-bit
valid/ready port.

The stream brings one subcarrier per ``clk`` cycle with no backpressure, and
the engine forms eight complex correlations in every cycle, so a 192 MHz
sub-band of 3,840 subcarriers takes 3,840 cycles per symbol. The design is
built in ASAP7 for 1.0 GHz at the SS corner, as a top level that holds two
kinds of hardened partition. The ports, the registers and the outcome of
requests that meet are specified in the "Interface" document (sections
"Top-level ports", "Registers" and "Requests that meet").

Structure
---------

=================  ===========  ======  ===============  ======================
level              module       copies  cells, estimate  SRAMs
=================  ===========  ======  ===============  ======================
top                igs_top      1       12,000 (own)     none
correlator slice   igs_slice    4       20,000 each      4 x fakeram_256x64
estimator          igs_est      1       18,000           2 x fakeram_256x64,
                                                         2 x fakeram_256x128
=================  ===========  ======  ===============  ======================

The top holds the input registers and the bin rule (``igs_input``), one
reference generator per pattern (``igs_zc_gen``), the window sequencer
(``igs_seq``), the APB bridge (``igs_apb_bridge``, on ``pclk``), the register
file (core side) and the reset synchronizers. Every SRAM, clock gate,
synchronizer and tie cell is instantiated through a wrapper of our own:
``igs_sram_256x64``, ``igs_sram_256x128``, ``igs_clock_gate``
(ICGx1_ASAP7_75t_R), ``igs_sync`` (two flip-flops), ``igs_reset_sync`` and
``igs_revision`` (four TIELOx1_ASAP7_75t_R). The instances in ``igs_top`` are
``u_slice_0`` to ``u_slice_3`` and ``u_est``.

The SRAM wrappers clock their macro through a clock gate of their own
(``u_gate_ram``), enabled by the access (``ce``), which also stays on the
macro's ``ce_in``. The fakeram Liberty charges the clock pin's energy on every
edge, with or without ``ce_in``, and a bank is accessed in about one cycle in
ten, so the gate removes most of the macros' power. A macro's read data then
holds its last word through cycles without access, and the design reads it
only in the cycle after a read.

Size
~~~~

``LANES`` (lanes per slice) is set once in ``rtl/igs_params.vh`` as
```IGS_LANES`` and is 2. It is never overridden per instance. Patterns
``P = 4 * LANES`` = 8. Slice k (0 to 3), lane l serves pattern ``4*l + k``, so
lane l of all four slices holds patterns 4l to 4l+3, which is one report beat.
``LANE_BITS`` is 1 (the width of ``rd_lane``). With LANES = 2 the engine has 20
SRAMs.

Note that LANES = 3 would need 192 result bits per bin, which two 256x128
cannot hold, so that setting reopens the estimator's memory plan.

Clocks and modes
----------------

=========  ========  ===============================================
clock      period    reaches
=========  ========  ===============================================
``clk``    1.0 ns    everything but the APB bridge
``pclk``   10.0 ns   APB bridge only, asynchronous to ``clk``
=========  ========  ===============================================

The modes are functional (``func``) and scan shift (``shift``). Scan shift runs
``clk`` at 10 ns with ``scan_en`` = 1. ``pclk`` has the same period in both
modes, and it may stop between transfers.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
ports. Each goes through ``igs_reset_sync`` (asynchronous assertion, release on
the second rising edge) in its own domain. All other logic uses the
synchronized reset as a synchronous reset, so no scan flip-flop has an
asynchronous reset. The partitions get the synchronized core reset on their
``rst_n`` pin (active low) and register it once at the pin.

Minimum reset lengths are 8 ns (8 ``clk`` cycles) for ``rst_n`` and 30 ns
(3 ``pclk`` cycles) for ``presetn``. Both clocks run during reset.

Every clock gate enable is ORed with its domain's synchronous reset, so a reset
reaches registers behind closed gates. The SRAM gates are the exception,
because a macro holds nothing that a reset sets: the banks are cleared by
writes, which open their gate. Clock gates are ``igs_clock_gate`` instances
with ``scan_en`` on the test enable.

After a core reset every accumulate bank (slice 256x64 and estimator 256x64) is
written with zeros, one word per bank per cycle, addresses 0 to 255, starting
on the first cycle after the partition's registered reset is released (256
cycles). The slices and the estimator start on the same cycle, so they finish
together, and the estimator reports ``st_clear_done``. Until then the core is
"in reset" for every port. The stream is ignored, strobes are dropped (and
counted once the reset itself has been released), APB transfers wait
(``apb_ready`` low) and ``rpt_valid`` is low. The "Interface" document gives
the cycle at which this ends as seen from the ports.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone returns all core state to its reset value and clears the
banks. The window and the report in progress are lost, and the pattern
registers return to their reset values. ``rpt_valid`` falls on the second or
third ``clk`` edge after ``rst_n`` falls (the reset synchronizer and the
estimator's pin register), and a beat shown and not taken is lost. An APB transfer pending
across the core reset ends with ``apb_slverr`` = 1, and it may or may not have
taken effect. A transfer that starts while the bridge sees the core in reset
(``core_busy``) waits and is served once the core is out of reset (after
clearing). The bridge sees ``core_busy`` two or three ``pclk`` edges after
``rst_n`` falls, so a transfer whose request was raised in that interval is
pending across the reset and ends with ``apb_slverr``.

An APB reset alone returns the bridge to idle. A core access already requested
completes in the core (once) and its result is discarded. Core state, windows
and reports are unaffected.

Reset lengths
~~~~~~~~~~~~~

The core reset must reach the top's registers, each partition's pin register
and the registers inside the partitions. Because ``rst_n`` can fall at any
time, the output of the reset synchronizer changes at any time too, and a
register that uses it as a synchronous reset may miss the first rising ``clk``
edge. By the second edge the top's registers and the partitions' pin registers
hold their reset values, and at the third every register inside the
partitions does, including those behind clock gates, whose enables the reset
forces on. The ``igs_sync`` stages without reset refill from their inputs
within two edges. Three edges are therefore enough, and 8 cycles leave five to
spare. The release asks nothing of the length, because the synchronizer holds
the reset for two more edges after ``rst_n`` rises.

The core reset need not last a ``pclk`` cycle. The bridge learns of it through
``core_busy``, which is set in reset and stays set through the 256 cycles of
clearing, so it is high for more than 25 ``pclk`` cycles and is always seen.

On the APB side the bridge registers are reset by the second rising ``pclk``
edge after ``presetn`` falls, for the same reason as above, and the two
``igs_sync`` instances on ``pclk`` (acknowledge and ``core_busy``) have no
reset and refill within two edges. ``presetn`` low for 3 ``pclk`` cycles covers
both with one cycle to spare. A request that the bridge raised just before its
reset stays high for at least one ``pclk`` cycle (10 ``clk`` cycles), which is
long enough for the core to see it and serve it once.

Stream and bin rule
-------------------

All ``ds_*`` fields other than ``ds_valid`` are ignored when ``ds_valid`` = 0,
and ``mac_sym_count`` is read only with ``mac_win_start``. The residual LSB is
1/16 of the decided point LSB.

A subcarrier is *used* when ``ds_valid`` = 1 and ``ds_excl`` = 0. Within a
symbol, used subcarriers are numbered 0, 1, 2, ... in arrival order, starting
again at ``ds_sos``. Used subcarrier u of a symbol belongs to bin ``u / 8``
(integer division), at position ``u mod 8``. Bins 0 to 511 exist. A used
subcarrier of bin 512 or above is dropped (it adds to nothing) and counted in
``SUBC_DROPS``.

A bin *closes* in one of two ways:

* with its eighth used subcarrier (position 7), a *last* close, which includes
  that subcarrier.
* at the next ``ds_sos`` (with ``ds_valid``) if it holds 1 to 7 used
  subcarriers, a *flush* close, which does not include the ``ds_sos``
  subcarrier. The ``ds_sos`` subcarrier itself, if used, is used subcarrier 0
  of the new symbol.

At most one close happens per cycle. A partial bin that is open when no further
``ds_sos`` arrives stays open.

Each close carries the *window flag* of its bin, latched at the bin's first
used subcarrier (position 0). The flag is 1 when that subcarrier lies in a
window symbol (see `Window sequence`_). Only closes with the window flag set
update the accumulators. Excluded subcarriers and dropped subcarriers never
update anything.

For example, a symbol with 17 used subcarriers gives last closes of bins 0 and
1, and bin 2 holds one subcarrier until the next ``ds_sos`` flushes it. If that
next symbol has one used subcarrier, its bin 0 is flushed by the ``ds_sos``
after it, one cycle later at the earliest.

Index check: for a valid subcarrier without ``ds_sos`` that follows a valid
subcarrier of the same symbol, ``ds_index`` must equal the previous valid
subcarrier's index plus one (modulo 8192). Otherwise ``INDEX_ERRORS`` counts
one. The index has no other effect. After a core reset no symbol is open until
the first ``ds_sos``, so subcarriers before it are not checked. They are still
grouped into bins from 0, with the window flag 0.

Reference generators
--------------------

Pattern k has a root ``u`` (ROOT, 12 bits), a length ``N`` (LEN, 12 bits,
2 to 4095), a phase scale ``SCALE`` (23 bits, software writes
``round(2^23 / N)``) and a 16-bit cover code (COVER).

Within a symbol, valid subcarriers (used or excluded) are numbered n = 0, 1, 2,
..., restarting at 0 on the ``ds_sos`` subcarrier. The Zadoff-Chu phase index
is, exactly,

``p(n) = u * n * (n + cf) mod 2N``, with ``cf = N mod 2``,

which the generator computes by the recursion ``p(0) = 0``,
``d(0) = u * (1 + cf) mod 2N``, ``p(n+1) = (p(n) + d(n)) mod 2N``,
``d(n+1) = (d(n) + 2u) mod 2N``. The ideal value is
``exp(-j * pi * p(n) / N)``. The phase is kept in steps of pi/N modulo 2N
because for an even length a phase taken modulo N is wrong by pi (with
N = 3840, u = 7 and n = 33 the two differ by exactly N).

Phase to amplitude: ``a = ((p * SCALE + 8192) >> 14) mod 1024`` (a 10-bit
angle, 1024 steps per turn). With ``SIN(k) = floor(2047 * sin(pi * k / 512) +
0.5)`` for k = 0 to 256, ``q = a >> 8`` and ``r = a mod 256``:

====  =================  =================
q     cos                sin
====  =================  =================
0     SIN(256 - r)       SIN(r)
1     -SIN(r)            SIN(256 - r)
2     -SIN(256 - r)      -SIN(r)
3     SIN(r)             -SIN(256 - r)
====  =================  =================

The reference is ``ref_i = cos``, ``ref_q = -sin`` (12-bit two's complement,
within +/-2047). In window symbol s (0 for the window's first symbol), if bit
``s mod 16`` of COVER is 1, both components are negated. Outside a window s is
taken as 0.

The generator runs ahead of the stream. It has the value for the next valid
subcarrier ready, and keeps the first values of a symbol so that the ``ds_sos``
subcarrier and those right after it get their reference with no delay. After a
write to any of its pattern registers the generator rebuilds these values, and
it is *not ready* until done (at most 32 ``clk`` cycles). A strobe that arrives
while any generator is not ready is dropped and counted.

Correlator slice arithmetic
---------------------------

For a used subcarrier with residual (ri, rq) and reference (ci, cq):

* ``PI = ri*ci + rq*cq`` and ``PQ = rq*ci - ri*cq`` (29-bit signed, exact);
* scaled components ``pi = floor((PI + 64) / 128)``, ``pq = floor((PQ + 64) /
  128)`` (arithmetic shift right by 7 after adding 64).

A bin's pre-sum is the sum of pi (and pq) over its used subcarriers of one
symbol (at most 8, fits 24 bits signed). At each in-window close, the pre-sums
are added to the bin's 32-bit I and Q sums. The longest window (255 symbols, 8
subcarriers a bin) gives at most 2,040 * 1,048,064 = 2,138,050,560 < 2^31, so
the sums cannot overflow and there is no saturation.

Accumulate word (slice): bits [31:0] I sum, [63:32] Q sum, two's complement.
Bin b lives in bank ``b mod 2`` (bank 0 even, bank 1 odd) at address ``b >> 1``.
Each lane has its own two banks.

Estimator power arithmetic
--------------------------

For a used subcarrier, signal power ``sp = di^2 + dq^2`` (decided point) and
residual power ``rp = ri^2 + rq^2`` are exact. Per bin and symbol the pre-sums
``SP`` (27 bits) and ``RP`` (35 bits, since eight full-scale residuals reach
2^34) and the count ``c`` (1 to 8) are formed.
At each in-window close the word is incremented by ``c``,
``floor((SP + 2^13) / 2^14)`` and ``floor((RP + 2^9) / 2^10)``.

Power word: [31:0] residual sum R (32 bits), [52:32] signal sum S (21 bits),
[63:53] count n (11 bits), unsigned. The longest window gives n <= 2,040,
S <= 255 * 4,096 = 1,044,480 < 2^21 and R <= 255 * 2^24 < 2^32, so no field can
overflow. The banks are arranged as in the slice.

Unscaled, the same window would need 11 bits of count, 34 of signal power and
42 of residual power. The scaling keeps the results within one quarter-dB step
of unscaled arithmetic for full bins (eight used subcarriers a close) whose
mean residual power is at least 2^12 (residual rms of 64 LSB) and mean signal
power at least 2^16 (decided rms of 256 LSB). Partial bins at the edge of that
range round a pre-sum of only a few units, and stay within two steps. Below
that range the results are still defined by the formulas here.

Accumulate pipeline
-------------------

Edges are counted from the stream's input register.

=====  ================================================================
edge   register
=====  ================================================================
1      input register (top, at the west pins), ds_* and mac_* fields
2      bin rule, close events, reference values (top, one copy per
       partition)
3      partition input register
4      first product stage, SRAM read address captured (read slot A)
5      complex product, scaled, or read slot B
6      pre-sum or closed bin value, registered SRAM read data aligned here
7      write data register (old sum + pre-sum, or bypassed sum)
8      SRAM write
=====  ================================================================

Latency from the input port to the accumulator write is 8 cycles (limit 9).
The path from registered SRAM read data to write data is one cycle.

Each bank is 1RW and is arbitrated every cycle. The write of every close goes at
edge 8. A close whose bin has no earlier close of the same bin in the previous
five cycles needs a read. It takes edge 4 when no write holds that bank there,
else edge 5. A close whose bin is still in flight (an earlier close of the same
bin within the previous five cycles) skips its read and takes the newest
in-flight sum instead of the SRAM word. The bin rule gives two guarantees.
One bank sees at most two distinct bins close within any eight cycles. Two
closes of one bin within five cycles happen only for bin 0 at ``ds_sos`` (runs
of short symbols), and every close in the five cycles after the later one is
again bin 0. With both, one of edges 4 and 5 is always free when a read is
needed. The first guarantee alone is not enough: on one bank, bin 0 closing at
cycles 0 and 1 and another bin at cycle 4 would find both read slots held by
writes, but the bin rule cannot produce that sequence. This schedule is
checked exhaustively (every pattern of closes with gaps of one to five cycles
that the bin rule can produce).

The estimator's power banks use the same pipeline and the same schedule. The
outcome of two updates that meet on one lane is listed in the "Interface"
document, section "Requests that meet". A slot schedule fixed by cycle parity
was not used, because two bins of one bank closing one cycle apart would then
miss the nine-cycle limit.

Window sequence
---------------

The sequencer states (core) are CLEAR, IDLE, ARMED, ACCUM and DONE. The
estimator's readout has its own states RO_IDLE, RO_READ and RO_REPORT.

* A strobe (``mac_win_start``) is *accepted* when CTRL.EN = 1, the sequencer is
  IDLE, no readout is in RO_READ (including the cycles between the sequencer
  starting a readout and the estimator reporting it), every generator is ready
  and ``mac_sym_count`` is not 0. Otherwise it is dropped and ``STROBE_DROPS``
  counts one. An accepted strobe sets M = ``mac_sym_count`` and the state
  ARMED.
* ARMED: the first ``ds_sos`` subcarrier arriving at least one cycle after the
  strobe opens the window. Window symbol 0 begins with it, and the state is
  ACCUM. A ``ds_sos`` in the same cycle as the strobe does not open it.
* ACCUM: window symbols are 0 to M-1. The M-th ``ds_sos`` after the opening one
  ends the window (state DONE), and that ``ds_sos`` subcarrier belongs to no
  window. The window's last partial bin closes (flush) on that ``ds_sos`` and
  belongs to the window. The partial bin of the symbol before the window closes
  on the opening ``ds_sos`` and belongs to no window.
* B = largest (bin + 1) over the window's in-window closes, or 1 if there were
  none. Bin 0 is always reported.
* DONE: 8 cycles after the closing ``ds_sos`` left the bin rule (every write has
  landed), and once no report is streaming and no readout runs, the sequencer
  pulses ``win_start`` with ``win_bins`` = B to the estimator and returns to
  IDLE.
* RO_READ: the estimator reads bins 0 to B-1 (its power word and lane 0 to
  LANES-1 of every slice), computes the results, writes them to its result
  banks, and clears each accumulate word it read. Then RO_REPORT.
* RO_REPORT: bins 0 to B-1 stream, LANES beats a bin. A new window may be
  accepted and may accumulate meanwhile, and its readout waits for RO_IDLE.

RO_READ lasts at least ``2*LANES*B`` and at most ``12*B + 64`` cycles from
``win_start``. DONE lasts at least 8 cycles. With ``rpt_ready`` held at 1,
RO_REPORT lasts at most ``LANES*B + 16`` cycles. An armed or running window
waits for its ``ds_sos`` without limit, and only a core reset cancels it.

Because readout clears every word it reads and no word at or above B was
written in the window, every bank is zero when the next window opens. Pattern
register writes while ARMED or ACCUM are refused with ``apb_slverr`` and have
no effect.

Estimator results
-----------------

Per bin the estimator has n, S and R from the power word, and per pattern CI
and CQ (32-bit signed). The integer definitions are:

* ``LG(x)`` for integer x >= 1: e = floor(log2 x); m = the 8 bits below the
  leading one (``(x >> (e-8)) mod 256`` if e >= 8, else ``(x << (8-e)) mod
  256``); ``LG(x) = 128*e + T[m]`` with ``T[m] = floor(128*log2(1 + m/256) +
  0.5)``, m = 0 to 255.
* Normalized square: ``a = |CI|``, ``b = |CQ|`` (unsigned), L = bit length of
  max(a, b) (0 when both are 0), ``sh = max(0, L - 16)``, ``a' = a >> sh``,
  ``b' = b >> sh``, ``M' = a'^2 + b'^2``. If M' > 0,
  ``LGM = LG(M') + 256*sh``.
* ``LA2 = 2816`` (128 * log2(2047^2), rounded).
* ``QDB(D) = (D * 6165 + 32768) >> 16`` for D >= 0 (log2 units of 1/128 to
  quarter-dB).
* ``HQ[k] = floor(40*log10(1 + 10^(-k/40)) + 0.5)`` for k = 0 to 63, and 0 for
  k >= 64.

The interference field INT gives the interference in quarter-dB below the
bin's signal:

* n = 0 or M' = 0: 255;
* else S = 0: 0;
* else ``DI = LG(S) + LG(n) + LA2 + 1024 - LGM``; INT = 0 if DI <= 0, else
  min(255, QDB(DI)).

The MER cost field MC gives the quarter-dB by which the neighbor would lower
the bin's MER:

* n = 0 or M' = 0: 0;
* else R = 0: 255;
* else ``DX = 512 + LGM - LG(n) - LA2 - LG(R)``, ``z = QDB(|DX|)``;
  MC = min(255, z + HQ[z]) if DX >= 0, else MC = HQ[z].

In physical terms, with decided-point units, the signal is ``Ps = 2^14 S / n``,
the residual ``Pn = 4R / n`` and the interference
``Pk = 64 |C|^2 / (n^2 * 2047^2)``. Then INT = 40 log10(Ps/Pk) and
MC = 40 log10(1 + Pk/Pn), both saturating to 0..255.

Result word of bin b (256x128 bank ``b mod 2``, address ``b >> 1``): pattern k
at bits [16k+15:16k], with INT in [16k+7:16k] and MC in [16k+15:16k+8]. A
result word is written whole, once both lanes of its bin are done, because the
256x128 has no write mask.

Report
------

The report carries bins 0 to B-1 in order, LANES beats per bin, four patterns
per beat. The beat layout and the handshake are given in the "Interface"
document, section "Report stream".

Register file and APB crossing
------------------------------

The register file sits in the core domain. The registers and the APB transfer
as seen at the ports are given in the "Interface" document, sections
"Registers" and "APB transfer". The crossing works as follows.

The bridge (``pclk``) holds address, write data and direction in registers
without reset, changed only when a transfer starts, and passes a request level
to the core through ``igs_sync``. The core performs the access once when it sees
the synchronized request rise, writes read data and an error flag into a
register without reset, and raises an acknowledge level. The bridge completes
the APB transfer (``apb_ready`` = 1 for one ``pclk`` cycle, from a flip-flop)
when the synchronized acknowledge is high, with data and error captured in its
own ``pclk`` registers. It then lowers the request and starts no new request
until it sees the acknowledge low.

The core's request detector resets to "seen", so after a core reset it serves
only a request that it has seen low and then high. The core passes a
``core_busy`` level (1 in reset and during clearing, from a flip-flop whose
reset value is 1) to the bridge through ``igs_sync``. A pending transfer
(request raised, acknowledge not yet seen) ends with ``apb_ready`` = 1 and
``apb_slverr`` = 1 once the bridge sees ``core_busy``. A transfer that starts
while ``core_busy`` is seen waits. ``apb_ready`` is never driven low by the
reset of the other domain, so the master and the bridge always agree on where
a transfer stands.

Metal revision
~~~~~~~~~~~~~~

The REVISION register gives the metal revision of the die, so that software
and production test can tell apart dies that share the base layers but carry
a metal-only fix. Each of its four bits is driven by a tie cell of its own in
``igs_revision``, and the register file reads them like any other field. In
this release every cell is a TIELOx1_ASAP7_75t_R, so REVISION reads 0. A
metal-only change reconnects a bit to a TIEHIx1_ASAP7_75t_R already on the
die, which sets any value from 0 to 15 without a new base layer.

The cells are instantiated in the RTL so that synthesis keeps one cell per
bit and does not fold the constant into the read multiplexer. In the
synthesized netlist their instances are ``u_regs/u_revision/g_bit[0].u_tie``
to ``u_regs/u_revision/g_bit[3].u_tie``, with bit n in ``g_bit[n]``, and
layout scripts find them by these names.

Partitions
----------

Every partition input is registered at the pin (edge 3 for the stream), except
the estimator's ``rpt_ready``. Every partition output comes from a flip-flop.
Every boundary path therefore runs from a flip-flop to a flip-flop, apart from
``rpt_ready``, which drives the enable of the report output register directly
because a registered ready would lose or repeat a beat. Its path (500 ps input
budget, a short top wire and the enables of about 66 flip-flops) fits in the
cycle.

In readout the estimator is the master. It sends one request to all four slices
and takes four 64-bit answers at a fixed latency. The partition ports and the
readout timing are listed in the "Interface" document, section "Partition
ports".

Scan
----

Scan is full, with chains inside each partition and never across clocks. There
are 13 chains on ``scan_in[12:0]`` and ``scan_out[12:0]``: two in each slice,
two in the estimator, two on ``clk`` and one on ``pclk`` in the top. Every
partition has real clock gates, with the test enable on ``scan_en``. The chain
numbering is given in the "Interface" document.

Floorplan
---------

The die is a 2:1 rectangle of 373.68 x 186.84 um (69,818 um^2), fixed at RTL
freeze from the partitions' measured areas at 54% utilization for the slice
and 52% for the estimator (cells and macros over the core area). Data flows
from west to east.

The slices (138.24 x 78.30 um) stand in two rows of two. Each has its
interface pins on one long edge, and the upper row is mirrored about x, so all
four face a spine 25.92 um tall between the rows with the same pin order.
The spine holds all top logic. The input registers sit at its west end, each
slice's generators and repeater registers sit against that slice's pins, and
the estimator's interface is at its east end. The estimator (74.30 x
182.52 um) takes the east side at full height with its report pins on its east
edge. The plain channels between partitions are 9.29 um wide (at most 12 um).

The stream, MAC strobes, ``clk`` and ``rst_n`` are on the west edge, the report
on the east, APB on the north and scan on the south. Partitions route M1 to M6
and leave a third of their M6 tracks free, as bands between their own M6
straps, for the top. The top routes to M7, and M8 and M9 carry only power.
Static IR drop is held to 1.5% at each level, so the two levels together stay
within 3%. The derivation is in the "Floorplan" document.

RTL freeze
----------

The RTL was frozen at commit ``69d4282``, after the last change that the
layout runs called for: each reference generator takes its own registered
copy of ``ds_sos``, because the shared register drove all eight generators
through about 240 ps of buffers and the restart path missed by 117 ps once
the clock tree was built (top runs 7 to 9). The outline was fixed at the same
time.

===============================  ==========================================
item                             frozen value
===============================  ==========================================
die                              373.68 x 186.84 um, 69,818 um^2 (2:1)
slice core, die                  136.080 x 76.140 um, 138.240 x 78.300 um
estimator core, die              72.144 x 180.360 um, 74.304 x 182.520 um
spine                            25.92 um
plain channels                   9.288 um
===============================  ==========================================

Each partition core is its routed cell area plus its SRAM area at 54%
(slice) or 52% (estimator), and the die follows from the partitions, the
spine and the edge bands. The derivation is in the "Floorplan" document.
The one change to the RTL since then is the SRAM clock gates of release
1.1, which changed no port and left the outline as it was.

Clock distribution and latency budget
-------------------------------------

The ``clk`` pin is on the west edge at the spine. A buffered trunk runs along
the spine with a tap for each partition's clock pin (at the middle of its
interface edge) and a delayed branch for the top's own registers. Every
flip-flop and SRAM clock pin at every level aims at one target arrival T,
first set at 470 ps at SS against the 595 ps limit. Each partition's budget at
its clock pin is T minus its own measured mean internal insertion, with SRAM
clock pins counted at their effective latency, through their clock gate. The spread inside a partition
is held to 50 ps (limit 80 ps), and the flat arrival at each partition's clock
pin must lie within 25 ps of its budget, so the skew across the design stays
within 100 ps.

Port budgets count from the mean clock arrival at the block's registers, so the
chip delivers ``clk`` to this block early by T. The method and the planned
figures are in the "Clock latency budget" document, and the chip-level view in
the "Integration notes".

Verification
------------

The self-checking testbench of ``igs_top`` is written from this
specification and the "Interface" document. It has twelve runs, chosen with
``+test=``, and the sign-off bench check runs all twelve on the RTL. Nine of
them play a case from ``tests/cases`` and compare every report beat and the
registers with the reference model. The other three, ``apb_reset``,
``core_reset`` and ``both_resets``, hold the reset tests below, together with
the register map and the error responses.

Each of the three reset runs also reads REVISION after its own kind of reset
(in the first access after it, and again once the core is out of reset) and
after the resets in mid-traffic. The expected value is given with
``+revision=N`` and is 0 by default, so the same bench can check a netlist
whose revision was changed in metal. The ``core_reset`` run checks REVISION's
place in the register map as well: writes to it end with ``apb_slverr`` and
change nothing, and the next word (0x024), the words up to 0x040, its
unaligned bytes and its aliases in address bits 6 to 11 are unmapped.

Partition benches
~~~~~~~~~~~~~~~~~

Each hardened partition is signed off on a bench of its own at its pins,
``slice_tb`` for ``igs_slice`` and ``est_tb`` for ``igs_est`` (both in
``tests/extra``), written from this specification and the "Interface"
document (section "Partition ports"). The top's sign-off still runs the
top-level bench over the partitions as RTL, so both are tested where they
stand as well.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``workload``
     - The pins of ``u_slice_0`` (or ``u_est``) in the top-level
       ``workload`` run, replayed edge for edge with the clock on the same
       phase, so that edge n falls at the same time in both benches. Every
       output is compared with the recorded value in every cycle after the
       first reset has acted, except where this specification leaves it
       undefined: the slice's ``rd_data`` from a reset until the first
       answer after it, the estimator's ``rd_bin`` and ``rd_lane`` from a
       reset until its first request, and ``rpt_data`` while ``rpt_valid``
       is low. Sign-off takes the partition's power from this run.
   * - slice ``mixed``, ``short`` (twice), ``full``, ``free``
     - The bench holds the bin rule, the lane products and pre-sums and the
       32-bit sums of all 512 bins. Symbols of 1 to 4,096 used subcarriers
       give closes of one bin on every cycle or every few cycles, and every
       bin of both lanes is read back and compared, then read again as zero.
       Resets fall in mid-window and during a readout. The ``free`` run
       closes bins in any order that the close rule of the "Interface"
       document allows, in bursts over both banks one to five cycles apart.
   * - estimator ``windows`` (twice), ``short``, ``full``, ``free``
     - The bench keeps n, S and R of every bin, answers each request as four
       slices would, and checks every beat of INT and MC, ``rpt_last``, data
       held while ``rpt_ready`` is low, and the status outputs. Windows run
       from B = 1 to B = 512, with ``rpt_ready`` high, toggling, random or
       stalled, and resets in a window, during readout and during the
       report. The ``free`` run closes bins in any allowed order, as in the
       slice bench.

The workload files in ``tests/cases/slice_workload`` and
``tests/cases/est_workload`` were generated by ``make partition-cases``
(``tests/capture/run.sh``) from the release 1.0 RTL. It runs the top-level
``workload`` case with capture modules bound to the two partitions. The
top-level run is itself checked against the reference model, so the recorded
outputs are checked ones. The estimator's stream pins other than ``in_dec_i``
and ``in_dec_q`` carry the same values as slice 0's, and are kept once.

The files are held unchanged since. ``make partition-cases`` now captures the
pins again and compares them with the committed files
(``tests/capture/compare_cases.py``): every file must be equal, except in
edges where the partition benches judge no value, by the benches' own rules
(``rd_data`` from edge F+1 of a reset until the first answer after it,
``rpt_data`` while ``rpt_valid`` is 0). With the SRAM clock gates of release
1.1 the capture differs from the files in such edges only: the SRAM model
makes its read data unknown (random in the bench) on a clock edge without an
access, and with the gate such edges no longer reach the macro, so its output
holds. The script also shows the comparison failing on
four spoiled copies of the files.

Reset tests
~~~~~~~~~~~

Every reset pulse in the testbench has the minimum length given under
`Reset lengths`_, 8 ns for ``rst_n`` (8 ``clk`` cycles) and 30 ns for
``presetn`` (3 ``pclk`` cycles). The bounds that the checks use (the
258th to 272nd ``clk`` edge for the end of clearing, completion by the eighth
``pclk`` edge after the 272nd, at most six wait states after an APB reset,
``apb_ready`` by the fifth ``pclk`` edge after ``rst_n`` falls) are those of the "Interface" document, sections "Reset as seen at the
ports", "APB transfer" and "Resets during traffic".

A transfer sweep moves the start of the reset through every ``clk`` cycle
from the ``pclk`` cycle before the setup edge of a transfer to the second
``pclk`` cycle after the transfer ends. With three wait states that is 70
positions for one transfer, which covers every ``pclk`` cycle of the
transfer and every ``clk`` cycle of its request, the core access and the
acknowledge.

The RTL runs do not start from random values. The sign-off bench check
starts every variable at zero, since Verilator randomizes the start values
only when asked at run time (``+verilator+rand+reset+2``). They come from
sign-off's gate-level simulation, which runs all twelve runs on the
synthesized and the final netlist from three random starts and from all
ones.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - case
     - run
     - what it checks
   * - core reset alone, mid-traffic
     - ``core_reset``
     - ``rst_n`` while the first window of the ``stalls`` case accumulates,
       and again halfway through its report with random ``rpt_ready``
       stalls. ``rpt_valid`` is low from the fourth ``clk`` edge after
       ``rst_n`` falls until clearing has ended, no beat of the cut report
       comes later, every register reads its reset value, a used subcarrier
       ahead of the first ``ds_sos`` stays out of the window, and the case
       then reports exactly as expected.
   * - APB reset alone, mid-traffic
     - ``apb_reset``
     - ``presetn`` at random points of STATUS reads while the ``stalls`` case
       streams and reports. Every beat and register is as expected, and the
       first access after each reset reads ID with at most six wait states.
   * - both resets, mid-traffic
     - ``both_resets``
     - Both resets at a random cycle of random stream, strobes,
       ``rpt_ready`` stalls, register reads and pattern writes. An ID read
       set up while the core still clears waits and completes, every
       register reads its reset value, and the ``stalls`` case then runs as
       expected.
   * - access in the first cycle after a core reset
     - ``core_reset``
     - A CTRL read set up in the first ``pclk`` cycle after ``rst_n`` rises
       ends with ``apb_slverr`` by the fifth ``pclk`` edge after ``rst_n``
       fell, or waits for clearing and returns the reset value. Strobes from
       the first ``clk`` cycle on are dropped and counted, except that one on
       the first four ``clk`` edges after ``rst_n`` rises may go uncounted. A
       stream with wrong indexes during clearing counts nothing. A ``ds_sos`` on the 273rd
       ``clk`` edge after ``rst_n`` rises, the first after clearing at the
       ports, is taken, so the wrong index on the next subcarrier is counted
       once (two phases of ``rst_n``).
   * - access in the first cycle after an APB reset
     - ``apb_reset``
     - In every position of the APB reset sweep, a transfer to another
       register is set up in the first, second or third ``pclk`` cycle after
       ``presetn`` rises, in turn. It completes with the right data and at
       most six wait states.
   * - access in the first cycle after both resets
     - ``both_resets``
     - In every position of the sweep, a CTRL read set up in the first
       ``pclk`` cycle after ``presetn`` rises returns 0. It completes no
       earlier than the 258th ``clk`` edge after ``rst_n`` rises and no later
       than the eighth ``pclk`` edge after the 272nd. A ``ds_sos`` on the 273rd
       edge is taken, as for the core reset.
   * - core reset alone from a random start
     - ``core_reset``
     - At power-on ``presetn`` is applied first, and ``rst_n`` then acts
       alone on a core that still holds its start values. The first STATUS
       read that is served shows the idle engine, and every register reads
       its reset value. Random start values come from gate-level simulation.
   * - APB reset alone from a random start
     - ``apb_reset``
     - At power-on ``rst_n`` is applied first, and ``presetn`` then acts
       alone on a bridge that still holds its start values, once the core is
       out of reset. An ID read set up in the first ``pclk`` cycle after
       ``presetn`` rises completes with at most six wait states, and every
       register reads its reset value, so the bridge started no access of
       its own. Random start values come from gate-level simulation.
   * - both resets together from a random start
     - every other run
     - Both resets start together at time 0 and end at their minimum
       lengths. Each run then checks its own outcome. Random start values
       come from gate-level simulation.
   * - core reset in each cycle of a transfer
     - ``core_reset``
     - The transfer sweep for a write and a read, and again for a write and
       a read set up right behind another transfer (280 positions). Every
       transfer completes. Unless it waited for clearing, ``apb_ready`` comes
       no later than the fifth ``pclk`` edge after ``rst_n`` falls. A single
       transfer whose request goes up while ``rst_n`` is low, or at most one
       ``clk`` cycle before it falls, ends with ``apb_slverr``. A read returns the old value, or the
       reset value if it waited. Afterwards the next access is served and the
       register holds the outcome that the "Interface" document allows (a
       write ended with ``apb_slverr`` may or may not have taken effect).
   * - APB reset in each cycle of a transfer
     - ``apb_reset``
     - The transfer sweep for a write and a read (140 positions). A transfer
       that completes before ``presetn`` falls ends without ``apb_slverr``
       and with the right data, ``apb_ready`` is never high outside an access
       phase from the second ``pclk`` edge after ``presetn`` falls, and the
       next access is served. A completed write has taken effect, an
       abandoned one may or may not have, and a read changes nothing.
   * - both resets in each cycle of a transfer
     - ``both_resets``
     - The transfer sweep for a write and a read (140 positions). A transfer
       that completes before the resets fall ends without ``apb_slverr`` and
       with the right data, the next access waits for clearing, and CTRL and
       the register of the transfer read their reset values.
   * - the crossing alone, every 1 ns
     - ``tests/top`` (APB test)
     - The APB bridge and register file with stand-in partitions. A core
       reset at 80 offsets of 1 ns across reads and writes, each followed by
       a further reset and an access in the first ``pclk`` cycle after it,
       an APB reset at 80 offsets across writes with an access right after
       it, and both resets at 40 offsets across reads.
   * - unknown start values
     - ``tests/fourstate``
     - Icarus from all registers unknown, both resets at their minimum
       lengths: no control output is unknown after the resets.
