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
