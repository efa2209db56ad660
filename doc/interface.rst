Interface
=========

``igs_top`` has four functional interfaces: the residual stream and the MAC
strobes on ``clk``, the report stream on ``clk`` and the APB register port on
``pclk``. Scan and the two resets complete the port list. This document gives
what can be seen at those ports and at the registers, and at the ports of the
two partitions, ``igs_slice`` and ``igs_est``. The arithmetic behind the
report fields and the window sequence are defined in the specification, and
the numbers here refer to it where they are not repeated.

Every synchronous input is sampled on the rising edge of its clock, and every
synchronous output changes after a rising edge of its clock.

Top-level ports
---------------

====================  =====  ===  =====  ============================================
port                  width  dir  clock  meaning
====================  =====  ===  =====  ============================================
clk                   1      in   none   core clock
rst_n                 1      in   async  core reset, active low
ds_valid              1      in   clk    a subcarrier is present this cycle
ds_res_i, ds_res_q    16+16  in   clk    residual I/Q, two's complement, LSB = 1/16
                                         of the decided point LSB
ds_dec_i, ds_dec_q    12+12  in   clk    decided point I/Q, two's complement
ds_index              13     in   clk    subcarrier index
ds_sos                1      in   clk    first subcarrier of a symbol (with
                                         ds_valid)
ds_excl               1      in   clk    excluded subcarrier or pilot
mac_win_start         1      in   clk    window start strobe (one cycle)
mac_sym_count         8      in   clk    symbols in the window, with the strobe
rpt_valid             1      out  clk    report beat valid
rpt_data              64     out  clk    report beat
rpt_last              1      out  clk    last beat of a window's report
rpt_ready             1      in   clk    report sink ready
pclk                  1      in   none   APB clock
presetn               1      in   async  APB reset, active low
apb_sel               1      in   pclk   APB select
apb_enable            1      in   pclk   APB enable (access phase)
apb_write             1      in   pclk   1 for a write
apb_addr              12     in   pclk   byte address
apb_wdata             32     in   pclk   write data
apb_rdata             32     out  pclk   read data, valid with apb_ready on a read
apb_ready             1      out  pclk   APB ready, from a pclk flip-flop
apb_slverr            1      out  pclk   APB error, valid with apb_ready
scan_en               1      in   clk    scan shift enable
scan_in               13     in   clk    scan chain inputs (shift mode)
scan_out              13     out  clk    scan chain outputs (shift mode)
====================  =====  ===  =====  ============================================

``scan_en`` must be 0 in functional operation.

Reset as seen at the ports
--------------------------

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 3 ``pclk`` cycles
for ``presetn``, with both clocks running. They hold alone and together, from
any start state.

After ``rst_n`` rises the core first clears its banks and stays "in reset" for
every port. At the ports the end of this lies between the 258th and the 272nd
rising ``clk`` edge after ``rst_n`` rises. Before that interval the stream is
ignored, strobes are dropped and APB transfers wait. After it everything is
taken normally. Inside the interval either can happen, so a check either keeps
the stream and strobes idle there or accepts both outcomes. A strobe dropped
while the core is still clearing adds to ``STROBE_DROPS``. An APB transfer
started at any time after the reset waits until clearing has ended, so the
completion of the first transfer after a core reset also shows that the core
is out of reset.

The APB side has no clearing. A transfer whose setup phase is sampled on any
``pclk`` edge after ``presetn`` rises is served. On the first two edges the
bridge's reset synchronizer still holds the reset, so such a transfer can take
up to three wait states more than the figures under `APB transfer`_.

Residual stream and MAC strobes
-------------------------------

The demodulator sends one subcarrier per cycle with ``ds_valid`` = 1 and never
waits. ``ds_valid`` may drop between subcarriers. All ``ds_*`` fields other than
``ds_valid`` are ignored when ``ds_valid`` = 0, and ``mac_sym_count`` is read
only with ``mac_win_start``. How subcarriers form bins, how a strobe opens a
window and what is counted are given in the specification, sections "Stream
and bin rule" and "Window sequence". A strobe that is accepted or dropped in
each state is listed below under `Strobes in each state`_.

