.. ===========================================================================
.. r31_m8_closure.rst  -  eight-macro derivative: closure at 8.511 ns
.. ===========================================================================

=====================================================
R31 The Eight-Macro Derivative: Closure at 8.511 ns
=====================================================

1 Run
=====

``make DERIVATIVE=m8 final`` from the placement of R29 with the tree of
R30e, in the working tree that commit 5ccb1e9 took in, at 8 threads: port
buffers and design repair, the trees, setup repair with a margin of
0.05 ns and hold repair, global and detailed routing, and the final
extraction and GDS. It took 71 s. Then ``make DERIVATIVE=m8 check-routed
equiv-synth equiv-routed check-spare-access scan-shift-routed
xprop-routed`` and ``make m8-sram-leads LEAD_STAGE=final`` on the flow's
extracted wires. Every own script passed.

2 Figures
=========

The flow's figures of each stage at the slow corner for setup and at the
fast corner for hold, at 8.511 ns, are listed in the following table.

================= ============ ============ ========= ============= ==========
Stage             Setup WNS    Hold WNS     Cells     Area, um2     Overflow
================= ============ ============ ========= ============= ==========
placed (R29)      +0.277       --           --        --            --
tree (R30e)       +0.315       +0.027       50,011    794,932       --
repaired          +0.973       +0.056       51,528    841,207       --
routed, final     +0.986       +0.107       51,768    842,854       0
================= ============ ============ ========= ============= ==========

The worst setup path of the routed layout is the read of buffer B's
1024x32 bank into its capture register, at the +0.986 ns that the SRAM
lead report gives (section 3). The first global route
overflowed on 3,516 edges, with the worst in the engine's vector and lane
operand nets, and ended with none. The router ended with no violation, and
no antenna was found.

The routed utilization is 52.9% in the outline of R29, 842,854 um2 of
cells, 12.51% over the scan-swapped area, against the 12.5% that sized the
outline. So the outline was not derived again. ``make DERIVATIVE=m8
check-routed`` passed every group.

3 SRAM Leads
============

The leads and slacks of the probe banks on the flow's extracted wires are
listed in the following table (``make m8-sram-leads LEAD_STAGE=final``).

=============================== ============ ============ ============ ============
Figure                          A, 1024x32   A, 512x32    B, 1024x32   B, 512x32
=============================== ============ ============ ============ ============
Lead, slow                      0.897 ns     0.919 ns     0.815 ns     0.787 ns
Read setup, slow, 8.511 ns      +1.073 ns    +1.258 ns    +0.986 ns    +1.716 ns
Input setup, slow               +6.323 ns    +5.906 ns    +5.112 ns    +5.087 ns
Input hold, fast                +0.154 ns    +0.152 ns    +0.152 ns    +0.154 ns
Read hold, fast                 +2.091 ns    +1.781 ns    +2.139 ns    +1.830 ns
=============================== ============ ============ ============ ============

The matrix banks lead by 1.250 and 1.254 ns and the prefix buffer and
queue by 1.386 and 1.407 ns.

4 Own Scripts
=============

The results of the project's own scripts on the routed layout are listed
in the following table.

=============================== ================================================
Script                          Result
=============================== ================================================
equiv-synth, equiv-routed       equivalent to the derivative's RTL, exit 0
check-spare-access              0 of 720 open spare outputs shut in
scan-shift-routed               PASS, 8 chains, 1,720 cycles at 40 ns
xprop-routed                    PASS, resets of 100 ns, 96 samples
check-routed                    every group passed, utilization 52.9%
=============================== ================================================
