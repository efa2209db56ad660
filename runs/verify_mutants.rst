Mutants and coverage of the top-level testbench
===============================================

We ran the bench, mutant and coverage checks of ``signoff`` 1.6d on the RTL,
first with the twelve runs as they stood (runs "before") and then with the
added checks described below (runs "after"). Every figure here comes from
``signoff run ... --only`` with its own output folder under
``build/verify/``. The partition configurations (``igs_slice``, ``igs_est``)
simulate the top-level bench with the mutant inside ``u_slice_0`` or ``u_est``
and use the workload run alone.

Results
-------

==================================  ====================  ====================  =======
item                                before                after                 bar
==================================  ====================  ====================  =======
``igs_top`` mutants, all            26 of 30              28 of 30              26
``igs_top`` mutants, control        18 of 20              19 of 20              14
``igs_slice`` mutants, all          21 of 30              27 of 30              26
``igs_slice`` mutants, control      7 of 20               12 of 20              14
``igs_est`` mutants, all            25 of 30              28 of 30              26
``igs_est`` mutants, control        11 of 20              13 of 20              14
``igs_top`` line coverage           99.61% (1282/1287)    100% (1283/1283)      90%
``igs_top`` branch coverage         99.41% (848/853)      100% (846/846)        90%
``bench_symbol_cycles``             3840                  3840                  3840
==================================  ====================  ====================  =======

The "after" runs are ``mut2``, ``mut_slice2``, ``mut_est2``, ``cov1`` and
``bench2``. The tool's own lines::

    PASS  mutants      2 of 2 items passed, 486 s                      (igs_top)
    FAIL  mutants      1 of 2 items passed, 321 s                      (igs_slice)
            fail control: 60 % (at least 70), 12 of 20 caught
    FAIL  mutants      1 of 2 items passed, 329 s                      (igs_est)
            fail control: 65 % (at least 70), 13 of 20 caught
    PASS  coverage     6 of 6 items passed, 67 s
    PASS  bench        16 of 16 items passed, 45 s
    figures: bench_symbol_cycles=3840 bench_workload_end_ns=51984

In the first bench run (``bench``) the twelve runs passed, but the check
failed on three rows of the pending list for ``apb_reset``, ``core_reset``
and ``both_resets`` ("nothing fails under the pending row"). Those rows were
gone by the time of ``bench1``. The twelve runs take about 6 s together with
``tb/run_bench.sh``.

Added checks
------------

None of the top-level bench's runs ever moved an accumulator read to its
second slot, so ``igs_accum`` lines 116 and 240 were not covered and several
bypass and slot mutants of the partitions survived. The partition
configurations only see the workload run, which sends long symbols with no
close of one bin within five cycles of another in the same bank.

================  =======================  ====================================================
check             runs                     what it shows
================  =======================  ====================================================
short symbols     short_symbols, workload  A window of a 60-subcarrier symbol and short symbols
                                           (gaps of one to five cycles between closes of bin 0,
                                           with and without a close of bin 1 between, and a
                                           flush of bin 2 four cycles before bin 0). The same
                                           data with eight idle cycles before each ``ds_sos``
                                           must give the same 16 beats. In the workload run a
                                           core reset first cuts such a window after its long
                                           symbol, and one used subcarrier is sent ahead of the
                                           next ``ds_sos``.
result windows    saturation, workload     19 windows of M symbols with L equal subcarriers from
                                           ``ds_sos`` and ``ROOT`` = 0, so the reference is
                                           (2047, 0) and the cover codes give each pattern its
                                           own sum (0 to 2^30). Beats computed from the
                                           specification's formulas.
strobe sweep      strobes                  A strobe swept in clk steps across a ``PAT3_COVER``
                                           write. The first strobe that does not win must be
                                           dropped with the write taken.
early subcarrier  core_reset               After a mid-window core reset, one used subcarrier
                                           ahead of the case's first ``ds_sos`` must leave the
                                           report unchanged (bin 0, window flag 0).
================  =======================  ====================================================

The extra checks in the workload run follow the measured stream and run with
report stalls. The bench prints ``FIGURE workload_end_ns`` where the measured
stream ends, which a ``[power]`` window can name so that power is taken from
the workload alone.

Survivors and the checks that caught them
-----------------------------------------

