.. ===========================================================================
.. r09_signoff.rst  -  recorded sign-off of the closed revision A and of B
.. ===========================================================================

=========================================
R09 Recorded Sign-Off of Both Revisions
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
dce5fa3, with an empty home folder and 8 threads, in 65 minutes. The commit
holds the closure of revision A (core Metal5 straps, a buffer on every port,
SRAM clock branches) and the first version of revision B's ECO round and
sign-off configuration. R09a is the sign-off of revision A and R09b that of
revision B.

An earlier start on the same clone asked for ``--release`` and ``--record``
together, which the sign-off command refuses ("CI and releases compare
figures with the record; write it in a run of your own"). That start built
both revisions and proved round 1's netlist EQUIVALENT (exit 0) before both
sign-off runs stopped, so R09 found the proof up to date.

2 Revision A
============

R09a ended with ``SIGNOFF PASS icf: 30 passed; not applicable: frozen,
levels, faults, record``, lock included, since the clone stood beside the
locked limits. The goal on the die area passed at 3,303,478 um2 against
3,304,000 um2. The own scripts passed on the routed block, as listed in the
following table.

========================== ==============================================================
Script                     Result
========================== ==============================================================
check-routed               utilization 52.6% of a 2,547.36 x 1,262.52 um core, 2:1 die,
                           macros, keep-outs, pins, layers, and one buffer on every port
scan-shift-routed          all 8 chains (44 and 7 x 833 flip-flops) shift, 1,730 cycles
xprop-routed               no unknown control output after resets of 100 ns
check-clocks               not run: its table list was empty in this commit, so the
                           target looped over nothing (mended in 785ddf9, run R10)
========================== ==============================================================

The figures of the closure, against the sign-off run R05c of commit de24a21,
are listed in the following table. The SRAM path figures are those of run
R07e, which had the same flow on an earlier commit.

============================================ ============== ==============
Figure                                       R05c           R09a
============================================ ============== ==============
setup slack, slow, 8.850 ns                  +1.338 ns      +1.550 ns
setup slack at 8.511 ns (revision B, R09b)   +0.996 (flow)  +1.211 ns
hold slack, fast                             +0.076 ns      +0.061 ns
delay cells (at SRAM pins)                   807 (803)      127 (127)
fast-corner hold at the SRAM pins (flow)     +0.141 ns      +0.055 ns
SRAM read path setup (R07)                   +1.338 ns      +1.591 ns
SRAM address and data setup (R07)            +5.902 ns      +4.693 ns
ports sharing a net                          2              0
core Metal5 straps                           0              33
static drop, VDD                             0.06%          0.047%
power on the workload                        44.1 mW        43.9 mW
clock latency, slow                          2.169 ns       2.317 ns
port skew                                    0.104 ns       0.117 ns
global route overflow (reserve scale)        0 (0.8)        0 (0.6)
router and DRC violations                    0 and 0        0 and 0
cells, standard-cell area                    59,753,        59,844,
                                             884,146 um2    879,403 um2
============================================ ============== ==============

The global route needed its reserves cut to 0.6 of their values, against
0.8 before. At 0.8 a single Metal2 edge overflowed by one track. The probe
channel densities are 0.27, 0.67, 0.22 and 0.62.

3 Revision B
============

Round 1 found no failing endpoint at 8.511 ns and touched no cell (section 6
of ``r08_eco_round1.rst``). R09b ended with ``SIGNOFF FAIL icf_revb: 27
passed; failed: power, ir; open: frozen, goals``.

.. code-block:: text

   FAIL  power   fail period/clk: the workload test=workload runs clk at
                 8.85 ns, and the mode func signs it off at 8.511 ns; pass
                 the bench that period in power.workload
   ERROR ir      the workload's power is not known
   OPEN  frozen  error run: frozen.start is the final layout itself
   OPEN  goals   cells_touched: this run measured no figure cells_added

The workload ran at revision A's period. Revision B's configuration now
passes ``+period_ns=8.511`` to the bench (commit a024f10). A run of power and
ir alone on the same layout then passed, at 45.6 mW and 0.049% of static
drop, and wrote revision B's power to ``runs/signoff.csv``.

The frozen check compares the final layout with its start, and stops when
the two files are equal. An ECO round that changes nothing leaves exactly
that, so the check cannot run, and the goal on the cells touched has no
figures. Both stand in ``signoff/pending`` as rows of the command. The own
checks that stand in passed: revision B's DEF equals revision A's byte for
byte (``check-revb-unchanged``), and all 26,736 pieces of ``VDD`` and 27,419
of ``VSS`` supply wiring are unchanged (``check-supply-frozen``). Scan shift,
the four-state reset check and the outline check passed on revision B's
netlist and DEF.

The figures of both revisions were written to ``runs/signoff.csv`` by this
run, and by the later run of power and ir for revision B.
