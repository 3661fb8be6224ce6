.. ===========================================================================
.. r07_sram_hold.rst  -  SRAM hold padding and the SRAM clock branches
.. ===========================================================================

=========================================
R07 SRAM Hold Padding and Clock Branches
=========================================

1 Runs
======

The routed block of R05 carried 807 delay cells, 707 of them
``sg13g2_dlygate4sd3_1``, and 803 of them sat in front of SRAM inputs,
against a budget of about 450 (Block Specification, section 8.3). After the
clock tree, hold failed at 351 endpoints at the fast corner (WNS -0.318 ns)
and at 341 at the slow corner (WNS -0.768 ns), all of them SRAM inputs.

R07a is the layout of R05 in ``build/flow``. R07b to R07f were made from a
clean export of commit 1b9234d, and R07g and R07h from one of commit
c41c545, with the changed flow files where the table says so and each in a
build folder of its own. R07b is commit 1b9234d unchanged and is the
reference for R07c to R07f. The SRAM repair margin is the hold slack over
sign-off's 50 ps that the repair aims for at the SRAM inputs. The runs are
listed in the following table.

==== ========================== ========================================== ===== =======================
Run  Build                      Flow                                       Delay Sign-off slack, clocks
                                                                           cells and electrical
==== ========================== ========================================== ===== =======================
R07a ``build/flow``             R05, SRAM repair margin 0.15 ns            807   pass, hold +0.076 ns
R07b ``build/h_hold/flow_ref``  commit 1b9234d, SRAM repair margin 0.15 ns 812   pass, hold +0.070 ns
R07c ``build/h_hold/flow``      SRAM clock branches, margin 0.05 ns        79    pass, hold +0.029 ns
R07d ``build/h_hold/flow_m10``  branches, margin 0.10 ns                   120   fail, slew on a tie net
R07e ``build/h_hold/flow_t``    branches, margin 0.10 ns, tie nets         120   pass, hold +0.015 ns
R07f ``build/h_hold/flow_u15``  branches, margin 0.15 ns, tie nets         166   not run
R07g ``build/h_hold/flow_gref`` commit c41c545, SRAM repair margin 0.15 ns 815   pass, hold +0.073 ns
R07h ``build/h_hold/flow_g``    commit c41c545 with the flow of R07e       127   pass, hold +0.061 ns
==== ========================== ========================================== ===== =======================

R07e is the proposed flow. The clock branches alone take the delay cells
from 812 to 166 (R07f), and the smaller margin takes them to 120. R07g and
R07h repeat R07b and R07e on commit c41c545, which adds Metal5 straps to the
core grid.

2 Cause
=======

Address, data and enables come from registers placed at the macro, so the
path from a register's clock pin to the SRAM pin is almost all
clock-to-output. The SRAMs' Liberty views ask for more hold than that on
address and data, by up to 0.25 ns at the fast corner (1.32 V, -55 C view)
and up to 0.65 ns at the slow corner (1.08 V, 125 C). The tree clocked each
SRAM together with the registers that launch into it, so no skew covered the
difference, and every address and data pin was padded, with 1.8 cells a pin
on average. The hold time also grows with the clock's edge. ``A_ADDR`` asks
for 0.34 ns at the fast corner behind a 34 ps clock edge and 0.40 ns behind
a 112 ps edge, with a 34 ps data edge.

The figures of R07a after the tree are listed in the following table, one
row per macro type and pin group. Hold is the Liberty value that the timer
took at the pins, and register to pin is the shortest clock-to-output and
wire. Skew is the SRAM clock arrival less that of the launching register,
after the common path credit, so a positive skew costs hold. Pairs are fast
corner / slow corner, and all times are in ns.

======== ======= ==== =========== =========== =========== ============= =============== =====
Macro    Group   Pins Hold, fast  Hold, slow  Register to Skew          Worst slack     Delay
                                              pin                                       cells
======== ======= ==== =========== =========== =========== ============= =============== =====
256x48   address 16   0.27 - 0.30 0.68 - 0.74 0.15 / 0.37 -0.01 / -0.01 -0.179 / -0.403 24
256x48   data    96   0.33 - 0.39 0.84 - 1.00 0.14 / 0.34 +0.00 / +0.01 -0.318 / -0.768 203
256x48   enables 6    0.11 - 0.15 0.25 - 0.34 0.15 / 0.35 -0.01 / -0.03 -0.046 / -0.016 6
512x32   address 54   0.22 - 0.30 0.52 - 0.77 0.15 / 0.35 +0.01 / +0.02 -0.187 / -0.406 75
512x32   data    192  0.26 - 0.33 0.67 - 0.85 0.14 / 0.32 +0.01 / +0.00 -0.238 / -0.539 344
512x32   enables 18   0.10 - 0.14 0.24 - 0.34 0.14 / 0.34 +0.01 / +0.02 -0.036 / +0.001 9
two-port address 32   0.21 - 0.31 0.52 - 0.77 0.15 / 0.37 +0.01 / +0.01 -0.164 / -0.352 44
two-port data    64   0.30 - 0.35 0.76 - 0.92 0.15 / 0.35 +0.02 / +0.05 -0.270 / -0.651 95
two-port enables 8    0.11 - 0.14 0.25 - 0.32 0.16 / 0.39 +0.02 / +0.03 +0.019 / +0.136 6
======== ======= ==== =========== =========== =========== ============= =============== =====

