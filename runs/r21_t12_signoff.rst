.. ===========================================================================
.. r21_t12_signoff.rst  -  recorded sign-off of the 12-tap derivative
.. ===========================================================================

=================================================
R21 Recorded Sign-off of the 12-Tap Derivative
=================================================

1 Runs
======

``make t12-signoff-run SIGNOFF_FLAGS=--record`` (R21a) and ``make
t12-signoff-run-b SIGNOFF_FLAGS=--record`` (R21b) ran one after the other
in the project's checkout, in the working tree that commit a74b4df then
took in, on the derivative's database of R20d, with 8 threads and the
kit's extra DRC rules. Each took about 40 minutes, 36 of them in DRC.
``runs/signoff.csv`` holds the figures that they recorded.

A first start of R21a, from commit d0ca74a, was stopped: the derivative's
make exports ``CLK_PERIOD=8.511`` for its layout stages, the sign-off
command inherited it, and ``icf_t12.toml`` was timed at 8.511 ns against a
workload at 8.850 ns.

.. code-block:: text

   FAIL  power        3 of 4 items passed, 383 s
         fail period/clk: the workload test=workload runs clk at 8.85 ns, and the
         mode func signs it off at 8.511 ns; pass the bench that period in power.workload

Every sign-off call now runs with ``CLK_PERIOD`` unset, so each
configuration sets its own period.

2 Verdicts
==========

The verdicts are listed in the following table.

======= ================================================================
Run     Verdict
======= ================================================================
R21a    ``SIGNOFF PASS icf_t12: 30 passed; not applicable: frozen,
        levels, faults, record``
R21b    ``SIGNOFF PASS icf_t12_b: 30 passed; not applicable: frozen,
        levels, faults, record``
======= ================================================================

Every goal of the derivative's limits passed in both: 12 taps, 331 update
cycles at most 450, latency 6 with spread 0, acceptance 4, and a die of
3,621,709 um2 at most 3,800,000 um2. R21b also met its period of 8.511 ns.

3 Figures
=========

The main figures are listed in the following table, beside revision A's
and revision B's of release 1.2 (R17a, R17b).

================================= ============= ============= ============= =============
Figure                            R17a          R17b          R21a          R21b
================================= ============= ============= ============= =============
Period                            8.850 ns      8.511 ns      8.850 ns      8.511 ns
Setup, slow, ``func``             +1.461 ns     +1.122 ns     +1.313 ns     +0.974 ns
Hold, fast, ``func``              +0.096 ns     +0.096 ns     +0.098 ns     +0.098 ns
Hold, fast, ``shift``             +0.069 ns     +0.069 ns     +0.078 ns     +0.078 ns
Port skew                         0.106 ns      --            0.086 ns      0.086 ns
Static IR drop, worst rail        0.050%        0.052%        0.071%        0.074%
Power on the workload             28.4 mW       29.5 mW       33.8 mW       35.1 mW
Cells at synthesis (sign-off)     43,523        43,523        54,377        54,377
Utilization                       53.1%         53.1%         52.9%         52.9%
DRC markers                       0             0             0             0
================================= ============= ============= ============= =============

The worst setup path is the engine's bank select into ``sc_x_im`` (+1.313
ns at 8.850 ns). Sign-off's setup at 8.511 ns is 64 ps below the flow's
estimate of R20d (+1.038 ns). The worst hold in ``func`` and ``shift`` at
the fast corner is a scan input into an SRAM read-data register and the
port reset's removal, both above the 0.05 ns that a later metal fix needs.
The power at 8.511 ns is 4.0% above that at 8.850 ns, the same energy per
cycle.

4 Checks Not Run or Weak
========================

The mutant check passed with four survivors at 12 taps, the three of the
base (19, 27 and 92 at 8 taps, ``runs/r04_mutants.rst``) and a new one:

.. code-block:: text

   note: survivor 20 (all): .../rtl/icf_rls_seq.v:431: u_rls.u_seq.count_i[3] stuck at 0
         in 'count_i == LAST_TAP', in the logic of u_rls.u_seq.first_cycle

At 12 taps ``LAST_TAP`` is 11, so bit 3 of the compare counts, where at 8
taps it is 0. The mutant is of the kind of survivor 19, in the same term of
``first_cycle``, and it was not proved unobservable. The testbench is
locked, so no test was added for it. The rtl check rests 1,107 of its
23,904 compare points on random cycles.