Report stream
-------------

For a window of B bins the report has ``LANES * B`` beats (2B with LANES = 2).
Bins go in order 0 to B-1, and for each bin beats l = 0 to LANES-1. Beat l
carries result bits [64l+63:64l] of the bin, that is patterns 4l to 4l+3.

=============  ===========================================
rpt_data bits  content of beat l
=============  ===========================================
[7:0]          INT of pattern 4l
[15:8]         MC of pattern 4l
[23:16]        INT of pattern 4l+1
[31:24]        MC of pattern 4l+1
[39:32]        INT of pattern 4l+2
[47:40]        MC of pattern 4l+2
[55:48]        INT of pattern 4l+3
[63:56]        MC of pattern 4l+3
=============  ===========================================

``rpt_last`` is 1 on beat (B-1, LANES-1) only. For example, a window whose
largest in-window close was bin 2 has B = 3 and sends six beats, patterns 0 to
3 of bin 0, patterns 4 to 7 of bin 0, and so on, with ``rpt_last`` on the sixth.

A beat transfers on a rising ``clk`` edge with ``rpt_valid`` and ``rpt_ready``
both 1. ``rpt_valid`` never falls before its beat transfers, except by a core
reset, and ``rpt_data`` and ``rpt_last`` are stable while it waits. The sink
may change ``rpt_ready`` in any cycle, and it need not wait for ``rpt_valid``.
``rpt_ready`` is not registered in the engine. It drives the enable of the
report output register, so a beat is never lost or repeated whatever the
pattern of ``rpt_ready``. With ``rpt_ready`` held at 1 the report (RO_REPORT)
takes at most ``LANES*B + 16`` cycles. ``WINDOWS`` counts one when the last beat transfers.

A core reset makes ``rpt_valid`` fall on the first edge of reset in the
estimator. Because ``rst_n`` passes the reset synchronizer and the estimator's
pin register, that is the second or third rising ``clk`` edge after ``rst_n``
falls. A beat that transfers on that edge or an earlier one has been
delivered, and the rest of the report is not sent. The APB
reset has no effect on the report.

APB transfer
------------

The port follows the usual APB protocol with wait states and an error
response, without byte strobes or protection bits. A transfer has a setup
phase (``apb_sel`` = 1, ``apb_enable`` = 0) and an access phase
(``apb_enable`` = 1) that lasts until ``apb_ready`` = 1. The master holds
``apb_sel``, ``apb_write``, ``apb_addr`` and ``apb_wdata`` stable until the
transfer completes. ``apb_rdata`` and ``apb_slverr`` are valid only in the
cycle with ``apb_ready`` = 1. Every transfer completes (``apb_ready`` high for
one ``pclk`` cycle) exactly once.

The bridge starts the core access on the first rising ``pclk`` edge at which
``apb_sel`` is 1, the acknowledge of the previous access has been seen low and
``core_busy`` is not seen. The access then passes two synchronizers, one into
``clk`` and one back into ``pclk``, so the number of wait states depends on the
spacing of transfers. With ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz and the
core out of reset:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - case
     - wait states
   * - at least one idle ``pclk`` cycle after the previous transfer
     - 3
   * - setup phase right after the previous transfer completes
     - 4
   * - core in reset or clearing (``core_busy`` seen)
     - as many as needed, then 3 more after it is seen low, so the transfer
       completes by the eighth ``pclk`` edge after the 272nd ``clk`` edge
       after ``rst_n`` rises

A transfer ends with ``apb_slverr`` = 1 in these cases, and with 0 otherwise:

==========================================  =======================================
case                                        outcome
==========================================  =======================================
unmapped address, read                      ``apb_rdata`` = 0
unmapped address, write                     ignored
write to a read-only register               ignored
write to a PATk_LEN whose [11:0] is 0 or 1  refused, no effect
write to any pattern register while ARMED   refused, no effect
or ACCUM
transfer pending across a core reset        may or may not have taken effect,
                                            ``apb_rdata`` not defined
==========================================  =======================================

An address with ``apb_addr[1:0]`` other than 0 is unmapped. Reads never have a
side effect.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. Bits that a
field table does not list read 0, and writes to them are ignored.

