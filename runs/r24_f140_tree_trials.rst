.. ===========================================================================
.. r24_f140_tree_trials.rst  -  the 140 MHz grade: placed trials of the SRAM
..                              clock lead
.. ===========================================================================

==========================================================
R24 The 140 MHz Grade: Placed Trials of the 512x32 Lead
==========================================================

1 Runs
======

Each trial is the grade's flow through the clock tree stage
(``make f140-cts``) on the same placement, followed by ``make
f140-sram-leads``, which times the stage in one session for each corner on
placement estimates (``flow/sram_leads.tcl``). For each macro it gives the
clock arrival at its clock pin, the earliest and latest arrival at the
registers that capture its read data, the lead (earliest capture arrival
less the macro's), the worst setup and hold slack of the read paths and of
the input paths. The stage is before repair, so hold at the macro inputs
is not yet repaired. All ran in the working tree that commit 78353f8 took
in, at 8 threads, with ``clk`` at 7.142 ns and 0.2143 ns.

The goal is a lead of at least 0.7 ns at the slow corner for every 512x32
bank, taken from the macros' input paths and never by clocking the capture
registers later.

2 Trials
========

The trials are listed in the following table, with the least lead of the
six 512x32 banks at the slow corner.

====== ================================================ ============ ================================
Trial  Setting                                          Least lead   Result
====== ================================================ ============ ================================
Base   release 1.2's tree at 8.850 ns (the base's own   0.596 ns     --
       placed stage, for comparison)
R24a   branches from the probe clock gate's output      0.553 ns     too small
       (``SRAM_GATE_BRANCH``), the gate where the
       builder put it
R24b   as R24a, the gate's clock two tree levels up     0.752 ns     refused: the capture registers'
       (``SRAM_GATE_LIFT=2``), buffers in front of its               tree root 0.039 ns later than
       own tree                                                      before
R24c   as R24a, lifted three levels, with 16x branch    --           stopped: 16x buffers in front of
       buffers (a trial setting, since removed)                      the gate's tree step too far,
                                                                     0.105 ns early
R24d   lifted three levels, 8x buffers in front, 16x    0.696 ns     too small
       branch buffers 400 um apart (trial setting)
R24e   lifted three levels, 8x buffers in front, 16x    0.770 ns     not kept: 0.018 ns over R24f
       branch buffers 550 um apart (trial setting)                   for the other macros' branches
                                                                     changed too
R24f   lifted three levels (``SRAM_GATE_LIFT=3``), 8x   0.752 ns     kept
       buffers in front, the base's branches
====== ================================================ ============ ================================

In R24a the gate's output net starts the banks' branches one tree buffer
earlier than the base, but the gate is a leaf of ``clk``'s tree, 0.894 ns
after the port at the slow corner, and the branch from it (a 16x root
buffer driving six chains of three 8x buffers over 1,000 to 1,500 um) took
0.77 ns, so the banks were clocked at 1.40 to 1.58 ns while their capture
registers, ten levels below the gate, were clocked at 2.13 to 2.22 ns.

Lifting the gate moves its clock pin from the leaf net to the net of a
higher tree buffer, ``clknet_1_0_0_clk`` two levels up or ``clknet_0_clk``,
the root buffer's output, three levels up. ``flow/cts.tcl`` then puts 8x
buffers one at a time between the gate and its own tree as long as the
tree's root is clocked no later than before the lift, and takes the last
one out if it would make the root later. Two levels (R24b) were taken
before that rule: its second buffer brought the root to 0.935 ns against
0.896 ns, so the capture registers were clocked 0.039 ns later, which the
lead may not use. With the rule, three levels and two buffers (R24f) leave
the root at 0.847 ns, 0.049 ns earlier than before, within the tolerance
of 0.05 ns (``SRAM_GATE_LIFT_TOLERANCE``). The 16x branch buffers of R24d
and R24e made little difference and would change every macro's branch, so
the base's 8x branches were kept and the trial setting removed.

3 The Kept Trial R24f
=====================

``cts: clock gate u_probe.u_gate.u_cell lifted 3 levels to clknet_0_clk,
its tree's root at 0.847 ns (before 0.896) with 2 buffers``. Each macro's
figures at both corners are listed in the following table, in ns, on
placement estimates. "Read" is the worst slack of the paths from the
macro's read data, "input" that of the paths into its other pins; hold at
the capture registers is the read paths' hold at the fast corner.

=========================== ====== ====== ====== ====== ======= ======= ======= =======
Macro                       Lead   Lead   Read   Read   Input   Input   Capture Input
                            slow   fast   setup  setup  setup   setup   hold    hold
                                          slow   fast   slow    fast    fast    fast
=========================== ====== ====== ====== ====== ======= ======= ======= =======
probe bank 0 (512x32)       0.752  0.314  +0.517 +4.593 +5.099  +6.143  +1.848  +0.052
probe bank 1 (512x32)       0.827  0.357  +0.592 +4.635 +5.012  +6.081  +1.822  +0.088
probe bank 2 (512x32)       0.778  0.329  +0.540 +4.607 +5.009  +6.106  +1.838  +0.065
probe bank 3 (512x32)       0.807  0.355  +0.568 +4.631 +2.664  +5.100  +1.822  +0.086
probe bank 4 (512x32)       0.988  0.417  +0.756 +4.699 +3.232  +5.338  +1.742  +0.152
probe bank 5 (512x32)       0.791  0.352  +0.551 +4.631 +3.313  +5.365  +1.813  +0.080
matrix bank 0 (256x48)      1.135  0.517  +1.410 +4.978 +4.750  +5.950  +1.267  +0.176
matrix bank 1 (256x48)      1.203  0.560  +1.876 +5.173 +4.640  +5.892  +1.258  +0.216
difference queue (2P)       1.359  0.647  +1.713 +5.147 +2.648  +4.997  +1.131  +0.412
prefix buffer (2P)          1.343  0.641  +1.545 +5.050 +4.089  +5.645  +1.125  +0.337
=========================== ====== ====== ====== ====== ======= ======= ======= =======

Against R24a the 512x32 banks gained about 0.20 ns of lead and their
reads 0.19 ns of setup slack; their input paths gave up 0.2 ns and keep
more than 2.6 ns. The other macros keep leads of 1.1 to 1.4 ns. Hold at the
capture registers stays above 1.7 ns, since the fast-corner access is
1.9 ns to 2.4 ns. The stage's worst setup, -0.302 ns before repair, is the
prefix's window state and clock gate enables, not an SRAM path. The
lifted gate is clocked earlier, so its own enable came to -0.09 ns, and
repair closed it.
