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
27   all        ``u_probe.g_bank[5].read_hit`` stuck at 1                      probe capture over 1,024 samples
92   control    ``u_rls.sq_valid`` stuck at 1 in the scaler                    engine sequencing, open
99   control    ``u_probe.g_bank[5].u_sram.mem_men`` inverted                  probe capture over 1,024 samples
==== ========== ============================================================== =================================

The probe run gains a capture that fills the third bank of buffer B and a
stretch that wraps to the start of the retained probe. Survivors 19 and 92
are open: neither has been shown to change an output.