=======  ============  ====  ==========  ====================================
offset   name          acc   reset       fields
=======  ============  ====  ==========  ====================================
0x000    ID            RO    0x16570208  [31:16] 0x1657, [15:8] LANES,
                                         [7:0] P
0x004    CTRL          RW    0           [0] EN: strobes are accepted
0x008    STATUS        RO    see below   [0] clearing, [1] idle, [2] armed,
                                         [3] accumulating, [4] done,
                                         [5] readout (RO_READ), [6] report
                                         (RO_REPORT), [7] all generators
                                         ready
0x00C    STROBE_DROPS  RW1C  0           [15:0] counter (write clears)
0x010    SUBC_DROPS    RW1C  0           [15:0] counter
0x014    INDEX_ERRORS  RW1C  0           [15:0] counter
0x018    WINDOWS       RW1C  0           [15:0] reports completed (last
                                         beat taken), counter
0x01C    LAST_BINS     RO    0           [9:0] B of the last window whose
                                         readout has started
0x020    REVISION      RO    0           [3:0] metal revision
0x100+   PATk_ROOT     RW    1           [11:0] u          (k*16 + 0x100)
0x104+   PATk_LEN      RW    3           [11:0] N, 2..4095 (a write whose
                                         [11:0] is 0 or 1 is refused with
                                         apb_slverr)
0x108+   PATk_SCALE    RW    2796203     [22:0] round(2^23/N)
0x10C+   PATk_COVER    RW    0           [15:0] cover code
=======  ============  ====  ==========  ====================================

The control page takes 0x000 to 0x020. Pattern k runs from 0 to P-1 (0 to
7), so the pattern registers take 0x100 to 0x17C. Every other address is
unmapped, 0x024 to 0x0FC among them. "RW1C" here means that any write
clears, whatever the data.

Side effects and details:

==============  ============================================================
register        behavior
==============  ============================================================
CTRL            EN = 1 lets strobes be accepted. Clearing EN affects only
                later strobes. An armed or running window, its readout and
                its report go on.
STATUS          Bits 0 to 4 show the sequencer state (CLEAR, IDLE, ARMED,
                ACCUM, DONE), and exactly one of them is set. Bits 5 and 6
                show the readout state. Because transfers wait during
                clearing, bit 0 always reads 0, and the first read after a
                core reset returns 0x00000082. Bit 5 rises up to two cycles
                after bit 4 falls, so STATUS can show IDLE without bit 5 in
                between.
counters        16 bits, saturating at 65535. A write of any value clears
                the counter.
STROBE_DROPS    counts each strobe that is not accepted
SUBC_DROPS      counts each used subcarrier of bin 512 or above
INDEX_ERRORS    counts each index check failure
WINDOWS         counts each report whose last beat has transferred
LAST_BINS       set to B when the window's readout starts
REVISION        The metal revision, 0 in this release. A die whose fix
                changed the metal layers only reads another value, so
                software can tell such dies apart from the first. The value
                is wired in and reads the same after every reset. A write
                ends with ``apb_slverr`` = 1 and is ignored, as for every
                read-only register.
PATk_*          A write that is taken makes generator k rebuild, and it is
                not ready for at most 32 ``clk`` cycles (STATUS bit 7 is 0
                meanwhile). A refused write changes nothing and starts no
                rebuild. SCALE must be written as round(2^23/N) for the
                value in LEN, and nothing checks it.
==============  ============================================================

All registers return to their reset values on a core reset. The APB reset
changes none of them.

Requests that meet
------------------

This section lists every pair of requests that can meet on one address, bank
or resource, and the outcome. Where the order is free, either outcome shown is
correct and a check must accept both.

Two updates of one lane within the bypass window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin rule closes at most one bin per cycle, so two updates of one lane are
at least one cycle apart. The bypass window is five cycles. The estimator's
power word follows the same rules.

=====================  ====================================================
case                   outcome
=====================  ====================================================
same bin               later update adds to the earlier one's sum (bypass),
                       no read; both writes land; the final word holds both
