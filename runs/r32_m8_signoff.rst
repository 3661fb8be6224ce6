.. ===========================================================================
.. r32_m8_signoff.rst  -  recorded sign-off of the eight-macro derivative
.. ===========================================================================

===================================================
R32 Recorded Sign-off of the Eight-Macro Derivative
===================================================

1 Runs
======

``make m8-signoff-run SIGNOFF_FLAGS=--record`` (R32a, 8.850 ns) and then
``make m8-signoff-run-b SIGNOFF_FLAGS=--record`` (R32b, 8.511 ns) ran in the
project's checkout on commit 50168e8, whose working tree held documents
not yet committed and the change of ``flow/backend.mk`` that commit 04b9127
then made, on the derivative's database of R31, with 8 threads and the
kit's extra DRC rules. They took 33 and 32 minutes, for which DRC ran
beside the other checks. ``runs/signoff.csv`` holds the 19
figures that each recorded.

.. code-block:: text

   SIGNOFF PASS icf_m8: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS icf_m8_b: 30 passed; not applicable: frozen, levels, faults, record

Every goal of the derivative's limits passed at both periods: 8 taps, 191
update cycles at 8 taps (429.75 scaled to 12 taps, at most 450), latency 6
with spread 0, acceptance 4, 28.4 mW at 8.850 ns and 29.6 mW at 8.511 ns
(at most 31.0 mW), a die of 2,962,925 um2 (at most 3,060,000 um2), and in
R32b the period of 8.511 ns. The feed points built from the layout equal
``signoff/icf_m8.feeds.toml`` (``rebuilt``).

An earlier whole run of the same database at 8.850 ns passed the same 30
checks and failed only ``record``, as the derivative had no row yet. The
first attempt of that run stopped in the layout. It was started from the
top, whose make passed its own list of fast Liberty files to the
derivative's make in the environment, and the detailed placement stage
then read the two-port macro's view in place of the new macros'. The
macros' views are now set from ``MACROS`` in every make (commit
04b9127). The layout rebuilt by the derivative's own make was the same, and
the routed DEF of R31 is the one signed off.

2 Figures
=========

The main figures are listed in the following table, beside revision A1's
of release 1.2 (R17c) at 8.850 ns.

================================= ================== ================== ==================
Figure                            R17c, A1           R32a, ``icf_m8``   R32b, ``icf_m8``
================================= ================== ================== ==================
Period                            8.850 ns           8.850 ns           8.511 ns
Setup, slow, ``func``             +1.461 ns          +1.313 ns          +0.974 ns
Setup, typical and fast,          --                 +3.431 and         +3.092 and
``func``                                             +3.943 ns          +3.604 ns
Hold, fast, ``func``              +0.096 ns          +0.084 ns          +0.084 ns
Hold, fast, ``shift``             +0.069 ns          +0.069 ns          +0.069 ns
Port skew                         0.103 ns           0.136 ns           0.136 ns
Static IR drop, worst rail        0.050%             0.043%             0.045%
Power on the workload             28.4 mW            28.4 mW            29.6 mW
Clock tree power                  --                 9.1 mW             9.5 mW
Cells at synthesis (sign-off)     43,677             44,039             44,039
Standard-cell area, routed        853,594 um2        842,854 um2        842,854 um2
Die                               3,226,206 um2      2,962,925 um2      2,962,925 um2
DRC markers                       0                  0                  0
================================= ================== ================== ==================

The worst setup path at both periods is the read of buffer B's 1024x32
bank into its capture register (``u_probe.g_buffer[1].u_low.u_macro``,
``A_DOUT[16]`` to ``rdata[16]``). The power is that of revisions A1 and
B1 within 0.1 mW, as the plan expected from the same logic and accesses.

3 Mutants and Coverage
======================

29 of 30 mutants of the whole draw and 19 of 20 of the control draw were
caught. The two survivors are survivors of the base since run R04: the
``ST_STEP4`` term of ``first_cycle`` in the engine's sequencer, and
``sq_valid`` stuck at 1 in the scaler. Neither lies in the derivative's
own logic, and no mutant of the patch survived. Coverage reached 97.2% of
lines and 96.6% of branches. The pushes into the second and third entries
of the queue's hold (``icf_diff_queue.v`` lines 155 and 163 of the copy)
are not reached by the locked testbench, which holds at most one write
at a time (run R28). The queue unit testbench reaches them.

4 Not Checked
=============

- The rtl check rests 843 of 18,929 compare points on random cycles.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.
- The SRAM macros are black boxes in LVS.
