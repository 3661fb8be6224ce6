.. ===========================================================================
.. r28_m8_single_port.rst  -  eight-macro derivative: single port, lockstep
.. ===========================================================================

===============================================================
R28 The Eight-Macro Derivative: Single-Port Cases and Lockstep
===============================================================

1 Runs
======

The derivative's sources are the fixed sources of revisions A1 and B1 with
``m8/icf_m8.patch`` (commit 5ccb1e9). Before the patch was written, every
cycle in which the two-port designs write and read the prefix buffer or
the queue was worked out from the RTL. The results are in section 15.2 of
the specification:

- the prefix buffer is never written and read in one cycle;
- the longest run of queue reads is N + 1 = 9;
- at most three writes meet one run of reads;
- the first read of a newly taken half comes at least seven cycles after
  the last read of the half before.

So the plan's hold of three writes and its finding of no bypass (DR-36)
were confirmed. Neither was corrected.

The runs below are ``make m8-lockstep m8-lockstep-negative`` and ``make
m8-queue-unit m8-queue-unit-negative`` at commit a175d6d, four simulator
threads. The locked testbench alone, on the derivative's design file, was
run by ``make m8-signoff-ci`` (``lock,design,bench``: PASS, 63 s).

2 Lockstep Comparison
=====================

Every entry of the locked testbench ran with no output difference at any
edge of ``clk`` or ``reg_clk``, and every assertion held. The comparison
prints how many writes each entry held and the largest occupancy of the
hold. Those figures are listed in the following table.

=================================== ============== ================ ==========
Entry                               Writes held    Largest hold     Verdict
=================================== ============== ================ ==========
workload                            1              1                pass
full_rate                           1              1                pass
stalls, seed 3                      0              0                pass
abort                               1              1                pass
reseed                              1              1                pass
clean_tone                          1              1                pass
subcarrier                          1              1                pass
windows                             3              1                pass
probes                              1              1                pass
reg_reset and counter entries       0              0                pass
core_reset                          0              0                pass
resets, seed 7                      0              0                pass
=================================== ============== ================ ==========

The whole comparison took 14.6 s. The locked testbench never holds more than
one write at a time, and only ``windows`` reads a word that waited in the
hold. Buffer A's 512x32 bank is never used by any entry, and buffer B's is
used only in ``probes`` (76 writes, 76 reads). These are limits of the locked
testbench, which this release may not change.

The failing cases all failed on the expected check. They are listed in the
following table.

================ ========== =================================================================
Case             Entry      First report
================ ========== =================================================================
dropped_hold     windows    ``LOCKSTEP MISMATCH at 510786.600 ns: reg_rdata``, 520 mismatches
late_read        workload   ``MISMATCH at 8788.050 ns: reg_rdata``, out_data 3,322 and
                            reg_rdata 390 mismatches
stuck_hold       windows    ``LOCKSTEP HOLD``: a queue read meets a held write, no output
                            differs
full_hold        windows    ``LOCKSTEP OVERFLOW``: a write meets a read with three held
prefix_read      workload   ``LOCKSTEP PREFIX``, 924 times, no output differs
================ ========== =================================================================

3 Queue Unit Testbench
======================

Because the locked testbench leaves hold entries 1 and 2 unused, the fixed
queue and the derivative's queue ran side by side under legal engine and
writer traffic, with dense phases that start a window two cycles after a
take. About one million cycles a seed were run. The counts of holds that
reached each depth are listed in the following table.

===== ========= ========= ========= ==========================
Seed  1 entry   2 entries 3 entries Writes held and drained
===== ========= ========= ========= ==========================
1     17,999    10,114    7,213     39,464
2     17,719    9,677     7,107     38,678
3     19,328    9,580     6,869     39,925
===== ========= ========= ========= ==========================

Every output, every read word three cycles after its read, and the order,
address and data of every write at the macro's pins matched the fixed
queue. The three seeds took 2.2 s. The testbench failed on the dropped,
stuck and full hold cases, on the macro's port order first.

4 Open Points
=============

- A write that meets a read with three writes held would be dropped without
  a flag. No legal traffic reaches it, and only the comparison's overflow
  assertion and the unit testbench would see it.
- A core reset drops held writes, which the two-port queue would have
  written. No output shows it, because the reset also discards their
  window.
- The hold depth serves 8 taps only (specification, section 15.2).
