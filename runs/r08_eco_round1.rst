.. ===========================================================================
.. r08_eco_round1.rst  -  first revision B ECO round and its repair trial
.. ===========================================================================

=====================================
R08 Revision B, ECO Round 1
=====================================

Sections 1 to 5 are the first runs of the round, on revision A as it stood
at commit ca8f447, and its trials. Section 6 is round 1 on the closed
revision A, in runs R09 and R10.

1 Build
=======

Revision B raises the core clock from 8.850 ns to 8.511 ns after netlist
freeze. Round 1 (``eco/round1.tcl``) ran on revision A as built by
``make final`` from commit ca8f447, whose final DEF has the sha256
``0fa2a16c1631...`` and which holds 59,753 standard cells without fill. The
routed outputs of that build were copied to ``build/h_eco/reva`` and the
round was run with ``make REVA_DIR=build/h_eco/reva REVB=build/h_eco/revb
revb THREADS=4``, with ``-f Makefile -f flow/eco.mk`` as the Makefile did
not yet include the rounds. The round, the extraction of its input and
output and its timing took 21 s together.

Each corner was extracted once with the kit's nominal rules, and the slow
and fast SPEF files carry the capacitance scaled by 1.12 and 0.88 on their
``*C_UNIT`` line (``flow/extract.tcl``). Both modes were timed at both
corners in one session.

2 Round 1
=========

Nothing fails at 8.511 ns, so the round changed no cell and wrote its
database, DEF, netlists and GDS as byte copies of revision A's. Its figures
before and after are listed in the following table.

================================ =========== ==========
Figure                           Before      After
================================ =========== ==========
func setup WNS, slow             +0.973 ns   +0.973 ns
func setup TNS, slow             0           0
func hold WNS, fast              +0.084 ns   +0.084 ns
func hold TNS, fast              0           0
shift setup WNS, slow            +5.207 ns   +5.207 ns
shift hold WNS, fast             +0.078 ns   +0.078 ns
failing endpoints, every scene   0           0
================================ =========== ==========

The round touched 0 cells of its cap of 1,195 (2% of 59,753) and of the
total cap of 2,987 (5%), and routed no net again. Fill and antenna diodes
are left out of both caps, as they are out of sign-off's frozen figures
(section 4). Revision A has no antenna diodes, and the kit needs no tap
cells.

The checks on round 1 are listed in the following table.

====================================== =====================================================
Check                                  Result
====================================== =====================================================
equivalence to the RTL (revb-equiv)    EQUIVALENT, exit 0, 39 s
supply wiring (check-supply-frozen)    pass, 26,720 pieces on VDD and 27,402 on VSS unchanged
supply check on a moved strap          failure seen (check-supply-frozen-test)
sign-off lock, sdc                     pass (1 and 21 items)
sign-off slack                         pass, 42 items, setup +0.999 ns, hold +0.076 ns
sign-off frozen                        error, ``frozen.start is the final layout itself``
sign-off goals                         period_ns 8.511 passes; cells_touched has no figure
====================================== =====================================================

The frozen check cannot compare a layout with itself, so it fails as long
as revision B is a copy of revision A, and the goal on the touched cells
then has no figures. The goals on bench figures and die area had no figures
either, because only the checks named were run. No whole sign-off run was
made.

The round's own timing and sign-off's agree to 26 ps on setup and 8 ps on
hold, as listed in the following table.

========================== ============ ============
Slack at 8.511 ns          Round        Sign-off
========================== ============ ============
func setup, slow           +0.973 ns    +0.999 ns
func hold, fast            +0.084 ns    +0.0765 ns
shift hold, fast           +0.078 ns    +0.0763 ns
========================== ============ ============

The round reads hold up to 8 ps more optimistic than sign-off, and its hold
repair aims 0.02 ns past zero (``ECO_HOLD_MARGIN``) to cover that.

3 Repair Trial at 7.4 ns
========================

The repair path was run on a scratch copy with ``ECO_PERIOD=7.4`` in
``build/h_eco/trial``. At 7.9 ns nothing fails either, so the trial period
was taken from the failing endpoints at the slow corner with maximum RC,
which are listed in the following table.

=========== ============ ===================
Period, ns  WNS, ns      Failing endpoints
=========== ============ ===================
7.9         > 0          0
7.6         > 0          0
7.5         -0.038       9
7.4         -0.138       94
7.3         -0.238       287
7.2         -0.338       421
=========== ============ ===================

The size step resized 24 cells. The buffer step tried buffers and took them
back, and the move step resized one more cell. Hold did not fail, so the
hold step did not run. The worst endpoint left is an SRAM read path
(``u_probe.g_bank[2].u_sram.rdata[22]``), which
sizing cannot shorten.

