.. ===========================================================================
.. r34_bench_reach.rst  -  testbench of release 1.6 and its reach
.. ===========================================================================

=============================================
R34 Testbench of Release 1.6 and Its Reach
=============================================

1 Runs
======

The testbench gained three routes in existing runs (specification,
section 16.2): a capture of 1,100 samples into buffer A in ``probes``
(commit 2f95c26), whose take drops two windows in one cycle, and five
attempts at the end of ``core_reset`` that fill the queue hold of
``icf_m8`` (commit 170459f). Only the model's ``probes`` vectors changed,
at 8, 12 and 16 taps, and ``eco/fix_counters.patch`` was regenerated with
its RTL hunks byte for byte as before. ``signoff run --only
design,bench,coverage,mutants`` then ran on ``icf``, ``icf_a1``,
``icf_t12`` and ``icf_m8`` from commit 170459f, one at a time, and the
release 1.5 bench's coverage ran on a clean clone of 0ea737f for the
comparison. The project's harnesses ran on commit a804d48.

2 Routes
========

The cycle counts of the step of two of ``CNT_DROP_WIN`` were taken with a
monitor bound to a scratch copy of the fixed RTL, not kept, on the
``probes`` run at 8.850 ns. They are listed in the following table as
``clk`` edges from time zero. The simulator and the sign-off command's
simulator part early in the bench's random history, so their edge numbers
differ, but the sequence from edge E is the same.

==================================== ================ ================ ================
Event                                8 taps           12 taps          8 taps, sign-off
                                                                       simulator
==================================== ================ ================ ================
``CTRL`` written with 0x5            336,580          614,484          336,750
E, first sample after the probe      352,004          629,905          352,179
accepted
``drop_win_inc`` at 2                E + 2            E + 2            E + 2
``CNT_DROP_WIN`` steps 11 to 13      352,007          629,908          352,182
Cycles from the write to the step    15,427           15,424           15,432
Length of ``probes``                 531,996          964,349          532,157
==================================== ================ ================ ================

The probes run was 356,837 cycles at 8 taps and 647,541 at 12 taps
before, in the sign-off command's simulator. The final read of
``CNT_DROP_WIN`` returns 0x10, as the model's.

The queue hold's five attempts place the ``CTRL`` write in whole ``clk``
periods from the ``reg_clk`` edge that takes it, so that the engine takes
the window 0 to 4 cycles before the next window's first difference write
at every phase of ``reg_clk``. With a display in a scratch copy of the
RTL, not kept, the attempts held 2, 2, 3, 2 and 2 writes, six pushes into
the second entry and one into the third, at 8.850 ns and at 8.511 ns in
both simulators. The gap was the same over 40 ``reg_clk`` phases (seeds)
at both periods in the sign-off command's simulator and 12 in the
project's. ``core_reset`` grew from 173 to 206 us of simulated time at
8.850 ns. The lockstep comparison reports for that entry:

.. code-block:: text

   core_reset: BENCH PASS, LOCKSTEP PASS, writes held 14, largest occupancy 3, exit 0
   m8-lockstep: 0 of 12 entries failed

3 Sign-off Checks
=================

Every check passed on the four configurations, and the survivors are
those of release 1.5: 19, 27 and 92 on ``icf`` and ``icf_a1``, 19, 20, 28
and 92 on ``icf_t12`` (28 is the bank 5 mutant in its draw), and 20 and 92
on ``icf_m8``. The bench figures and coverage are listed in the following
table, coverage before from the release 1.5 bench.

=============== ======== ========== ============ ============== ==============
Configuration   Update   Bench      Bench time   Lines, before  Branches,
                cycles   time, s    limit, s     and after, %   before and
                                                                after, %
=============== ======== ========== ============ ============== ==============
``icf``         191      6.8        40           98.09, 98.09   97.30, 97.30
``icf_a1``      191      7.6        40           97.63, 97.63   96.81, 96.81
``icf_t12``     331      11.8       40           97.48, 97.48   96.64, 96.64
``icf_m8``      191      8.5        40           97.24, 97.70   96.57, 96.91
=============== ======== ========== ============ ============== ==============

The coverage of ``icf_m8`` now reaches the pushes into the second and
third hold entries (``icf_diff_queue.v``, lines 155 and 163). The banks of
a probe buffer are instances of the same lines, so the new capture moves
no figure. The saturating branches of the three error counters
(``icf_regs.v``, lines 186, 193 and 200) stay uncovered in the fixed
designs and ``icf_m8``.

4 Macro Use
===========

``make macro-use`` counts the writes and reads of every SRAM macro
instance, summed over the twelve entries. The probe banks are listed in
the following table. Every other instance has thousands of each.

=================================== =============== =============== =============== ===============
Instance                            ``icf``         Fixed sources   ``icf_t12``     ``icf_m8``
=================================== =============== =============== =============== ===============
Buffer A, bank 0 or 1024x32         3,262 / 3,119   4,274 / 3,767   4,776 / 4,094   6,322 / 5,815
Buffer A, bank 1                    2,048 / 2,048   2,048 / 2,048   2,048 / 2,048   --
Buffer A, bank 2 or 512x32          76 / 76         76 / 76         76 / 76         76 / 76
Buffer B, bank 3 or 1024x32         1,199 / 891     1,831 / 1,515   2,157 / 1,853   2,343 / 2,027
Buffer B, bank 4                    512 / 512       512 / 512       512 / 512       --
Buffer B, bank 5 or 512x32          76 / 76         76 / 76         76 / 76         76 / 76
Difference queue                    2,438 / 1,147   2,438 / 1,147   2,462 / 1,145   2,438 / 1,147
=================================== =============== =============== =============== ===============

``make macro-use-negative`` runs the release 1.5 bench and fails as it
must:

.. code-block:: text

   macro-use-negative-icf: FAIL u_probe.g_bank[2].u_sram.u_macro has no writes and no reads
   macro-use-negative-m8: FAIL u_probe.g_buffer[0].u_high.u_macro has no writes and no reads

The three spoiled runs (a failing run, a lost count and an exit status)
also fail it.

5 Workload Trace
================

``make bench-trace-compare`` traced every port of ``icf`` at every edge of
``clk`` and ``reg_clk`` in the workload entry of the release 1.5 bench and
of this one: 462,528 edges, 0 differing. Its failing case, against the
``full_rate`` entry, found 52,226 differing edges.

6 Not Checked
=============

* The route to the step of two depends on the bench's timing, so its cycle
  counts are those of this bench and these simulators.
* The writes that the queue hold's attempts hold belong to a window that
  is discarded and never read, so the attempts cover the second and third
  entries but would not see their data corrupted. With the lockstep
  comparison's dropped-write fault applied, ``core_reset`` still passes
  and the ``windows`` entry fails. The data path of a held write stays
  checked by the queue unit testbench, the queue proof and the lockstep
  comparison's other entries.
* Saturation and wrap of the error counters are left to the register
  block's unit testbench, as the specification says in section 16.2.
* Gate simulation and the record check of the new bench ran in the
  release run R37 only.