The BIST inputs, the byte masks, ``A_DLY`` and ``B_DLY`` and the second data
port of the two-port macros are tied (1,490 pins). They have no timing path
and no delay cell in any run.

3 Change
========

``flow/cts.tcl`` takes every SRAM clock pin off its leaf once the tree is
built. Below the top buffer of each tree that has SRAMs, the ``clk`` root
and the first buffer behind the probe buffers' clock gate, one
``sg13g2_buf_16`` is added, and from it each SRAM gets a chain of
``sg13g2_buf_8`` at most 550 um apart, ending at its clock pins. Leaf
buffers left without loads are removed. The chains do not wait for the
tree's balancing, so the SRAMs are clocked ahead of their registers. In
trials on the tree of R07a, chains spaced at 300 um clocked the probe
buffers 50 ps later at the fast corner, and at 700 um the slew at the chain
inputs reached 180 ps at the slow corner.

The repair's macro hold uncertainty (``MACRO_HOLD_UNCERTAINTY``) replaces
the clock's 50 ps at the SRAM clock pins rather than adding to it. With the
hold margin of 0.05 ns, 0.15 ns therefore aimed at 0.15 ns over sign-off's
uncertainty. The lowest hold slack at the SRAM inputs, at the fast corner in
ns, is listed in the following table at each step. The drift is the worst
change from the repair's estimate to sign-off among the pins that the repair
left within 50 ps of its lowest slack.

==== ======== ======= ======== ===============
Run  Repair   Routed, Sign-off Drift, repair
     estimate flow             to sign-off, ps
==== ======== ======= ======== ===============
R07a +0.164   +0.141  +0.127   -56
R07b +0.167   +0.124  +0.099   -81
R07e +0.100   +0.053  +0.065   -80
==== ======== ======= ======== ===============

An SRAM repair margin of 0.1 ns covers the worst drift seen, with about
20 ps to spare, so ``MACRO_HOLD_UNCERTAINTY`` is now 0.10 ns. R07c shows
what a margin of 0.05 ns leaves: +0.029 ns at sign-off, with 79 cells.

R07d failed sign-off's slew limit on a constant net, which R07e mends in
``flow/repair.tcl``. The repairs before the tree had merged tie cells and
buffered the merged nets, so one ``sg13g2_tiehi`` reached the resets of 875
flip-flops through 365 buffers and inverters, the last a ``sg13g2_buf_1``
with about 2 mm of wire. The flow's timer gives a constant net no slew. The
net is in every run without the tie fix. Its slew at the slow corner was
2.203 ns in R07a, below 2.14 ns in R07b, 2.238 ns in R07c and 2.629 ns in
R07d, against a limit of 2.507 ns. The repair now gives every load behind
such a chain a tie cell of its own and removes the chain.

.. code-block:: text

   FAIL  electrical  slew/func/slow_1p08V_125C: 7 pins over; worst
         u_probe.g_bank[0].u_sram.rdata[6]$_DFF_P_/RESET_B 2.629 ns (at most 2.507)
   repair: 877 tie loads given their own cells, 373 chain cells removed

The clock tree stage of R07e reported these branches.

.. code-block:: text

   cts: SRAM clock branch from clknet_0_clk to u_diff_queue.u_queue.u_macro, 986 um, 2 buffers
   cts: SRAM clock branch from clknet_0_clk to u_prefix.u_buffer.u_macro, 998 um, 2 buffers
   cts: SRAM clock branch from clknet_0_clk to u_rls.u_bank_0.u_macro, 1278 um, 3 buffers
   cts: SRAM clock branch from clknet_0_clk to u_rls.u_bank_1.u_macro, 1226 um, 3 buffers
   cts: SRAM clock branch from clknet_0__000438_ to u_probe.g_bank\[0\].u_sram.u_macro, 1500 um, 3 buffers
   ...
   cts: SRAM clock branch from clknet_0__000438_ to u_probe.g_bank\[5\].u_sram.u_macro, 1175 um, 3 buffers

4 Before and After
==================

The skew and the delay cells of R07e are listed in the following table by
macro type, with skew taken as in section 2. Pairs are fast corner / slow
corner, and all times are in ns.

======== ============= ============= ============ ==================
Macro    Skew after    Skew, routed  Delay cells, Lowest hold slack,
         the tree                    R07a / R07e  sign-off, fast
======== ============= ============= ============ ==================
256x48   -0.55 / -1.32 -0.54 / -1.30 233 / 0      +0.216
512x32   -0.22 / -0.51 -0.22 / -0.50 428 / 120    +0.065
two-port -0.63 / -1.51 -0.60 / -1.43 145 / 0      +0.314
======== ============= ============= ============ ==================