=======  ======================================================  ==============================
config   place and change                                        caught afterwards by
=======  ======================================================  ==============================
top      ``igs_top.v:162`` ``u_seq.pattern_write`` stuck at 0    strobe sweep (strobes)
top      ``igs_est_math.v:166`` ``square_q_ll[13]`` stuck at 0   result windows (saturation)
top      ``igs_input.v:92`` ``position == 0`` inverted           early subcarrier after the
         (``first_of_bin``)                                      reset (workload)
slice    ``igs_accum.v:64``, ``:66``, ``:157``, ``:191``,        short symbols (workload)
         ``:207`` bypass match and distance
slice    ``igs_accum.v:94``, ``:98`` read slot choice            short symbols (workload)
slice    ``igs_accum.v:171``, ``:178`` clearing address and      reset before short symbols
         ``clear_done``, ``igs_slice.v:38`` reset                (workload)
est      ``igs_accum.v:98``, ``:157`` read slot choice           short symbols (workload)
est      ``igs_est_math.v:135`` shift constant, ``:153`` zero    result windows (workload)
=======  ======================================================  ==============================

Survivors that the ports do not show
------------------------------------

These remain after the last runs. We read the RTL at each place to see what
the mutant changes, and in each case the ports and registers stay as the
specification requires for every input.

* ``igs_accum.v:92`` ``slot_b_read_1`` stuck at 0 (top). The odd bank never
  reads in its second slot, since two different odd bins never close four
  cycles apart (see the coverage exclusion below).
* ``igs_accum.v:80`` distance 4 coded as 6 (top). Every use of the distance
  tests bit 2, bit 0 or equality with 0 to 3, so 4 and 6 act alike.
* ``igs_est_readout.v:100`` ``power_capture`` reset to 1 (top). The power word
  is captured once more after reset, and every readout captures it again
  before the result pipeline uses it.
* Clock gate enables held open: ``igs_clock_gate.v:9`` at
  ``u_gate_early_sum``, ``igs_slice_lane.v:50`` (``u_gate_partial``, two
  mutants), ``igs_slice_lane.v:171`` (``u_gate_closed``),
  ``igs_accum.v:191`` (``load_early_sum`` without ``ev_valid``),
  ``igs_est_power.v:157`` (reset term of ``u_gate_sum``, whose registers have
  no reset) and ``igs_est_readout.v:135`` and ``:148`` (``shift``). Each extra
  load happens on the same edge as, or after, the one use of the register.
* Redundant read paths: ``igs_accum.v:60`` (``write_zero`` in
  ``stage4_valid``, slice and estimator), ``:88`` (``need_read`` without
  ``ev_valid``), ``:112`` (two extra read enables of the odd bank),
  ``:178`` (one extra zero write to address 0 after clearing) and ``:207``
  (``read_sum`` loaded for distance 1, which never uses it). A bank's read
  data is taken only in the cycle after its own access, so extra reads change
  nothing, and an extra bypass match reads the word the bypass would give.
* Result bank enables ``igs_est_report.v:87`` and ``:96``. The read data is
  taken one cycle after the read, so an extra read of the other bank is never
  used.
* ``igs_slice.v:80`` and ``:123``, reset values of ``rd_en_q`` and
  ``rd_pending``. They act only while the slice is in reset, when the banks
  are not written and ``rd_data`` is not sampled.
* ``igs_accum.v:286`` ``last_write_data[20]`` stuck at 0 (estimator). This is
  bit 20 of the residual sum on the distance-5 bypass. It is observable, but
  only where that bit lies among the nine leading bits of R and moves MC by a
  step. No check sets that up yet.

The partition control bars (14 of 20) are therefore not met, at 12 and 13.
Only ``igs_accum.v:286`` of the survivors above is reachable at the ports.

Coverage exclusions
-------------------

Three exclusions went into ``signoff/igs_top.toml``, each matching code that
no input reaches (2, 4 and 1 points):

* ``igs_accum.v:103``, the schedule error. The bin rule leaves one read slot
  free.
* ``igs_accum.v:117``, the odd bank's second read slot. Closes within five
  cycles of each other are of consecutive bins, or one of them is bin 0, so
  two different odd bins never close four cycles apart.
* ``igs_zc_sin.v:266``, the default of the sine table. The index is r or
  256 - r, at most 256.

Not run
-------

Gate-level simulation of the new checks was not run, because no final
netlist exists yet. The mutant draws were the default ones, and no other seed
was tried.

Partition benches
-----------------

