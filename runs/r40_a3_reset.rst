.. ===========================================================================
.. r40_a3_reset.rst  -  revisions A3 and B3, the core reset in step
.. ===========================================================================

=====================================================
R40 Revisions A3 and B3: the Core Reset in Step
=====================================================

1 Fault
=======

In every design up to A2 and B2 the core reset synchronizer clears the
whole ``clk`` domain as ``rst_n`` falls. The register port's take record
``taken`` and read data register ``core_rdata`` have no reset, and their D
and enable inputs come from ``core_rst_n`` and from registers that it
clears. Where ``rst_n`` falls within the window of the edge that closes a
read's take cycle, ``taken`` can settle at 1 while each bit of
``core_rdata`` keeps, loads or takes the reset value, and the host is
acknowledged with a value that no register held. No timing check covers
it, since the constraints time ``rst_n`` as a maximum delay from the core
edge.

``scripts/reset_crossing.py`` lists such registers in a synthesized netlist.
On the base's netlist it reports 1,102 registers: ``u_reg_port.taken``, the
16 bits of ``core_rdata``, 481 SRAM wrapper input registers and 603 clock
gates, and 1,100 on A2's (``make reset-crossing-negative``). The SRAM
wrapper registers can also register one write with a mixed address, to a
memory whose words are all written again before they are read after a core
reset.

2 Change
========

The patch ``a3/icf_a3.patch`` applies to A2's sources. The core reset
synchronizer ``icf_reset_step`` has the same two stages and scan bypass
with no asynchronous clear, so the ``clk`` domain clears just after the
second or third ``clk`` edge after ``rst_n`` falls. ``in_ready`` and
``out_valid`` are ANDed with ``rst_n`` at the ports.

The first version left the take record on ``core_rst_n`` alone. The bench's
``core_reset`` run, which puts ``rst_n`` at each cycle of a transfer, failed
on it:

.. code-block:: text

   BENCH FAIL at 12510.309 ns: register 02 reads fd71, expected fe4f

A write taken in the edges between the fall and the clear was acknowledged
after the release of a 100 ns reset, and its value was then cleared, where
the datasheet makes such a write wait and apply after the release. The
design review found the same case by reading (DR-49). In the second version
``taken`` also sees ``rst_n`` as it arrives, so nothing is acknowledged once
``rst_n`` has fallen, and the bench passes all 16 items.

The reset crossing check of A3's netlist then reports no register, with
``u_reg_port.taken`` named on the command line and listed apart, and the
synchronizer's first stage allowed (``make a3-reset-crossing``).

The four-state reset check failed on A3 with its check from the fall:
``out_flag_sym``, ``out_flag_pfx``, ``out_flag_probe`` and ``scan_out``
were unknown at the first falling edge after power-up, 26.550 ns, since the
domain now clears at the second edge. A3's check takes those outputs from
three ``clk`` periods after the fall (26.551 ns), and ``in_ready`` and
``out_valid`` still from the fall, and passes.

3 Layout
========

A3 is built by the base's flow and settings in the base's die (``make
a3-final``), and B3 by round 1 on A3's database (``make a3-revb``). The
figures of the two builds are listed in the following table.

================================ ======================= =======================
Figure                           First version           Second version
================================ ======================= =======================
Setup WNS at 8.850 ns, routed    +1.409 ns               +1.140 ns
Setup WNS at 8.511 ns, routed    +1.070 ns               +0.801 ns
Hold WNS, fast corner            +0.117 ns               +0.109 ns
Routed cells and area            53,460, 864,046 um2     53,545, 864,170 um2
Round 1 at 8.511 ns, extracted   --                      +0.678 ns setup,
                                                         +0.068 ns hold,
                                                         0 cells
================================ ======================= =======================

The worst routed paths at 8.850 ns are recovery checks from
``u_core_reset.stable`` to the engine's lane registers, +2.23 ns at
8.511 ns. The round's caps are 1,069 and 2,673 cells, 2% and 5% of A3's
53,473 standard cells without fill and diodes. B3's DEF equals A3's.
A later make of the committed sources rebuilt synthesis and the stages
to the detail placement, and gave the same netlist, DEF and GDS, byte for
byte (DEF MD5 895fe797...).

4 Sign-off
==========