The probe buffers keep 20 cells on address pins and 100 on data pins. Their
clock gate sits in the middle of the die, and the chains from it lead the
probe registers by only 0.2 ns at the fast corner, which left their data
pins up to 0.04 ns short of hold before the margin.

The main figures are listed in the following table. Delay cells are counted
in the final database. Figures marked (flow) come from the flow's own
reports, and the others from ``signoff run --only slack,clocks,electrical``
and ``--only power`` on each build. Setup and clock figures are at the slow
corner. All times are in ns.

============================================== =========== =========== ==========
Figure                                         R07a        R07b        R07e
============================================== =========== =========== ==========
Delay cells, all                               807         812         120
Delay cells at SRAM pins                       803         806         120
Delay cells, ``sg13g2_dlygate4sd3_1``          707         718         60
Hold after the tree, fast: WNS, failing (flow) -0.318, 351 -0.333, 358 -0.038, 52
Hold after the tree, slow: WNS, failing (flow) -0.768, 341 -0.776, 346 -0.092, 49
SRAM read paths, setup slack                   +1.338      +1.267      +1.591
SRAM address, data and enables, setup slack    +5.902      +6.029      +4.693
SRAM inputs, hold slack, fast                  +0.127      +0.099      +0.065
Hold WNS, fast                                 +0.077      +0.070      +0.015
Hold WNS, typical                              +0.152      +0.132      +0.077
Hold WNS, slow                                 +0.292      +0.213      +0.127
Setup WNS at 8.850 ns                          +1.338      +1.267      +1.546
Setup WNS at 8.511 ns (flow)                   +0.996      +0.931      +1.226
Power, workload at typical, mW                 44.11       43.77       43.83
Clock power, mW                                10.74       10.39       10.54
Register clock latency, mean                   2.169       2.302       2.315
SRAM clock latency, mean, slow (flow)          2.036       2.163       1.160
SRAM clock latency, mean, fast (flow)          0.873       0.921       0.496
Port register skew                             0.104       0.110       0.103
Clock skew                                     0.171       0.186       0.185
Clock slew at registers, typical, ps           53.2        54.5        53.2
Largest clock fanout (flow)                    8           8           8
Cells (flow)                                   59,753      59,929      59,737
Standard-cell area, um2 (flow)                 884,146     884,732     878,734
Probe channel density, largest (flow)          0.672       0.683       0.663
Global route reserve scale (flow)              0.8         0.8         0.6
============================================== =========== =========== ==========

The SRAM read paths were the worst setup paths of R07a and R07b. In R07e
they gain the SRAMs' lead, and the worst setup path lies elsewhere. The SRAM
input paths lose the same lead and keep more than 4.6 ns. The lowest hold
slack of R07e, +0.015 ns at the fast corner, is not at an SRAM. It is the
scan input path from ``scan_in[7]`` to the SCD pin of
``u_probe.g_bank[3].u_sram.rdata[31]``, which the general hold margin of
0.05 ns covers and which the flow put at +0.042 ns. The same path had
+0.141 ns in R07b, where its port buffer drove a hold buffer.

The same change on commit c41c545 is compared in the following table, with
figures taken as above.

=========================================== ======================== ========================
Figure                                      R07g                     R07h
=========================================== ======================== ========================
Delay cells, all                            815                      127
SRAM read paths, setup slack                +1.278                   +1.597
SRAM address, data and enables, setup slack +5.888                   +4.776
SRAM inputs, hold slack, fast               +0.126                   +0.061
Hold WNS, fast / typical / slow             +0.073 / +0.130 / +0.210 +0.061 / +0.080 / +0.122
Setup WNS at 8.850 ns                       +1.278                   +1.550
Setup WNS at 8.511 ns (flow)                +0.941                   +1.228
Power, workload at typical, mW              43.80                    43.88
Register clock latency, mean                2.305                    2.317
SRAM clock latency, mean, slow (flow)       2.168                    1.162
Port register skew                          0.115                    0.117
Clock slew at registers, typical, ps        53.2                     54.1
Global route reserve scale (flow)           0.8                      0.6
=========================================== ======================== ========================

Sign-off also passed ``equiv``, ``structure``, ``placement``, ``routing``
and ``antenna`` on R07e. After the last edits to the flow files, which
changed comments and added a guard that no chain in this block meets, a run
from them in ``build/h_hold/flow_final`` gave a DEF identical to that of
R07e.

5 Unchecked
===========

Only the sign-off groups named above were run: slack, clocks and electrical
on R07a to R07e, R07g and R07h, power on R07a, R07b, R07e, R07g and R07h,
and the logic and layout groups named in section 4 on R07e. The kit's DRC
and LVS decks, IR drop, ``rtl``, ``gatesim``, the benches and the other
checks were not run on any R07 layout. R07f was judged by the flow's figures
alone. The ``record`` check will fail until ``runs/signoff.csv`` is recorded
again, because setup and hold slack have moved by more than 2%. The margin
rests on the routed runs of one floorplan. The global route of R07d, R07e
and R07h needed its reserves cut to 0.6 of their values, against 0.8 for the
other runs, and the reason was not looked into.