The partition configurations simulate the top-level bench with the mutant
inside ``u_slice_0`` or ``u_est``, so a change in the accumulator's slot and
bypass logic shows only through the bin rule, the readout and the result
arithmetic. We added a bench at each partition's own pins, written from the
"Interface" document (section "Partition ports") and from the arithmetic and
the accumulate schedule of the specification, and listed it as an
``[[extra_bench]]`` of ``signoff/igs_slice.toml`` and ``signoff/igs_est.toml``.

Both benches hold the bin rule themselves. They send symbols of 1 to 4,096
used subcarriers with excluded and idle cycles between them, so every close
that reaches the pins is one the top can produce. Runs of one to three used
subcarriers a symbol follow a symbol that leaves a partial bin of 1 to 31
subcarriers, which gives flushes of bin 0 on every cycle or every few cycles,
a flush of bin 1, 2 or 3 followed by bin 0, and a last close followed by the
flush of the next bin, at gaps of one to five cycles. Bins outside a window
keep closing during every readout.

``tests/extra/slice_tb.sv`` computes each lane's product and pre-sum and keeps
the 32-bit sums of all 512 bins. It reads every bin of both lanes with
requests two to four cycles apart and compares ``rd_data`` after edge t+2
exactly, then reads again and expects zeros. The first requests after a reset
are sampled on the edge after the last clearing write. A reset is also
applied in mid-window and after part of a readout, followed by a readout
right after clearing and by short-symbol traffic.

``tests/extra/est_tb.sv`` keeps n, S and R of every bin and answers each
request as four slices would: the word goes on ``rd_data`` for the one cycle
that the estimator samples (t0+4) and is cleared, and noise is driven on
every other cycle. The bench computes INT and MC with the LG, QDB and HQ
definitions of the specification and checks every beat, ``rpt_last``, data
held while waiting, the RO_READ and RO_REPORT bounds and ``st_clear_done``.
Slice sums run from 0 to 2,138,050,560 in magnitude and the stream's
residual and decided values are drawn at every bit width, so each run reaches
every branch of INT and MC (it prints the count of each). Windows have B = 1
with and without closes, B = 512 from a 4,096-subcarrier symbol, and short
windows of B = 1 to 4. ``rpt_ready`` is held high, toggled every cycle,
random, low on the first beat, or stalled for 5 to 30 cycles. Resets fall in
a window, in RO_READ and in RO_REPORT.

The slice bench runs ``+test=mixed``, ``full`` and twice ``short``, and the
estimator bench twice ``+test=windows``, ``short`` and ``full``, each with its
own seed. Both have a watchdog, and each run simulates in well under a
second.

================================  =========  =========  ====
item                              verify2    verify3    bar
================================  =========  =========  ====
``igs_slice`` mutants, all        27 of 30   27 of 30   26
``igs_slice`` mutants, control    12 of 20   12 of 20   14
``igs_est`` mutants, all          29 of 30   29 of 30   26
``igs_est`` mutants, control      13 of 20   13 of 20   14
================================  =========  =========  ====

The "verify3" figures are from ``build/verify3/mut_slice2`` and
``build/verify3/mut_est2`` (``signoff run ... --only bench,mutants``). The
mutants check ran every run of the new benches without a mutant first, and
each passed::

    FAIL  mutants      1 of 2 items passed, 469 s                      (igs_slice)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent, 1 set aside)
    FAIL  mutants      1 of 2 items passed, 238 s                      (igs_est)
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

We also ran each new bench alone against every drawn mutant, using the
tool's own mutant builds (``+signoff_mutant=N``). The slice bench catches all
39 mutants that the two benches catch together, and the estimator bench all
42. The first estimator version missed ``igs_est_power.v:182`` (bit 20 of the
open residual sum on a flush), because its residuals were either full scale
or very small. Drawing the values at every bit width fixed that.

The bars were still not met after these runs.

Outputs in every cycle and free bin order
-----------------------------------------

A mutant that only loads a register early or reads a bank once more can show
at the pins only where the pins are defined between transfers. We wrote down
what every partition output carries outside its transfers and which inputs a
partition takes ("Interface", section "Partition ports"), from the RTL as it
stands, and the benches now check every output in every cycle:

* slice ``rd_data`` holds the last answer until the next one (9,000 to
  34,000 held cycles a run), and is not judged from a reset to its first
  answer.
* estimator ``rd_bin`` and ``rd_lane`` hold the last request, and the
  requests of a readout come in order, each exactly once.