same bank, other bin   each reads (edge 4, or edge 5 if a write holds 4) and
                       writes at edge 8; independent results
other bank             independent
=====================  ====================================================

For example, a symbol with 17 used subcarriers followed by a symbol with one
used subcarrier and then another ``ds_sos`` closes bin 2 and then bin 0 of the
even bank one cycle apart. Both updates land within the 8-cycle latency, and
the report shows each bin with its own sum. Runs of such short symbols, where
bin 0 closes at every ``ds_sos``, give same-bin updates back to back, and the
report shows the full sum.

Readout against accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Readout and accumulation never use a bank at the same time, so no order needs
to be defined. Readout starts at least 8 cycles after the closing ``ds_sos``
left the bin rule, when every write of the window has landed. No new window can
be accepted until RO_READ has ended, because a strobe is dropped from the
cycle the sequencer starts a readout to the end of RO_READ. Closes outside a
window write nothing. The next window therefore writes its first word after the
readout has read and cleared the last word of the previous one.

The same holds for the other users of the banks. Clearing after a core reset
ends before any strobe can be accepted. The readout's clearing write of a word
goes in the bank's next cycle, and requests to one slice are at least two
cycles apart. The result banks are written in RO_READ and read in RO_REPORT,
and a new readout waits for RO_IDLE.

Strobes in each state
~~~~~~~~~~~~~~~~~~~~~

The sequencer and the readout are two state machines. A strobe is accepted only
with the sequencer in IDLE and the readout in RO_IDLE or RO_REPORT. In every
other state it is dropped and counted, and the window in progress carries on.

=========  ===================================================================
state      strobe
=========  ===================================================================
CLEAR      dropped and counted, except that a strobe on the first four
           ``clk`` edges after ``rst_n`` rises may go uncounted
IDLE       accepted if CTRL.EN = 1, every generator is ready,
           ``mac_sym_count`` is not 0 and the readout is not in RO_READ,
           else dropped and counted
ARMED      dropped and counted, the armed window is unchanged
ACCUM      dropped and counted, the window runs on
DONE       dropped and counted
RO_READ    dropped and counted (including the cycles between the sequencer
           starting the readout and the estimator reporting it)
RO_REPORT  accepted under the IDLE conditions, and the new window
           accumulates while the report streams, with its readout waiting
           for RO_IDLE. A strobe sampled on or after the ``clk`` edge that
           raises ``rpt_valid`` for the report's first beat meets RO_REPORT.
=========  ===================================================================

Other meetings of a strobe:

==========================================  ====================================
meeting                                     outcome
==========================================  ====================================
``ds_sos`` in the same cycle                if the strobe is accepted, that
                                            ``ds_sos`` does not open the window
``ds_sos`` that ends a window, same cycle   dropped (ACCUM)
a pattern write                             order free, but never both: the
                                            write is refused (strobe first) or
                                            taken with the strobe dropped
                                            (write first or same core cycle)
a CTRL write                                order free, the strobe sees the
                                            old or the new EN
an internal state change (DONE to IDLE,     order free within the durations of
end of RO_READ, end of clearing)            the specification, section "Window
                                            sequence"
==========================================  ====================================

APB accesses against window events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - meeting
     - outcome
   * - pattern write while ARMED or ACCUM
     - refused with ``apb_slverr``
   * - pattern write with the sequencer in IDLE or DONE
     - taken, generator rebuilds
   * - pattern write and window opening or closing
     - order free, the write is taken or refused by the state it meets
   * - counter clear against an event
     - An event sampled before the clearing transfer's setup phase is
       cleared, and one sampled after its ``apb_ready`` counts. An event
       sampled at the ports during the clearing transfer is counted before
       or after the clear, so the counter then reads 0 or 1.
   * - counter increment at 65535
     - stays 65535
   * - CTRL.EN cleared while ARMED, ACCUM or DONE
     - the window completes and is reported, later strobes drop
   * - read of a counter, STATUS or LAST_BINS while it changes
     - order free, the old or the new value

Resets during traffic
~~~~~~~~~~~~~~~~~~~~~

A core reset alone, during an APB transfer:

