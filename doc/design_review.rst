Design review
=============

The architecture plan was reviewed against the customer's requirements before
design work started, by working concrete cases through it. Findings R1 to R12
come from the first review, S1 to S6 from a second one, and T1 to T5 from the
review of the SRAM clock gates of release 1.1, which changed the partitions'
clock trees. Each was fixed in
the plan or the specification, and no requirement was eased. A cover marked
"planned" names a test or run that does not exist yet, and one marked "not
run" names a test that is written but has no recorded run. The others pass:
the bench runs named here are the twelve runs of the top-level testbench, all
passing (``tb/run_bench.sh`` and the sign-off bench check recorded in the
mutants and coverage run record), the partition benches are the six runs of
each partition's own bench in its sign-off, and the unit tests are those
under ``tests/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Bin 2 of a 17-subcarrier symbol closes at the next ``ds_sos``, and
       bin 0 of a one-subcarrier symbol closes one cycle later, both in the
       even bank. With read and write slots fixed by cycle parity the second
       write lands at edge 10 or is lost.
     - serious
     - Banks arbitrated every cycle. Writes at edge 8, reads at edge 4 or 5,
       a bin still in flight takes the bypass and skips its read.
     - Exhaustive check of every pattern of closes with gaps of one to five
       cycles (``tests/accum``, 3.4 million patterns, both field layouts),
       ``short_symbols`` run, the ``short`` and ``free`` runs of the
       partition benches, which sign off each partition
   * - R2
     - ``rst_n`` falls after the core has acknowledged a read but before the
       bridge has seen it. The bridge completes from a stale acknowledge, or
       the core serves the request again, or never serves it.
     - serious
     - Request detector resets to "seen", a transfer pending across a core
       reset ends with ``apb_slverr``, held read data has no reset.
     - ``core_reset`` run with a reset in each cycle of a read and a write,
       ``tests/top`` APB test (80 reset offsets)
   * - R3
     - ``rpt_ready`` drops for one cycle. A registered ready is a cycle late,
       so a beat is lost or taken twice.
     - serious
     - ``rpt_ready`` is the one unregistered partition input and drives the
       report register enable.
     - ``stalls`` run checking every beat once, estimator unit test with
       four ready patterns, flat timing of release 1.0 (setup into the
       estimator +126.1 ps at SS, hold +0.4 ps at FF)
   * - R4
     - A 255-symbol window needs 34 bits of signal power, 42 of residual
       power and 11 of count, 87 bits in a 64-bit word.
     - serious
     - Word layout, rounding and shifts fixed in the specification, results
       within one quarter-dB step over the stated range.
     - Model test at 255 symbols (worst 0.59 steps), ``long_window`` run
   * - R5
     - Slice pin at 175 ps with sinks at 220 to 300 ps, estimator pin at
       225 ps with the same spread. Every budget holds, yet the skew is
       130 ps. The top's registers had no budget.
     - serious
     - One target arrival T for every sink, pin budget T minus the measured
       internal mean, spread 50 ps, top registers on a delayed branch.
     - Flat timing of release 1.0: design skew 76.8 ps at SS, every group
       within 25 ps of its budget, hold +0.4 ps at FF (release 1.0 record,
       "Clock latency budget" document)
   * - R6
     - The estimator's west edge needs over 360 pins, the 14 um spine reaches
       about 250 pin slots.
     - moderate
     - Interface spread over about 60 um of the edge, read data above and
       below the spine on free M6 over slices 1 and 3.
     - Pin placement of the top, global route of top runs 9 and 10 without
       overflow
   * - R7
     - Cover codes of one bit per symbol and eight full generators come to
       about 14,500 cells before the rest of the top.
     - moderate
     - 16-bit cover codes indexed by symbol mod 16, short converter pipeline,
       one generator synthesized first.
     - First synthesis: 2,230 cells a generator, 28,851 for the top's own
       logic against 12,000 estimated. The estimate is missed, and the spine
       grew from 14 to 25.92 um to hold it (top floorplan run record)
   * - R8
     - Interference power spans 93 dB in residual units, the 8-bit field
       holds 63.75 dB and had no reference.
     - minor
     - INT counted below the bin's signal power, MC defined from the same
       powers.
     - Model test and ``saturation`` run at both ends
   * - R9
     - The close of the partial bin before a window rides on the window's
       opening ``ds_sos``. Flagged by the carrier, every window gets that bin
       and misses its own last one.
     - minor
     - Each close carries the window flag of its own bin, latched at its
       first used subcarrier.
     - ``window_edges`` run
   * - R10
     - A strobe in the first cycle after a core reset is taken while the
       banks are cleared, and bin 0's first update meets the clearing.
     - minor
     - Strobes dropped and counted during clearing and readout, the core
       counts as in reset until clearing ends.
     - ``strobes`` run and a strobe in the first cycle after reset
       (``core_reset`` run)
   * - R11
     - A flip-flop behind a gate enabled by ``in_valid`` keeps a random value
       through a synchronous reset and later drives an SRAM write enable.
     - minor
     - Every gate enable is forced on while its domain's reset is asserted.
     - Four-state reset simulation of the RTL (``tests/fourstate``),
       gate-level simulation of every level from three random starts and
       all ones (sign-off gatesim of slice run 12, estimator run 9 and top
       run 10)
   * - R12
     - An M6 strap wider than 0.032 um spans five to seven tracks, so it
       always covers a track of a one-in-three reservation.
     - minor
     - Reservation made as bands of free M6 tracks between the straps, shown
       free in the abstracts.
     - Floorplan check of the placed partitions (37.5% and 38.0% of M6
       left to the top), global route of top runs 9 and 10 without
       overflow, with the top's signal routes on the free bands
   * - S1
     - Zadoff-Chu phase taken modulo N is wrong for even lengths. With
       N = 3840, u = 7 and n = 33 the phase is off by pi.
     - serious
     - Phase kept in steps of pi/N modulo 2N, with cf = N mod 2.
     - Model test against directly computed exponentials, ``zc_lengths``
       run, generator unit test (N = 3840, u = 7 among others)
   * - S2
     - A pattern register written during a window has no defined effect.
     - moderate
     - Pattern writes refused with ``apb_slverr`` while ARMED or ACCUM, a
       strobe while a generator rebuilds is dropped and counted.
     - Register unit test (``tests/top``), ``strobes`` run with a strobe
       swept across a pattern write
   * - S3
     - ``apb_ready`` dropped asynchronously by a core reset lets the master
       and the bridge disagree on whether a transfer ended.
     - serious
     - ``core_busy`` synchronized into ``pclk``, ``apb_ready`` from a
       ``pclk`` flip-flop that the bridge state follows.
     - ``core_reset`` and ``both_resets`` runs
   * - S4
     - A window with no symbols has no defined end and can hang the engine.
     - moderate
     - A strobe with ``mac_sym_count`` = 0 is dropped and counted, bin 0 is
       always reported with fields defined for n = 0.
     - ``saturation`` run
   * - S5
     - Port delays had no stated arrival of the outside clock.
     - moderate
     - Port delays count from the mean clock arrival at the registers, so
       the chip delivers ``clk`` early by T. Stated in the constraints and
       the integration notes.
     - Early sign-off of each level's constraints (passes), port budgets in
       the full sign-off timing runs of slice run 12, estimator run 9 and
       top run 10 (sdc check passes)
   * - S6
     - The clock budget left out the SRAMs' internal clock latency.
     - minor
     - Each SRAM clock pin aims at T minus the macro's internal latency at
       each corner. The fakeram views have no internal clock network and
       their clock-to-output includes it, so the term is 0 for them.
     - Flat timing of top run 10, which counts every SRAM clock pin among
       the sinks of its partition (top clock budget record)
   * - T1
     - The ICGx1 of an SRAM gate drives the macro's 25 fF clock pin in about
       180 ps at SS. With the gate alone driving the pin, the first tree
       trial of the slice put every SRAM pin about 130 ps after the
       flip-flops' mean, past the 80 ps limit on spread, and the read data
       would come that much later into its one-cycle path to the write
       data.
     - serious
     - A BUFx4 beside the pin drives it from the gate. The gate's clock pin
       is held back from the tree builder and fed by a chain that brings
       the SRAM pin, behind gate and buffer, to the flip-flops' mean.
     - Tree log of each partition (FLW-0754), the sign-off clocks and slack
       checks of each partition, flat timing
   * - T2
     - The gate's enable is the access (``ce``), timed at the gate's clock
       pin, which now comes about 80 ps at SS ahead of the SRAM pin. In
       release 1.0 the slice's ``ce_in`` had 132 ps of setup slack at the
       SRAM pin, so the enable would keep about 50 ps less the gate's setup
       time if nothing else moved.
     - moderate
     - The chain is sized to the SRAM pin, so the gate is never later than
       the pin less its own delay. The routed slice gives the enable
       +93.0 ps at its worst gate, the estimator +141.8 ps.
     - Sign-off slack check of each partition, enable setup in the record
       of the release 1.1 candidate build
   * - T3
     - ``rpt_ready`` has no register at the estimator's pin, and its input
       delay counts from the design's mean clock arrival. At FF the
       estimator's sinks came 16 ps after that mean in release 1.0 (301.3
       against 285.0 ps), which the estimator's own run, counting from its
       own mean, did not see: flat hold was +0.4 ps into
       ``u_report/read_slot[1]``.
     - moderate
     - The estimator constraints time the ready's hold 25 ps early, the
       window that the clock budget gives a partition's mean.
     - Flat timing's boundary table (hold into ``u_est`` at FF)
   * - T4
     - The tree builder left one flip-flop of the slice (``ref_q_q[21]``) on
       a branch net, 50 ps ahead of the mean and 29 ps ahead of every other
       sink, which alone took the slice's spread to 79.5 ps against the
       80 ps limit.
     - moderate
     - After the tree, every flip-flop on a net that also drives buffers of
       the next level is moved down to a leaf net.
     - Tree log (FLW-0760), sign-off clocks check of each partition
   * - T5
     - A mutant that holds an SRAM gate's enable or test enable open changes
       no port, because the macro ignores a clock edge without ``ce_in``,
       so no bench can catch it.
     - minor
     - None in the design. Such survivors are listed as unobservable in the
       mutants record.
     - Mutant check of each level