* ``st_clear_done`` is 0 from the second edge of a reset to edge R+255 and 1
  from R+256 on. ``st_readout`` rises with the first request on the edge after
  ``win_start``, and ``st_report`` rises on the edge that ends RO_READ and
  falls on the edge that takes the last beat.
* ``rpt_last`` is 0 without ``rpt_valid``, and ``rpt_valid`` is 1 only in
  RO_REPORT. A ``win_start`` that comes while RO_READ or RO_REPORT runs on is
  ignored (160 to 1,100 a run).

The stimulus grew in two ways. Every input is random while the pin register
holds a reset, and the first close or request after a reset is sampled on
edge R+256, the edge of the last clearing write. In every run one reset is
followed there by a close of bin 511 in a window, so that the next readout has
B = 512. The new ``+test=free`` run of each bench closes bins in any order
under the close rule of the "Interface" document, in bursts over two even and
two odd bins one to five cycles apart, and in scripts that close two bins of
one bank four cycles apart (the later one then reads in the second slot) or
put another bin of the bank between two closes of one bin. It also resets
during clearing and at the start of RO_READ. Both benches check every
in-window close against the rule, those of the bin rule included, and print
how often each of these schedules occurred (the ``free`` runs give 37 to 73
reads of the odd bank in its second slot, the other runs none).

==================================  =========  =========  ====
item                                before     after      bar
==================================  =========  =========  ====
``igs_slice`` mutants, all          27 of 30   28 of 30   26
``igs_slice`` mutants, control      12 of 20   12 of 20   14
``igs_est`` mutants, all            29 of 30   29 of 30   26
``igs_est`` mutants, control        13 of 20   15 of 20   14
``igs_slice`` lines, branches       98.8%,     98.8%,     90%
                                    96.8%      98.4%
``igs_est`` lines, branches         99.7%,     99.7%,     90%
                                    99.5%      99.8%
==================================  =========  =========  ====

"Before" is the last sign-off of each partition (``build/signoff/``), whose
coverage figures are the top-level bench's alone. "After" comes from
``signoff run ... --only mutants`` and ``--only bench,coverage`` with their own
folders under ``build/mutants-work/``::

    OPEN  mutants      1 of 2 items passed, 360 s                      (igs_slice)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent, 1 set aside)
    FAIL  mutants      2 of 3 items passed, 394 s                      (igs_est)
            fail pending/control: nothing fails under the pending row igs_est:mutants:control: remove the row
            control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    PASS  bench        15 of 15 items passed, 290 s                    (igs_slice)
    PASS  coverage     3 of 3 items passed, 291 s
            lines 98.788 % (at least 90), 163 of 165 covered; not rtl/igs_accum.v:103, rtl/igs_accum.v:104
    PASS  bench        15 of 15 items passed, 415 s                    (igs_est)
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  bench        16 of 16 items passed, 72 s                     (igs_top)

The estimator's check now fails only because its pending row has nothing
under it. The tool adds that at a release only the design's own bench
counts, and by the top-level bench alone the control figures stay at 60% and
65%. The new catches come from the partition benches alone, because the top
can make neither a close on edge R+256 nor two bins of one bank four cycles
apart.

Mutants caught by the new checks:

======  ========================================  ==============================================
config  place and change                          caught by
======  ========================================  ==============================================
est     ``igs_accum.v:112``, ``slot_b_read_1``    ``free``: two odd bins four cycles apart. The
        inverted (control)                        later one loses its second-slot read and adds
                                                  to an undefined word.
est     ``igs_accum.v:60``, ``write_zero`` in     ``short`` and every other run: the close of bin
        ``stage4_valid`` inverted (control)       511 on edge R+256 takes the last clearing write
                                                  as an earlier close of its bin and adds the
                                                  stale write data left from the reset. In
                                                  ``free`` also another bin between two
                                                  closes of one bin, where the mutant reads in a
                                                  slot that a write holds.
slice   ``igs_accum.v:60``, ``write_zero`` stuck  ``short``: the close of bin 511 on edge R+256,
        at 0 in ``stage4_valid`` (all)            as above.
======  ========================================  ==============================================

Survivors
---------

We read the RTL at each survivor and, with the tool's mutant builds, ran the
new benches against it. Each one below changes no partition output in any
cycle in which the "Interface" document defines it, for any input that the
document allows, so no further test at the pins can catch it.

