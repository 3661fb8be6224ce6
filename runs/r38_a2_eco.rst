.. ===========================================================================
.. r38_a2_eco.rst  -  revision A2's functional ECO on A1's database
.. ===========================================================================

========================================================
R38 Revision A2, Functional ECO on Revision A1's Database
========================================================

1 Run
=====

``make a2`` of commit 13b19c3 at 6 threads, from A1's routed database of
this machine (DEF MD5 65f6d0b0..., as in R33 and R37), once in a folder of
its own and once in ``build/a2``, which gave the same DEF and netlist byte
for byte (MD5 66d293a1... and 01b18b33...). Every stage took under a minute
except the repair (about 40 s of repair and 3 minutes of a hold repair that
can only act on the patch) and the route (about 2 minutes for the scratch
session and 40 s for the splice). The trials before it are in section 5.

2 Patch
=======

A2's netlist (44,021 cells, proved equal to A2's RTL) against A1's routed
netlist (52,555 cells). The report of ``scripts/eco_patch.py``:

.. code-block:: text

   registers added     40
   registers changed   16 (u_reg_port.core_rdata[0] ... u_reg_port.core_rdata[15])
   cells added         531
   cells removed       102
   tie cells added     0
   routed nets reused  422
   reuses refuted      0 ()

The 531 cells are 222 ``a22oi_1``, 47 ``nand4_1``, 46 ``inv_1``, 40
flip-flops, 39 ``buf_2``, 29 ``nand2_1``, 17 ``buf_1`` and 91 others,
among them the buffer ``eco_split_29``, which takes over the scan load of
``u_reg_port.hold_addr[0]`` so that the new address decode can use it. The
102 removed cells are the old read multiplexer's (43 ``a22oi_1``, 23
``inv_1``, 11 ``nand2_1``, 10 ``nand3_1``, 6 ``nand4_1`` and 9 others).
With the hook-up's 5 leaf buffers and the repair's 61 cells, 597 cells are
added and 102 removed, 699 against the goal of 1,049, and no A1 cell is
moved or resized.

3 Placement, Hook-up, Repair and Placed Trial
=============================================

The legalizer moved 39 cells more than 12 rows (at most 135 um, a snapshot
register) because the register block's region is full. No cell landed on
clock wiring in the place stage, two did in the repair stage and were
legalized again. The hook-up put 7 new flip-flops on kept leaves of ``clk``
and 33 on five leaf buffers of the masters of their neighbours (four
``buf_4`` beside ``clkbuf_leaf_73_clk``, one ``buf_16`` beside
``clkbuf_leaf_96_clk``), whose parents then drive 6 and 2 loads. It put
the 40 flip-flops into chain 3, which grows from 833 to 873.

The placed trial at 8.511 ns, slow corner, with placement parasitics:

======================================== ============== ==============
Endpoints                                Before repair  After repair
======================================== ============== ==============
Snapshot registers, worst setup          +0.441 ns      +1.626 ns
Read data registers, worst setup         -1.581 ns      +1.267 ns
Active weight to read data, worst setup  --             +3.164 ns
Commit count, worst setup                +0.578 ns      +1.255 ns
``TAP_SEL``, worst setup                 -0.566 ns      +1.609 ns
New flip-flops, worst hold, fast corner  --             +0.103 ns
======================================== ============== ==============

The worst path from an active weight is
``u_predictor.g_lane[1].g_used.u_lane.active[88]`` to
``u_reg_port.core_rdata[14]``, 6.979 ns of arrival against 10.143 ns
required. Before repair the read data missed through the address decode's
long unbuffered nets, not through the weight bus.

4 Route and Masks
=================

.. code-block:: text

   nets added     597
   nets changed   463
   nets removed   102
   clock nets changed 4 (clknet_11_10__f_clk clknet_11_4__f_clk clknet_leaf_73_clk clknet_leaf_96_clk)
   nets ripped up 383
   clock or supply nets over new pins 0
   attempts 1

   other_nets_identical                     51367
   final_drc_violations                     0
   final_wiring_faults                      0
   final_antenna_violations_all_nets        0

The changed clock nets are the two parents of the leaf buffers and two
kept leaves that gained sinks. The mask comparison with A1's GDS passes:
the base layers change only at the sites that the patch's cells took in
some stage (26,486 um2 of sites), and 2,502 instances differ, all inside
them.

.. code-block:: text

   layer    name              change_um2  outside_um2
   1/0      Activ.drawing       3698.829        0.000
   5/0      GatPoly.drawing     3236.221        0.000
   6/0      Cont.drawing         399.172        0.000
   10/0     Metal2.drawing      6464.148        0.000
   30/0     Metal3.drawing     12002.321        0.000
   50/0     Metal4.drawing     16278.015        0.000
   67/0     Metal5.drawing      8468.553        0.000

5 Trials Before the Run
=======================

=============================================== =========================================================
Trial                                           Outcome
=============================================== =========================================================
Route with no pin-access screen                 233 pins without an access point (DRT-0073)
Rip-up of signal nets over new pins             1 pin left, an A1 flip-flop's ``SCE`` whose neighbour
                                                the repair had shifted by 1.92 um
Repair with A1 cells unlocked                   11 A1 cells shifted by the repair's own legalization;
                                                every A1 cell is now locked through the repair
New cells named without bus escapes             115 nets without parasitics at sign-off, since the DEF
                                                read the new flip-flops' names as bus bits
Leaf values drawn in order of evaluation        the patch changed from run to run, and one chance match
                                                (``_00009_`` for ``_04438_``) gave a netlist that the
                                                checker refuted at ``core_rdata[5]`` and ``[9]``; values
                                                now follow from the leaf's name, and reuses are confirmed
Reused nets taken by fewest loads               new registers pulled 400 um from the register block,
                                                legalization failed; reuses now near the register
Fill reach of 60 um                             legalization failed at 196 um; 150 um
Repair legalizing every patch cell              83 fill changes outside the final sites
=============================================== =========================================================
