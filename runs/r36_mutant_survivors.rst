.. ===========================================================================
.. r36_mutant_survivors.rst  -  mutant survivors and what was run for each
.. ===========================================================================

================================
R36 Mutant Survivors of the RTL
================================

1 Survivors
===========

The mutant check leaves four mutants alive, in the engine's sequencer,
the probe buffers and the engine's scaler, whose sources are the same in
every design. The fix of revisions A1 and B1 changes only the register
block, ``icf_t12`` only the default of ``TAPS``, and ``icf_m8`` rebuilds
the probe buffers. A mutant's number is its place in a design's draw, so
the same mutant can carry another number in another design. The numbers
are listed in the following table. The configurations at 8.511 ns draw as
those at 8.850 ns.

================================= ================= ============ ============
Mutant                            A, B, A1, B1,     ``icf_t12``  ``icf_m8``
                                  ``icf_f140``
================================= ================= ============ ============
``state[2]`` stuck at 1           19                19           20
``count_i[3]`` stuck at 0         20, proved        20           21, proved
                                  equivalent                     equivalent
``g_bank[5].read_hit`` at 1       27                28           not drawn
``sq_valid`` at 1 in the scaler   92                92           92
================================= ================= ============ ============

The first two lie in the step 4 term of ``first_cycle`` in
``icf_rls_seq.v`` (line 431), the third is the read select of the third
bank of buffer B in ``icf_probe.v`` (line 207), and the fourth is the load
condition of ``u_rls.scaled_im`` in ``icf_rls.v`` (line 712). The check
reports each as undecided: its own proof of each on the whole design ends
at its limit with no verdict. The testbench of release 1.6 leaves the same
survivors as that of release 1.5 in every configuration (runs R34 and
R37).

2 Survivors 19 and 20, the End of Step 4
========================================

``first_cycle`` clears the update counters ``count_i``, ``count_j``,
``count_use``, ``count_entry`` and ``front_done``. Mutant 19 makes the
state compare of its step 4 term ``(state == ST_STEP4) & (count_i ==
LAST_TAP)`` never true. Mutant 20 holds bit 3 of ``count_i`` at 0 in the
``count_i`` compare of the same term, which at 12 taps, with ``LAST_TAP``
at 11, is never true either. The check's netlist of ``icf_t12`` shows that
mutant 20 gates the compare that is ANDed with the state compare of mutant
19 (columns 124 to 143 of line 431), not that of the step 2 term. At 8
taps ``LAST_TAP`` is 7, ``count_i`` stays within 0 to 7 in step 4, and the
check proves mutant 20 equivalent. At 12 taps both mutants are the same
function.

The state leaves ``ST_STEP4`` by the separate compare of line 401, and
``y_timer`` starts by that of line 515, so step 4 keeps its length. In the
cycle of the last step 4 issue ``first_cycle`` is 0 in the mutant, the
branch of ``s4_issue`` steps ``count_i`` to ``LAST_TAP`` + 1, and it stays
there through the gain state, which moves no counter, until ``s5_last`` or
``abort`` clears it. The other four counters are already zero. In the gain
state ``count_i`` reaches three places, and none of them loads a register
that an output reads:

* ``vector_read_index`` selects ``vector_pi``, which is used as an operand
  only with ``s2_issue``, captured only with ``s2_issue``, and scaled only
  with ``s3_issue``, which takes ``s3_count`` as its index.
* ``s1_i`` follows ``count_i`` beside ``s1_valid``, which is 0 because
  ``front_slot`` is 0 in the gain state, and ``s1_i[2]`` is read only with
  ``s1_valid[2]``.
* ``e_pipe_diag`` takes ``count_i == count_j`` beside ``e_pipe``, which is
  0 without ``s6_issue``. Its stages are used only with the matching stage
  of ``e_pipe``.

``count_i``, ``s1_i`` and ``e_pipe_diag`` are the only registers that
differ, at most eight cycles past the end of the gain state, so no output
can show either mutant.

3 Survivor 27, Bank 5 of the Probe Buffers
==========================================