The runs are listed in the following table.

======= ============================================== ===============================================
Run     Command                                        Verdict
======= ============================================== ===============================================
R40c    ``make a3-signoff-run SIGNOFF_FLAGS=--record`` ``SIGNOFF PASS icf_a3: 30 passed; not
                                                       applicable: frozen, levels, faults, record``,
                                                       19 figures written to the record, 37 minutes
R40d    ``make a3-signoff-run-b``, with the same flags ``SIGNOFF OPEN icf_b3 (not signed off): 29
                                                       passed; open: frozen, goals; not applicable:
                                                       levels, faults, record``, the two open rows
                                                       being the tool rows of ``signoff/pending``,
                                                       19 figures written to the record, 35 minutes
======= ============================================== ===============================================

The main figures are listed in the following table.

================================ ========================= =========================
Figure                           A3, 8.850 ns (R40c)       B3, 8.511 ns (R40d)
================================ ========================= =========================
Setup WNS, slow, ``func``        +1.121 ns                 +0.782 ns
Hold WNS, fast, ``func``         +0.108 ns                 +0.108 ns
Hold WNS, fast, ``shift``        +0.079 ns                 +0.079 ns
Workload power                   28.77 mW (goal 35.0)      29.92 mW (goal 36.4)
Static IR drop                   0.042%                    0.044%
Utilization                      53.4%, the base's die     the same layout
DRC and LVS                      0 markers (2,190 s),      0 markers, 12 of 12
                                 12 of 12
Coverage, lines and branches     97.68% and 96.74%         the same RTL
Mutants caught                   28 of 30 and 19 of 20     the same RTL
================================ ========================= =========================

The coverage counts 1,265 of 1,295 lines and 563 of 582 branches.

The project's own checks of A3 and B3 pass: the proofs of the synthesized,
routed and round netlists, ``check-routed`` (53.4%, 602 clock gates, 856
spares, none used), the spare pin access probe (0 of 784 shut in), the same
place as the base, scan shift through 8 chains (1,742 cycles) and
four-state reset on both routed netlists, the supply wiring of B3 against
A3 (26,245 and 26,653 pieces unchanged), the DEF comparison of B3 with A3,
and the reset crossing check.

The views of A3 and B3 pass the clock insertion check, and their
standalone SDC agrees with the views' SDC at every one of the 136 ports in
all 12 cases of revision, mode and corner (largest difference 0.0000 ns),
while the failing case fails at both corners (``make
VIEWS_REVISIONS="a3 b3" views check-clocks check-standalone-sdc
check-budget-pins check-standalone-sdc-negative``, 4 minutes). The slow
Liberty view carries the combinational arcs from ``rst_n`` to ``in_ready``
and ``out_valid``.

The mutant survivors 21, 29 and 93 change the logic of A2's survivors 19,
27 and 93 (``first_cycle``'s step 4 term, bank 5's ``read_hit`` and the
scaler's ``sq_valid``); the numbers move with the added source file. The
record of their arguments is ``r36_mutant_survivors.rst``.

5 CI
====

``.ci/run`` on a clean clone with an empty home folder passed in 23
minutes 4 seconds on commit e8e8b25, while R40c's DRC ran beside it, and in
20 minutes 48 seconds on commit 71e6f6f with nothing else running, against
the aim of 20 minutes. It now runs the bench, coverage and mutants of A3
in place of those of the base, the fixed sources and A2.

6 Not Checked
=============

* No four-state run with timing shows the aperture itself. The reset
  crossing check stands in for it, and fails on every earlier netlist.
* ``taken`` samples ``rst_n`` as it arrives by design. Sign-off takes its
  crossing entry on its reason without verifying it.
* ``reg_rst_n`` has the same kind of fault at the holding registers
  (review finding DR-50). With ``--reset reg_rst_n`` the check reports 23
  registers on A3's netlist, the 22 holding registers and the request
  synchronizer's first stage, and on every earlier design. It is not
  mended.
* The unit bench of the register port runs on the base's and the fixed
  register port, not on A3's, which the top-level bench covers.
* Revisions A to B2, ``icf_t12``, ``icf_f140`` and ``icf_m8`` keep the
  fault. No design but A3 and B3 was built or signed off again here.