======  ========================================  ==============================================
config  place and change                          why no check at the pins can catch it
======  ========================================  ==============================================
slice   ``igs_slice.v:123``, ``rd_pending``       ``rd_data`` loads once more on the first edge
        reset to 1                                after the reset. From the reset to the first
                                                  answer ``rd_data`` holds a word of a bank that
                                                  was not read, which no specification can fix.
slice   ``igs_slice.v:80``, ``rd_en_q`` reset     A bank read during the reset and one more load
        to 1                                      of ``rd_data`` after it, in the same undefined
                                                  interval. The read writes nothing.
slice   ``igs_slice_lane.v:50``, enable of        The product registers load in every cycle. The
        ``u_gate_partial`` (control and all)      next stage takes them only on the edge after a
                                                  used subcarrier's own load, and three reset
                                                  edges bring both designs to one state.
slice   ``igs_slice_lane.v:171``, enable of       ``closed_i`` and ``closed_q`` load in every
        ``u_gate_closed``                         window cycle. The add takes them on the edge
                                                  after the close's own load, the earliest edge
                                                  of any extra load.
slice   ``igs_accum.v:191``, ``load_early_sum``   ``early_sum`` loads without a close. Its one use
        without ``ev_valid``, and SE of           is on the next edge, the same edge as any
        ``u_gate_early_sum`` (all)                extra load.
slice   ``igs_accum.v:207``, ``read_sum``         ``read_sum`` also loads for a close at distance
        loaded at distance 1                      1, on the edge on which the close before takes
                                                  it. Only the close that loads it reads it.
slice   ``igs_accum.v:88``, ``need_read``         Reads in cycles without a close. Read data is
        without ``ev_valid``                      taken only in the cycle after a read that a
                                                  close or a request made, and a second-slot flag
                                                  without a close does nothing.
slice   ``igs_accum.v:178``, ``write_enable``     One more zero write to address 0 after
        held a cycle after clearing               clearing. Every word is zero then, and no write
                                                  of a close can land before it. A request on
                                                  edge R+256 reads address 0 instead of its bin,
                                                  and both are zero.
est     ``igs_est_report.v:87`` and ``:96``,      Extra reads of the other result bank. The beat
        result bank enables                       buffer loads only from the bank of its own
                                                  read.
est     ``igs_est_readout.v:135`` and ``:148``,   The slice word also rotates in cycles without a
        ``shift`` stuck at 1                      pattern. The result pipeline takes it only with
                                                  a pattern valid, and a capture reloads it first.
est     ``igs_accum.v:112``, ``power_req``        An even power request also reads the odd bank.
        stuck at 1 in ``read_1``                  The word is taken from the bank that the
                                                  request clears, and no close meets a readout.
est     ``igs_est_power.v:157``, reset term of    The open sums get no clock in reset. After
        ``u_gate_sum`` (all)                      reset the bin starts empty, and its first
                                                  subcarrier restarts them.
======  ========================================  ==============================================

The outputs between transfers are held registers in this RTL (``rd_data``
and the report output register are clock-gated, and ``rpt_data`` shows an old
buffer entry when no beat is valid), so an extra bank read never reaches a
pin. We concluded then that the slice's control bar could not be met with
this draw by any test at its pins. The next section shows that this was wrong
for the two reset survivors.

Both benches pass in RTL from zero, all-ones and random register and memory
contents, and also on the partitions' final netlists from all ones and three
random starts (our own Verilator run on the netlists that sign-off
flattened, since its gatesim check runs the top-level bench only). Not run:
other mutant draws (``--seed``) and a full sign-off of either partition.

``rd_data`` after a reset
-------------------------

The two reset survivors of the slice (``rd_pending`` and ``rd_en_q`` reset
to 1) change ``rd_data`` after the reset, in the interval that the interface
document left undefined. The value loaded there is undefined, because the
reset loads ``rd_data`` on every edge from F+1 to R (its clock gate is forced
open in reset) from a bank that is not read. What follows is defined,
though. From edge R on, ``rd_pending`` is 0 until the first request, so the
register holds the value of edge R until the first answer. We wrote that
into the interface document ("Partition ports", outputs in every cycle) and
added the check to ``slice_tb``: the bench records ``rd_data`` after edge R
and compares it in every cycle up to the first answer (1,286 to 2,343 such
cycles a run).

