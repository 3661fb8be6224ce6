.. ===========================================================================
.. r02_trial_placement.rst  -  first placements and the RTL fixes
.. ===========================================================================

==================================
R02 Trial Placements at 12 Taps
==================================

1 Runs
======

The flow through global placement and scan stitching first ran on the working
tree at 12 taps, before the constraints commit (76d8a4a). Timing is at the
slow corner with scan flip-flops, clock gates, 5% derates, 0.2655 ns setup
uncertainty, ideal clocks and placement parasitics, before timing repair.

2 First RTL
===========

The first placement missed 8.850 ns by 1.88 ns (TNS -4.88 ns, 5 endpoints).
Every failing path ran from the engine's step counter through a wide
``a22oi`` select into the complex lane's operand registers.

.. code-block:: text

   Startpoint: u_rls.u_seq.s5_count
   Endpoint:   u_rls.u_lane.op_a_im, op_a_re
   wires of 0.1 pF and slews of 1.8 ns on the select

The engine's sequencer and lane were reworked before their first commit
(feea159), and those paths did not appear again. The 16x18 lane products of
the predictor were split at bit 8 of the sample for margin at 8.511 ns.

3 Second RTL
============

The next placement missed 8.850 ns by 0.154 ns (TNS -0.511 ns, 4 endpoints),
inside the target of -0.44 ns. The worst path was the first product stage of
the engine's 24x18 multiply, from ``u_rls.u_lane.op_b_re[3]`` to
``ir_low[27..30]``, about 40 cells deep, with a 1 ns buffer chain on the
operand's fanout. Timing repair in the stitch stage then gave +1.046 ns at
8.850 ns and +0.707 ns at 8.511 ns, with no failing endpoint.

Hold before the clock tree was -0.69 ns, on the data inputs of the matrix
SRAMs, as the plan budgets.

4 Before and After
==================

The results are listed in the following table.

================== ============== ========= =============== ======================
RTL                WNS at 8.850   TNS, ns   Failing ends    WNS at 8.511, repaired
================== ============== ========= =============== ======================
first              -1.88          -4.88     5               not run
second             -0.154         -0.511    4               +0.707
================== ============== ========= =============== ======================