The mutant holds ``read_hit`` of bank 5 (probe addresses 1,024 to 1,535 of
buffer B) at 1, so the bank is enabled at every edge of the probe clock.
Its write enable, address and data are unchanged, so it holds the same
words. It reads ``p_rd_addr[8:0]`` in every cycle without a write, where
the design reads only with ``p_rd_en`` and a bank 5 address. The engine
loads ``p_rd_data`` only with ``shift_probe``, three cycles after its
read, and then the design made the same read of bank 5, since its
``read_hit`` was already 1. A capture never writes the buffer that the
engine reads, as both busy flags include the engine's source buffer and a
capture starts only in the other. ``p_rd_data`` can therefore differ only
while the read select still points at bank 5 after the engine's last read
and a later capture overwrites the word last read, and no register loads
it then. The check sets such reads aside where its analysis finishes, and
on this design it does not finish. ``icf_m8`` holds each buffer in two
banks of other sizes, so the mutant is not in its draw.

4 Survivor 92, the Scaler Output
================================

The mutant loads ``scaled_im`` with ``sat24_45(sq_round_im)`` at every
edge of the engine's gated clock instead of with ``sq_valid``.
``sq_round_im`` depends on ``sq_im`` alone, and ``sq_im`` loads only with
``sp_valid``, which raises ``sq_valid`` at the next edge. Whenever
``sq_valid`` is 0, ``scaled_im`` already equals the rounded ``sq_im`` in
the design. That holds after reset, with all three at zero, and after
every edge. The extra loads write the value that the register holds, so
it equals the design's in every cycle.

5 What Was Run
==============

The runs made for the survivors, and whether they were kept, are listed in
the following table. None of them is a proof that the project keeps, since
the mutant check proves and sets aside mutants itself.

========== ============================================== ===========================================
Release    Run                                            Kept
========== ============================================== ===========================================
1.0 (R04)  19, 27 and 92 applied by hand to a copy of     no, scratch folders outside the repository;
           the RTL, the twelve runs traced against the    the outcome is in ``r04_mutants.rst``
           unchanged design at every edge of ``clk``
           and ``reg_clk``: no output differed
1.0 (R04)  k-induction of ``icf_rls`` alone for 19        no, the same
           (depth 6, with the zero counters from step 2
           through the gain state as the strengthening
           invariant) and for 92: both proved
1.3 (R21)  nothing beyond the mutant check for 20         --
1.6 (R36)  the check's netlist and cell list of the       no, scratch folders outside the
           12-tap draw read to place mutant 20            repository; the outcome is this record
1.6 (R36)  19, 20, 28 and 92 at 12 taps and 19, 27 and    no, the same
           92 on the fixed sources at 8 taps, each
           applied by hand to a copy of the release 1.5
           sources, built by Verilator with the check's
           own options and models, the twelve runs at
           8.850 ns with a monitor of every output and
           one of the changed registers
========== ============================================== ===========================================

In the runs of release 1.6 every run of every copy passed, and every
output trace equalled the unchanged design's byte for byte. The internal
differences, summed over the twelve runs, are listed in the following
table. The run ``core_reset`` never reaches the gain state. The base
revisions A and B were not simulated. Their three affected modules are the
same files as those of the fixed sources.

======= ====== ============================================ ========
Mutant  Taps   Internal difference                          Outputs
======= ====== ============================================ ========
19      12     ``count_i`` in 126,080 cycles, all in the    equal
               gain state, in 11 runs
20      12     the same cycles and values as 19             equal
28      12     bank 5 read data in 69,644 cycles,           equal
               ``p_rd_data`` in none
92      12     none in ``scaled_im``                        equal
19      8      ``count_i`` in 130,436 cycles, all in the    equal
               gain state, in 11 runs
27      8      bank 5 read data in 39,906 cycles,           equal
               ``p_rd_data`` in none
92      8      none in ``scaled_im``                        equal
======= ====== ============================================ ========

6 Not Done
==========

* The arguments of sections 2 to 4 are by reading. No proof of 20 or 27
  was ever run, and the release 1.0 proofs of 19 and 92 are not kept.
* The traces of release 1.6 ran on the release 1.5 testbench. The widened
  testbench of release 1.6 adds a capture into bank 2 of buffer A and a
  step of two of the window drop counter, which touch none of the four
  mutants, and its mutant check in R34 left the same survivors.
* A variant that breaks the step 2 term of line 431 instead, which is not
  in any draw, lengthened step 4 from 12 to 16 cycles and shortened the
  gain state by as much in those runs, with equal outputs. Its margin
  under other inputs was not argued.