.. code-block:: text

   round1: 94 setup and 0 hold endpoints fail, budget 1195 cells
   round1: after step size, 24 cells changed
   round1: after step buffer, 24 cells changed
   round1: after step move, 25 cells changed
   round1: 465 nets to route again

The figures of the trial before and after are listed in the following table.

================================ =========== ==========
Figure                           Before      After
================================ =========== ==========
func setup WNS, slow             -0.138 ns   -0.122 ns
func setup TNS, slow             -4.464 ns   -2.117 ns
func setup failing endpoints     94          66
func hold WNS, fast              +0.084 ns   +0.084 ns
shift setup WNS, slow            +5.207 ns   +5.207 ns
shift hold WNS, fast             +0.078 ns   +0.078 ns
cells resized                    --          25 (2.1% of the round cap)
cells added, removed, moved      --          0
nets routed again                --          465
router violations, antennas      --          0, 0
================================ =========== ==========

The repair takes the wires off every net that it changes, tries taken back
included, so 465 nets were routed again for 25 cells. The fill was placed
again around the resized cells. The trial's netlist is EQUIVALENT to the
RTL (exit 0), and sign-off passed its frozen (8 items), placement (3),
routing (6) and antenna (1) checks, and check-supply-frozen passed.

A second trial at 7.4 ns with a cap of 0.02% (11 cells) tested the stop.
The size step changed 24 cells and was taken back, and the round ended with
no cell touched and no net routed again. Its first version set each cell's
location before its orientation, which turned one resized cell about its
origin and left it off its row.

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    _068368_ (sg13g2_nor2_1) overlaps _068365_ (sg13g2_xnor2_1)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The orientation is now restored first. A third scratch chain at 7.4 ns with
a temporary copy of the round as round 2 showed the hand-over between
rounds: round 2 started from round 1's 25 cells and its timing, resized 2
more cells and routed 405 nets again.

4 Frozen Figures
================

Sign-off's frozen figures were read on the trial and on a scratch DEF with
one added buffer, one added and connected antenna diode and one fill cell
replaced. They count logic cells only, as listed in the following table.

=========================== ===================================================
Change                      Counted
=========================== ===================================================
fill removed or placed      no (the trial placed 16 fewer fill cells)
antenna diode added         no, also when it is connected to a net
buffer added                yes, in cells_added
cell resized                yes, in cells_resized
cell resized and moved      in both cells_resized and cells_moved
=========================== ===================================================

The trial read ``cells_resized`` 25 and ``cells_moved`` 8, where the round
counted 25 cells, because the 8 moved cells are resized ones. The goal of
``signoff/icf_revb.toml`` adds the four figures, so it is never looser than
the cap, which counts each cell once.

5 Not Checked
=============

The buffer and hold steps did not change the trial, and no trial passed its
cap after adding buffers. Removing added buffers was checked only in a
scratch session, where a buffer, a resize and a move were taken back and no
cell or net differed from the start. No whole sign-off run was made, and
drc, lvs and the sign-off equiv and rtl checks were not run on either
layout. Round 1 must run again once revision A is rebuilt with its new grid
and clock tree, which make does when the database's hash changes.

6 Round 1 on the Closed Revision A
==================================

Round 1 ran again in the clean clone of R09 (commit dce5fa3), on revision A
with its core Metal5 straps, port buffers and SRAM clock branches, which
holds 59,844 standard cells without fill. The caps are therefore 1,196
cells a round and 2,992 in all. Nothing fails at 8.511 ns, so the round
touched no cell, routed no net again and passed its input on, and revision
B's DEF, netlists and GDS equal revision A's. Its figures are listed in the
following table.

================================ =========== ==========
Figure                           Before      After
================================ =========== ==========
func setup WNS and TNS, slow     +1.099 ns   +1.099 ns, TNS 0
func hold WNS and TNS, fast      +0.051 ns   +0.051 ns, TNS 0
shift setup WNS, slow            +5.119 ns   +5.119 ns
shift hold WNS, fast             +0.051 ns   +0.051 ns
failing endpoints, every scene   0           0
cells added, removed, resized,   --          0 (0% of 1,196 and of 2,992)
moved
nets routed again                --          0
================================ =========== ==========

Sign-off reads +1.211 ns of setup and +0.061 ns of hold on the same layout
(R09b), so the round's own timing is 0.11 ns pessimistic on setup and 10 ps
on hold here. The round's netlist is EQUIVALENT to the RTL (exit 0).

A trial with ``ECO_PERIOD=7.4`` on this revision A, in a scratch folder of
the working tree after commit dce5fa3 with the change of commit 77b2f66,
found one failing endpoint (WNS -0.012 ns), resized one cell, routed 3 nets
again with no router violation, and streamed its GDS with the layer-map
set-up copied from its input. Setup then read +0.023 ns.
