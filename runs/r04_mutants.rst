.. ===========================================================================
.. r04_mutants.rst  -  first mutant run of the testbench
.. ===========================================================================

=========================
R04 First Mutant Run
=========================

1 Run
=====

``signoff run signoff/icf.toml --only lock,design,bench,coverage,mutants`` at
commit 7746fb5, 8 taps. Every check passed: bench 16 of 16 items in 29 s,
coverage in 39 s, mutants in 152 s. An earlier attempt could not run the
mutants at all, because the mutation build took the lane's shadow write
``shadow[36*wr_tap +: 36]`` as an out-of-range select and every vector run
failed without a mutant. The write is now a case statement.

2 Survivors
===========

Both bars passed, and five mutants survived. They are listed in the following
table, each with the test that answers it.

==== ========== ============================================================== =================================
No.  Draw       Mutant                                                         Answer
==== ========== ============================================================== =================================
19   all        ``state == ST_STEP4`` bit stuck in ``u_rls.u_seq.first_cycle``  engine sequencing, open
23   all        ``stretch_end > p_held_len`` stuck at 0 (stretch wrap)         probe run with a stretch wrap
27   all        ``u_probe.g_bank[5].read_hit`` stuck at 1                      none can catch it (section 3)
92   control    ``u_rls.sq_valid`` stuck at 1 in the scaler                    engine sequencing, open
99   control    ``u_probe.g_bank[5].u_sram.mem_men`` inverted                  probe capture over 1,024 samples
==== ========== ============================================================== =================================

The probe run gains a capture that fills the third bank of buffer B and a
stretch that wraps to the start of the retained probe, which catch 23 and 99.
Survivors 19, 27 and 92 are answered in section 3.

3 Answers
=========

The sign-off run at 8 taps left survivors 19, 27 and 92. Each was applied by
hand to a copy of the RTL, and all twelve runs were traced against the
unchanged design, comparing every output at each edge of ``clk`` and
``reg_clk``. No output differed in any cycle. Mutant 19 changed ``count_i`` in
ten runs and mutant 27 changed the read data of bank 5 in the probe run, while
mutant 92 changed nothing. None of the three can change an output, so no test
was added. The outcome for each survivor is given in the following table.

==== ========== ===========================================================================
No.  Observable Answer
==== ========== ===========================================================================
19   No         ``count_i`` differs only in the gain state, where nothing that is used reads it
27   No         The extra reads of bank 5 reach no sample that the engine loads
92   No         The extra loads of ``scaled_im`` write the value that it already holds
==== ========== ===========================================================================

Survivor 19 makes the ``ST_STEP4`` term of ``first_cycle`` false, so the
counters are not cleared in the last cycle of step 4. All of them are already
zero there except ``count_i``, which steps on to 8 instead of 0 and holds that
value through the gain state until the last step 5 issue clears every counter.
In the gain state ``count_i`` reaches only the vector read index and the
diagonal flags of the step 6 pipe. The index is used only by a step 2 capture
or a step 3 scaler issue, which takes ``s3_count``, and the flags are used only
beside a valid step 6 entry. An abort clears the counters in both designs. A
k-induction proof of ``icf_rls`` at depth 6, with the mutated sequencer beside
the original and the outputs of the other submodules left free, shows that
every sequencer output is equal and that the three which differ are equal
wherever they are used. Its strengthening invariant states that ``count_j``,
``count_use``, ``count_entry`` and ``front_done`` are zero from step 2 through
the gain state.

Survivor 27 keeps bank 5, the third bank of buffer B, enabled at every edge of
the probe clock, so the bank reads ``p_rd_addr[8:0]`` whenever it does not
write. Write enables, addresses and data are unchanged, so every bank holds the
same words, and each requested read returns the same word in the same cycle.
The engine takes ``p_rd_data`` only with ``shift_probe``, three cycles after
its own read request. ``p_rd_data`` itself can differ only when a later capture
overwrites the word last read while the read select still points at bank 5,
and no load takes it then. The capture over 1,024 samples of section 2 reaches
the bank but cannot catch this mutant. It falls under the reads that no output
uses, which the sign-off check sets aside once its analysis finishes, and that
analysis did not finish in this run.

Survivor 92 loads ``scaled_im`` in every cycle of the engine clock instead of
only with ``sq_valid``. ``sq_im`` loads only with ``sp_valid``, which raises
``sq_valid`` in the next cycle, so while ``sq_valid`` is low ``sq_im`` still
holds the value from which ``scaled_im`` was last loaded. After reset both are
zero, and the rounded zero is zero. The extra loads therefore write the value
that the register already holds. A k-induction proof of ``icf_rls``, with every
submodule output free (the gated clock included), shows that the mutated
register equals the design's in every cycle.

The proofs of 19 and 92 run in a few seconds on ``icf_rls`` alone. They were
scratch runs and are not kept in the repository. The
sign-off check proves on the whole design and stopped at its time limit.
Survivor 92 needs only a local invariant that holds after one clock edge, so a
longer proof can be expected to settle it. Survivor 19 needs the counter
invariant above, which a longer proof settles only if it finds that invariant
itself. Survivor 27 depends on the set-aside analysis of the bank.
