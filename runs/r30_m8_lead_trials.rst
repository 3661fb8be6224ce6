.. ===========================================================================
.. r30_m8_lead_trials.rst  -  eight-macro derivative: placed trials of the
..                            1024x32 lead
.. ===========================================================================

=================================================================
R30 The Eight-Macro Derivative: Placed Trials of the 1024x32 Lead
=================================================================

1 Runs
======

Each trial is the derivative's flow through the clock tree stage on the
placement of R29, followed by ``make sram-leads LEAD_STAGE=cts``, in a
build folder of its own, in the working tree that commit 5ccb1e9 took in.
The stage is before repair, and its wires are placement estimates. Every
probe bank's branch starts at the probe clock gate's output
(``SRAM_GATE_BRANCH = u_probe.*``). The goal is a lead of at least 0.6 ns
at the slow corner for every probe bank, with the capture registers never
clocked later than before.

2 Trials
========

The trials are listed in the following table, with the least lead of the
two 1024x32 banks and of the two 512x32 banks at the slow corner, and the
least 1024x32 read slack at 8.511 ns.

====== =============================== ========== ========== =========== ====================================
Trial  Setting                         1024x32    512x32     1024x32     Result
                                       lead       lead       read slack
====== =============================== ========== ========== =========== ====================================
R30a   lift 3, tolerance 0.05 ns       --         --         --          stopped: the gate's tree 0.092 ns
       (the grade's setting)                                             early after two buffers
R30b   no lift                         0.610 ns   0.605 ns   +0.783 ns   lead at the bound
R30c   lift 1, tolerance 0.05 ns       --         --         --          stopped: 0.095 ns early
R30d   lift 2, tolerance 0.05 ns       --         --         --          stopped: 0.075 ns early
R30e   lift 3, tolerance 0.10 ns       0.807 ns   0.803 ns   +0.973 ns   kept
====== =============================== ========== ========== =========== ====================================

The tree stage reported for R30e:

.. code-block:: text

   cts: clock gate u_probe.u_gate.u_cell lifted 3 levels to clknet_1_0_0_clk, its tree's root
   at 0.915 ns (before 1.007) with 2 buffers

3 Diagnosis
===========

The lifted gate's own tree must come back to its old arrival with 8x
buffers in front of it. A buffer adds more than 0.09 ns here, so after
the last buffer that keeps the root no later than before, it stays
0.075 to 0.095 ns early at every lift. The grade's tolerance of 0.05 ns
stops the stage in each case. Without the lift (R30b), the banks' chains
start at the gate, which is a leaf of the tree, and the leads of buffer B,
on the east side and farther from the gate, sit at 0.605 and 0.610 ns.
That leaves no room for the step to extracted wires.

With the tolerance at 0.10 ns (R30e), the registers behind the gate are
clocked 0.092 ns earlier than before the lift, never later. Their input
paths from the ingress and the engine lose that time and their output
paths gain it. The leads rise by about 0.2 ns. At the fast corner the
least probe bank input hold was +0.065 ns before repair, against -0.017 ns
without the lift. R30e's settings went into ``flow/m8.mk``.
