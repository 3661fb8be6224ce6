.. ===========================================================================
.. r11_clock_gate_trials.rst  -  inferred clock gates, trial builds
.. ===========================================================================

======================================
R11 and R12 Inferred Clock Gate Trials
======================================

1 Runs
======

Release 1.0 spends 21.2 mW of its 43.9 mW in 4,747 enable flip-flops whose
clock never stops, and 10.6 mW in the clock tree. The trials build the
same RTL with clock gates inferred in synthesis (``CLOCK_GATES=1``), each
in a folder of its own, with 8 threads, while ``make signoff`` still built
release 1.0. R11a and R11b put groups of at least 4 and at least 16
registers behind a gate, at most 8 behind each, and sized the die with
release 1.0's growth of 1.09. R12 is the group of 4 with the die derived
again. All ran on the working tree before commit b8f318d (R11) and before
the commit that made the gates the default (R12).

2 Synthesis Without Gates
=========================

The first two syntheses put no gate anywhere and reported
``no clock gates: no enable can be taken``. Small test designs showed two
causes. Synthesis gives no gate to a register that ``set_keep_registers``
keeps with its enable cell in some cases, but the cause that held here was
the reset. Every clear of the core comes from the reset synchronizer, whose
bypass multiplexer reads ``rst_n`` and ``scan_mode``. In the functional
constraints ``scan_mode`` has no input delay and ``rst_n`` a maximum delay
exception, so the clear counts as untimed, and synthesis keeps the
multiplexer of every enable that is read from registers behind it. The fix
is ``constraints/icf_synth_gates.sdc``, read by synthesis alone, which times
``scan_mode`` as an input of ``clk`` and lifts the reset inputs' exceptions.
Synthesis then gave 604 gates with every register kept (5,875).

3 Port Registers
================

The first routed trial gated the predictor's ``stage_valid``, whose enable
reads ``out_ready``. The gate then became a port register of ``out_ready``,
clocked 0.34 ns ahead of the mean, and the clock spread at the port
registers rose from 0.124 ns to 0.416 ns at the slow corner. The ingress
unit, the predictor's output stage and the register port were then kept
off the gates, and the port registers returned to the ungated tree (0.165
ns in R11a, 0.131 ns in R12). The port registers are the same as in release
1.0 but for the scan chain ends.

4 Group Size (R11)
==================

The two trials are listed in the following table. Power is sign-off's on
the workload, on the routed block.

====================================== ============ ============ ============
Item                                   Release 1.0  R11a, 4      R11b, 16
====================================== ============ ============ ============
Cells at synthesis                     51,876       43,533       43,664
Inferred gates (registers)             none         601 (4,554)  580 (4,433)
Standard-cell area placed, um2         849,281      791,452      793,684
Utilization placed                     51.7%        52.0%        52.1%
Placed setup WNS at 8.850 ns, ns       --           +1.275       +1.129
Placed setup WNS at 8.511 ns, ns       --           +0.936       +0.790
Routed cells                           59,844       51,204       51,760
Routed standard-cell area, um2         879,403      842,575      844,498
Routed setup WNS (flow), ns            +1.567       +1.337       +1.483
Workload power, mW                     43.88        28.31        28.92
====================================== ============ ============ ============

The group of 4 was taken: 0.6 mW and 2,200 um2 less. Both trials give
about 28 mW against the goal of 35.0 mW.

R11a ran through every check of the sign-off command in a scratch
configuration that read its own feed points. Every check passed but
``rebuilt``, which compared the committed feed points of release 1.0 with
the trial's, as expected. Among them rtl (845 of 19,668 compare points on
random cycles, against 861 in release 1.0), structure, equiv, crossings,
electrical, slack, clocks, gatesim (24 runs), mutants, power, ir, drc with
the extra rules, and lvs passed with the gates. The verdict line was:

.. code-block:: text

   SIGNOFF FAIL icf_cg4 (not signed off): 29 passed; failed: rebuilt, record;
   not applicable: frozen, levels, faults

``record`` failed because the scratch configuration has no row in
``runs/signoff.csv``. The mutant check kept the three survivors of release
1.0.

5 Outline (R12)
===============

In R11a routing grew the scan-swapped cell area by 12.5%, against 8.8% in
release 1.0, and the routed utilization came out at 53.7%. The growth was
set to 1.125 for the gated build, and the die derived again at 53% and 2:1.
The figures of R12 are listed in the following table.

====================================== ===============================================
Item                                   R12
====================================== ===============================================
Die                                    2,540.16 x 1,270.08 um, 3,226,206 um2
Core                                   2,517.12 x 1,247.40 um
Routed cells and area                  51,101 cells, 841,285 um2
Routed utilization                     52.7%
Setup WNS (flow) at 8.850 / 8.511 ns   +1.414 / +1.075 ns
Hold WNS (flow), fast / slow corner    +0.033 / +0.180 ns
Port register clock spread, slow       0.131 ns
Workload power                         28.41 mW
ECO round 1 at 8.511 ns                0 of 1,022 cells touched
Proofs                                 synthesized, placed, routed and round 1
                                       EQUIVALENT
Clock check of the views               insertion 2.004 ns, spread 0.214 ns, SRAM
                                       lead 0.565 ns (slow corner), passes
====================================== ===============================================

The placed DEF of the default build that followed is byte for byte that of
R12. The gate enable checks of ``make gate-checks`` passed in both modes at
both corners (worst hold +0.253 ns, fast corner). The check was seen to
fail on a bad input: at a period of 1.5 ns it stopped with 885 enable
checks missing.

6 Left Open
===========

Glitch power is left out, as the sign-off power check notes. R11b and R12
were not run through the whole sign-off command; R12's layout is the one
that the recorded run of the default build signs off (``r13_signoff.rst``).