=======================================  ========================================
where the transfer stands                outcome
=======================================  ========================================
setup seen, no request yet (waiting)     waits, served after clearing
request raised, acknowledge not seen     ends with ``apb_slverr`` = 1, may or may
when ``core_busy`` is seen               not have taken effect
acknowledge seen first or in the same    completes normally, the access took
``pclk`` cycle as ``core_busy``          effect before the reset
=======================================  ========================================

A transfer whose request goes up after ``rst_n`` falls but before the bridge
sees ``core_busy`` is pending and ends with ``apb_slverr`` = 1. A pending
transfer sees ``apb_ready`` no later than the fifth rising ``pclk`` edge after
``rst_n`` falls. The core never serves a request after its reset unless it has
seen the request low first, so no access is performed twice.

An APB reset alone, during a transfer, returns the bridge to idle with
``apb_ready`` low, and the transfer is abandoned. If the request had gone up,
the core performs the access exactly once and the result is discarded, so an
abandoned write may have taken effect. After the reset the bridge raises no
request until it has seen the acknowledge low, so the next transfer may take
up to three wait states more than usual.

Both resets together leave the bridge idle and the core clearing. The first
transfer afterwards waits until clearing has ended.

A core reset during a window or a report loses the window and the report, and
the pattern registers and counters return to their reset values. An APB reset
has no effect on the stream, the windows or the report.

Partition ports
---------------

Every partition input is registered at the pin (edge 3 for the stream), except
the estimator's ``rpt_ready``. Every partition output comes from a flip-flop.

``igs_slice`` (4 copies; LANES lanes):

================  =====================  =======  ================================
port              width                  dir      meaning
================  =====================  =======  ================================
clk, rst_n        1                      in
scan_en           1                      in
scan_in/out       2                      in/out   two chains (RTL: out tied 0)
in_valid          1                      in       used subcarrier, bin < 512
in_res_i/q        16                     in       residual
in_last           1                      in       this subcarrier closes its bin
in_flush          1                      in       the open partial bin closes;
                                                  excludes this cycle's data
in_bin            9                      in       bin of the close (with last or
                                                  flush)
in_win            1                      in       window flag of the closing bin
ref_i, ref_q      12*LANES               in       lane l at [12l+11:12l]
rd_en             1                      in       read and clear request
rd_bin            9                      in
rd_lane           LANE_BITS              in
rd_data           64                     out      word of the request sampled at
                                                  the pin on edge t, from a
                                                  register updated at edge t+2
================  =====================  =======  ================================

Requests to one slice are at least two cycles apart. The word read is cleared
(written 0) in the bank's next cycle.

``igs_est`` (1 copy):

==================  =========  ===  ================================================
port                width      dir  meaning
==================  =========  ===  ================================================
clk, rst_n          1          in
scan_en             1          in
scan_in, scan_out   2          in,  two chains
                               out
in_valid            1          in   used subcarrier, bin < 512
in_res_i/q          16         in   residual
in_dec_i/q          12         in   decided point
in_last, in_flush   1          in   as on the slice
in_bin              9          in   as on the slice
in_win              1          in   as on the slice
rd_en               1          out  read and clear request, to all four slices
rd_bin              9          out  bin of the request
rd_lane             LANE_BITS  out  lane of the request
rd_data             256        in   slice k on [64k+63:64k]
win_start           1          in   pulse, readout of a window starts
win_bins            10         in   B, 1 to 512, with win_start
st_clear_done       1          out  bank clearing after reset has ended
st_readout          1          out  readout in RO_READ
st_report           1          out  readout in RO_REPORT
rpt_valid           1          out  as at the top
rpt_data            64         out  as at the top
rpt_last            1          out  as at the top
rpt_ready           1          in   not registered, enables the report output
                                    register
==================  =========  ===  ================================================

``rd_en``, ``rd_bin``, ``rd_lane`` and the ``rpt_`` outputs come from
flip-flops. From an estimator request register updated at edge t0, the slice
samples it at t0+1 and drives ``rd_data`` from t0+3, and the estimator samples
``rd_data`` at t0+4.

Inputs a partition takes
~~~~~~~~~~~~~~~~~~~~~~~~