With ``rd_pending`` reset to 1, ``rd_data`` loads once more on edge R+1, from
the lane that ``rd_lane`` named at edge R, whose bank output differs from
the other lane's. With ``rd_en_q`` reset to 1, the slice reads a bank in reset
and loads ``rd_data`` on edge R+2 with the word of address 0 that the first
clearing write replaces. Run against the tool's mutant builds, every one of
the five runs catches both::

    93 [+test=mixed +seed=1] ERROR edge 13: rd_data 9ea6c9b652d010fb after the reset, expected 3352bc6c4e2308f2 as on edge R
    95 [+test=mixed +seed=1] ERROR edge 14: rd_data 0000000000000000 after the reset, expected 3352bc6c4e2308f2 as on edge R

``signoff run signoff/igs_slice.toml --only bench,mutants`` (folder
``build/exp/mut_slice``)::

    PASS  bench        15 of 15 items passed, 153 s
    FAIL  mutants      2 of 3 items passed, 261 s
            fail pending/control: nothing fails under the pending row igs_slice:mutants:control: remove the row
            note: control: 60.0% by the design's own bench alone, which is what binds at a release

==================================  =========  =========  ====
item                                before     after      bar
==================================  =========  =========  ====
``igs_slice`` mutants, all          28 of 30   28 of 30   26
``igs_slice`` mutants, control      12 of 20   14 of 20   14
==================================  =========  =========  ====

The pending row of the slice's control mutants is removed. Six control
survivors remain (``igs_slice_lane.v:50`` and ``:171``, ``igs_accum.v:88``,
``:178``, ``:191`` and ``:207``), each of the kinds in the table above. At a
release the top-level bench alone counts, and there the slice stays at 60%.


The release bar
---------------

At a release only the design's own bench counts. Until commit ce0bbb8 a
partition's design named the top-level bench with the partition where it
stands, and we tried two more ways to reach 14 of 20 there, described in the
next two paragraphs. Neither was kept. The runs were made on the partitions of the rebuild
at commit c8701dd, in scratch folders that are not kept.