A partition does not rely on the bin rule itself. Its accumulators take any
sequence of in-window closes (``in_last`` or ``in_flush`` with ``in_win`` = 1)
that keeps these rules, with the bins in any order:

* at most one close in a cycle.
* at most two distinct bins of one bank close within any eight consecutive
  cycles.
* when one bin closes twice within five cycles, no other bin of the same bank
  closes in the five cycles after the later close.

The bin rule keeps all three (specification, section "Accumulate pipeline").
For example, bin 3 and then bin 5 may close four cycles apart, which the bin
rule never does. Bin 5 then reads its word at edge 5, because the write of
bin 3 holds the odd bank at edge 4. A close covers the used subcarriers
(``in_valid`` = 1) since the previous close, one to eight of them. A last
close includes the subcarrier of its own cycle and a flush does not. Closes
with ``in_win`` = 0 update nothing and need not keep the rules.

Let F be the rising edge on which the partition's pin register first samples
``rst_n`` = 0, and R the edge on which it first samples 1 again. Inputs
sampled on edges F+1 to R are ignored. The banks are then cleared, and the
last clearing write lands on edge R+256, on which the estimator's
``st_clear_done`` rises.
On edges R+1 to R+255 a partition must sample no used subcarrier, close,
request or ``win_start``. From edge R+256 on every input is taken.

Readout and accumulation do not overlap at the partition pins either. A
slice samples no in-window close on the edges from four before the first
request of a readout up to its last request. The estimator samples none from
four edges before the edge that samples ``win_start`` until ``st_readout``
falls. ``win_bins`` (1 to 512) is read only with ``win_start``. A
``win_start`` is taken when ``st_readout`` and ``st_report`` are both 0 after
the edge that samples it, and is ignored otherwise.

Outputs in every cycle
~~~~~~~~~~~~~~~~~~~~~~

Every partition output counts in every cycle from edge F+1 of a reset on,
whether or not it carries a transfer. The table gives its value outside
transfers, and the few cycles in which it is not defined.

=================  =============================================================
output             value
=================  =============================================================
``rd_data``        The word of the last answer. It changes only on edge t+2 of
(slice)            a request and holds until the next answer. On edges F+1 to
                   R the reset loads it from a bank that is not read, so its
                   value is not defined, and it holds that value from edge R
                   until the first answer after the reset.
``rd_en``          1 for one cycle per request, only while ``st_readout`` is 1,
                   and 0 otherwise. The requests of a readout go in the order
                   bin 0 lane 0, bin 0 lane 1, bin 1 lane 0 and so on up to bin
                   B-1 lane LANES-1, each exactly once.
``rd_bin``,        Change only on an edge that raises ``rd_en``, so between
``rd_lane``        requests and after the readout they hold the bin and lane of
                   the last request. Not defined after a reset until its first
                   request.
``st_clear_done``  0 on edges F+1 to R+255, then 1 until the next reset.
``st_readout``     Rises together with the first request, on the edge after
                   the one that samples an accepted ``win_start``. Falls on the
                   edge that writes the last result word, within the bounds of
                   the specification, section "Window sequence".
``st_report``      Rises on the edge on which ``st_readout`` falls and falls
                   on the edge on which the last beat transfers. The two are
                   never 1 together.
``rpt_valid``      1 only while ``st_report`` is 1.
``rpt_last``       0 whenever ``rpt_valid`` is 0.
``rpt_data``       Not defined while ``rpt_valid`` is 0. It then shows an old
                   entry of the beat buffer.
``scan_out``       Not defined in functional mode.
=================  =============================================================

From edge F+1 until a ``win_start`` is taken after clearing, ``rd_en``,
``st_readout``, ``st_report``, ``rpt_valid`` and ``rpt_last`` are 0.

Scan chains
~~~~~~~~~~~

=============  ================================
top chain      owner
=============  ================================
2k + c         chain c (0 or 1) of slice k
8, 9           estimator chains 0 and 1
10, 11         top, ``clk``
12             top, ``pclk``
=============  ================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Each chain stays inside
one partition or the top, on one clock.