Partition ports in the top-level bench. We added checks of every partition
output in every cycle to ``tb/igs_tb.sv`` ("Interface", section "Partition
ports"), reading the ports of ``u_slice_0`` to ``u_slice_3`` and ``u_est``
through hierarchical names. The twelve runs passed, and the checks caught
``igs_slice.v:80`` (``rd_en_q`` reset to 1) in the ``core_reset`` run::

    ERROR at 7448.000 ns: u_slice_0 rd_data 0000000000000000 on edge R+2 before the first answer, expected 9e2880d2ed1e57d4 as on edge R

That raised the slice to 13 of 20 by the top-level bench, and left the
estimator at 13. Sign-off does not allow a bench to reach inside the design,
and its top-level mutant builds flatten the hierarchy, so the change cannot
land::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/inside: 49 places where the bench reaches inside the design: tb/igs_tb.sv:341 dut.u_est, ...
    ERROR mutants      0 of 1 items passed, 134 s
            error run: the bench does not build: %Error: tb/igs_tb.sv:341:37: Can't find definition of 'u_est' in dotted scope/variable: 'dut.u_est'

The other survivors are out of the top's reach. ``igs_slice.v:123``
(``rd_pending`` reset to 1) shows only if ``rd_lane`` changes during the
reset, and in the top the estimator holds it. ``igs_accum.v:112`` in the
estimator needs two odd bins to close four cycles apart, while the top closes
two bins of one bank at least eight cycles apart. ``igs_accum.v:60`` needs a
close sampled on edge R+256 (the 259th edge after ``rst_n`` rises), and the
earliest close that the top can bring to the pin is on edge 260.

The partition benches as the designs' benches. With ``slice_tb`` and
``est_tb`` named as the benches of ``designs/igs_slice.json`` and
``designs/igs_est.json``, the release bars are met, but each partition's
power then comes from a random run of its own bench instead of the
workload, which the specification names as the activity for power
(``signoff run ... --only design,bench,coverage,mutants,gatesim,power,ir``):

=======================================  ==============  ==============  ====
item                                     slice           estimator       bar
=======================================  ==============  ==============  ====
control mutants, own bench alone         14 of 20        15 of 20        14
all mutants                              28 of 30        29 of 30        26
power at TT                              29.37 mW        28.24 mW        -
                                         (workload       (workload
                                         27.45)          26.5)
IR drop VDD, VSS                         0.57%, 0.61%    0.48%, 0.70%    1.5%
=======================================  ==============  ==============  ====

The top's power counts each partition with its own run, so this would also
move the top's figure away from the workload. We kept the top-level bench
as the partitions' bench.


Partition benches with the workload at their pins
-------------------------------------------------

The way that was kept joins the two. Each partition is now signed off on its
own bench (``slice_tb``, ``est_tb``), and each bench has a ``workload`` run
that replays, edge for edge, the pins of ``u_slice_0`` or ``u_est`` in the
top-level ``workload`` run and checks every output in every cycle in which
the specification defines it (specification, section "Partition benches").
``make partition-cases`` writes the recorded pins from the top-level run,
which is itself checked against the reference model, into
``tests/cases/slice_workload`` and ``tests/cases/est_workload`` (1.9 MB,
each group of pins stored only on the edges where it changes). With the last
bits of one recorded ``rd_data`` word changed in a scratch copy of the
slice's file, the run fails on each of the four edges that the word is
held::

    ERROR cycle 21539: rd_data 000ba717ffeaeebc, recorded 000ba717ffeaeeb0
    ...
    slice_tb workload: 59894 cycles, 37623 rd_data checks, 4 errors
    BENCH FAIL

The partitions' power now comes from that run, which ends at 59,893.8 ns as
the top-level run does. Sign-off of the partitions of the c8701dd build with
the new configurations, ``--only design,bench,coverage,mutants,gatesim,power``
(scratch output folders, not kept):

=======================================  ==============  ==============  ====
item                                     slice           estimator       bar
=======================================  ==============  ==============  ====
control mutants, own bench alone         14 of 20        14 of 20        14
all mutants, own bench alone             28 of 30        29 of 30        26
lines, own bench alone                   98.8%           99.7%           90%
branches, own bench alone                98.4%           99.8%           90%
gate-level simulation, six runs          pass            pass            -
power at TT, workload                    27.47 mW        26.55 mW        -
power, top-level bench (c8701dd)         27.45 mW        26.55 mW        -
simulation time of all six runs          0.29 s          0.37 s          40 s
=======================================  ==============  ==============  ====

The power differs by 0.06% and 0.01%, inside the 1% that would need a cause.
The estimator's control figure depends on one proof. Mutant 96
(``igs_est_readout.v:72``, bit 1 of ``issue_phase`` inverted) changes no
output, and its equivalence proof runs under a CPU limit of 20 s. It took
14.2 s in the c8701dd build and 10.5 s in a later mutants-only run, which
then replaced it by a mutant that the bench catches (15 of 20), but it ran
out of time in the run above, on a machine with a detailed route beside it,
and stayed a survivor (14 of 20). The other survivors of both partitions are
those listed above. The release row is removed from ``signoff/pending``.
The release runs of release 1.0 give 28 of 30 and 14 of 20 for the slice
and 29 of 30 and 14 of 20 for the estimator, where mutant 96 ran out of time
again (record "Release 1.0").


SRAM clock gates
----------------

Release 1.1 clocks every SRAM through a clock gate of its own inside its
wrapper, and the benches and cases stay those of release 1.0. In the
candidate build of commit cc15be4, and in a mutants run of the same RTL
before it (scratch output folders), and in the release runs of that
build, signoff drew the same mutants as in
release 1.0 at both partitions, with the line numbers that the wrappers'
new lines moved:

=================================  ============  ============  ====
figure                             slice         estimator     bar
=================================  ============  ============  ====
mutants, all                       28 of 30      29 of 30      26
control mutants                    14 of 20      15 of 20      14
lines, own bench alone             98.8%         99.7%         90%
branches, own bench alone          98.4%         99.8%         90%
=================================  ============  ============  ====

The slice's survivors are the six of release 1.0 (96, 98, 99, 100, 102 and
108). The estimator's control survivors are 92, 97, 100, 101 and 103, and
mutant 96 proved equivalent in each of the three runs (15.5 s of CPU in
the mutants run and 13.4 s in the release run, against the prover's limit
of 20 s), so it was redrawn. Survivors 92 and 101 widen a
result bank's ``ce``, which now also opens that bank's clock gate, and the
extra read and the extra clock edge change no output. No drawn mutant sits
in the new gates. A mutant that held one open would change no port either,
because the macro ignores an edge without ``ce_in`` and the design reads a
bank only in the cycle after a read ("Design review", T5). The top-level
bench catches 28 of 30 and 19 of 20 at the top.
