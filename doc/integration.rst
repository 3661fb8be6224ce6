.. ===========================================================================
.. integration.rst  -  placing icf in the chip
.. ===========================================================================

#############################
PAREDES-ICF Integration Notes
#############################

*******************
1 Block in the Chip
*******************

The chip holds two instances of ``icf``, one for each upstream channel. Each
instance sits between the channelizer and the FFT of its channel in the front
end, with its north edge facing them. Both instances use the same hardened
block, built with N = 8 taps (``INFO`` reads 8), and the same views of the
revision that the chip is built for (section 6). A chip for channels with
strong ingress can place the 12-tap derivative ``icf_t12`` of release 1.3
instead, whose outline and supply pins are given in section 8.

Both instances are placed in R0. A mirrored instance would reverse the order
of the north pins or move them to the south edge, and the front end's order is
written for R0.

The figures that the top level needs are listed in the following table.

============================ ======================================================
Item                         Value
============================ ======================================================
Die outline                  2,540.16 um x 1,270.08 um (releases 1.1 and 1.2),
                             2,691.36 um x 1,345.68 um for ``icf_t12``
Signal routing               Metal2 to Metal5
Supply layers                Metal1 rails, Metal5 straps, TopMetal1 straps
Layer left to the top        TopMetal2, free over the whole block
Supply pins                  ``VDD`` and ``VSS`` on TopMetal1 vertical straps
Signal pins                  76 on the north edge, 60 on the south edge, all on
                             Metal4
Static IR drop in the block  at most 2% of the supply
============================ ======================================================

******
2 Pins
******

The ports, their clocks and the north pin order are specified in the
PAREDES-ICF Interface Datasheet (sections 2.1 and 2.2). The north pins follow
that order from west to east, and the LEF of the block places them so. The pin
groups of the routed layout of release 1.1 (run R12) are listed in the
following table, with positions as pin centres from the block's west edge.

================================== ======= ====== ===================== ====================================
Group                              Edge    Pins   Position (um)         Placement
================================== ======= ====== ===================== ====================================
Sample input, flags, output        North   74     748.32 to 1,791.84    Front end's order, input and output
                                                                        bits interleaved
``clk``, ``rst_n``                 North   2                            Between bits 15 and 16
``reg_*`` and ``reg_clk``          South   42     452.64 to 629.28      West of the centre
``scan_*``                         South   18     1,916.16 to 2,082.24  East of the centre
================================== ======= ====== ===================== ====================================

The north pins lie at a pitch of about 14.3 um between the two corner macros.
The interleaved order matches where the channelizer and the FFT sit, so their
buses reach the pins without crossing.

*******************
3 Clocks and Resets
*******************

==========
3.1 Clocks
==========

The clocks that the top must supply are listed in the following table.

============ ======================================= ================================
Port         Functional mode                         Scan shift
============ ======================================= ================================
``clk``      113 MHz in revision A, 117.5 MHz in     25 MHz
             revision B
``reg_clk``  40 MHz, asynchronous to ``clk``         25 MHz
============ ======================================= ================================

Both clocks must run for the reset lengths below. The two instances may share
``clk`` and ``reg_clk``.

=================
3.2 Clock Latency
=================

The block's clock trees delay each clock from its pin to the registers. The
top must balance its own registers that face the block against the mean
insertion delay below, and its tree must treat each instance's clock pin as a
sink with that delay. The port budgets of section 3.3 count from the same mean
arrival.

The insertion delay at the registers is listed in the following table. It was
read in the Liberty sessions of the views (section 5), with an ideal edge at
the clock pin, at the 5,831 rising-edge registers on ``clk`` and the 44 on
``reg_clk``, each arrival taken midway between early and late. The figures
are those of the views of release 1.1 (run R12). Both revisions have the
same layout, so their figures are equal.

========== ===================== ============================== ================
Revision   Corner                ``clk`` mean (min to max), ns  ``reg_clk``, ns
========== ===================== ============================== ================
A and B    slow, 1.08 V 125 C    2.004 (1.896 to 2.110)         0.216
A and B    typical, 1.20 V 25 C  1.256 (1.176 to 1.321)         0.138
A and B    fast, 1.32 V -40 C    0.840 (0.787 to 0.885)         0.097
========== ===================== ============================== ================

The registers behind the inferred clock gates count in these figures. The
SRAM clock pins are clocked ahead of the registers, by 0.56 ns or more at the
slow corner, and do not count in the mean.

Each Liberty view also carries this delay, as the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of each clock pin against the slew at the pin.
The maximum above is the zero-slew entry of the maximum table, and a slower
edge from the top adds to it as the table gives. The minimum table starts at
the SRAM clock pins. Each revision's views list the figures in
``icf_clock_latency.txt``.

================
3.3 Port Budgets
================

The block is signed off against the external budgets in the following table,
with a ``sg13g2_buf_4`` driving each input and 20 fF on each output. The top
must meet the complementary share on its side.

================================================== =========== ================ =================
Ports                                              Clock       Input delay (ns) Output delay (ns)
================================================== =========== ================ =================
``in_valid``, ``in_data``, ``out_ready``           ``clk``     3.4
``in_flag_sym``, ``in_flag_pfx``,                  ``clk``     4.2
``in_flag_probe``
``in_ready``, ``out_valid``, ``out_data``,         ``clk``                      3.4
``out_flag_*``
``reg_rst_n``, ``reg_req``, ``reg_write``,         ``reg_clk`` 11.0
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``                         ``reg_clk``                  11.0
``scan_in[0]``, ``scan_out[0]`` in functional mode ``reg_clk`` 7.5              7.5
``scan_in[7:1]``, ``scan_out[7:1]`` in functional  ``clk``     2.655 (A),       2.655 (A),
mode                                                           2.553 (B)        2.553 (B)
Every port in scan shift                           both        12.0             12.0
================================================== =========== ================ =================

An input delay is the time after the clock edge at which the top's path
delivers the signal, and an output delay is the time that the top's path needs
after the block's pin, setup included. Both count from the clock edge as it
arrives at the block's registers, at the mean insertion delay of section 3.2.
In functional mode the scan ports keep 30% of their clock's period.

==========
3.4 Resets
==========

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is released
through a synchronizer inside the block, so the top needs no synchronizer of
its own. Inside the block, each assertion is timed from the pin to its
synchronizer within one period of the clock that it resets. ``rst_n`` has no
input budget for the top's path, and ``reg_rst_n`` has that of the register
port. The minimum lengths and what each reset clears are given in the
PAREDES-ICF Interface Datasheet (section 7). At power-up both resets must be
asserted together with both clocks running. ``scan_mode`` and ``scan_en`` must
be held at 0 in functional operation.

In revisions A3 and B3 and in the derivatives built from the current
sources, each reset is also asserted through its synchronizer, so its domain
clears at the second or third edge of its clock after the fall, and the
clock must run while the reset falls. ``rst_n`` reaches ``in_ready`` and
``out_valid``, and ``reg_rst_n`` reaches ``reg_ack`` and ``reg_rdata``,
through one AND gate each, so that these outputs fall with their reset. The
Liberty views carry these arcs, and the SDC bounds them, with every other
path from each reset, by a maximum delay of one period of its clock. The
top's paths to both resets should stay short against that bound. The
minimum lengths are unchanged.

Each instance has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``).
Chain 0 is clocked by ``reg_clk`` and chains 1 to 7 by ``clk``, so the top's
scan controller must shift both clock ports together.

*******
4 Power
*******

The block's supply pins are its TopMetal1 vertical straps, 3.2 um wide and
running from 11.12 um to 1,258.96 um above the south edge. The straps of each
net repeat at a pitch of 75.6 um. The straps of the routed layout of release
1.1 (run R12) are listed in the following table, with positions as strap
centres from the west edge.

====== ======= =====================
Net    Straps  Centres (um)
====== ======= =====================
VDD    33      87.12 to 2,506.32
VSS    33      49.32 to 2,468.52
====== ======= =====================

The top runs its TopMetal2 horizontal straps across the block. Every crossing
of a TopMetal2 strap with a TopMetal1 strap of the same net is a feed point,
to be joined by a via array. The block's own drop is analysed with the supply
applied at these feed points, for TopMetal2 straps of each net at a pitch of
150 um, ``VDD`` from 50 um and ``VSS`` from 125 um above the block's south
edge. The top's straps must cross the block at these heights and pitch or
closer. The feed points are listed in the following table.

====== ================================== ==================
Net    TopMetal2 strap heights (um)       Feed points
====== ================================== ==================
VDD    50 to 1,250, every 150             297 (9 x 33)
VSS    125 to 1,175, every 150            264 (8 x 33)
====== ================================== ==================

``signoff/icf.feeds.toml`` holds every feed point with its layer and
coordinates. ``scripts/feed_points.py`` writes it from the placed DEF for the
drop analysis of the sign-off run.

The static IR budget of 3% per rail is divided between the levels, because
their drops add on the way from the chip's supply to a cell inside the block.
The shares are listed in the following table.

=============================================== ============
Level                                           Static drop
=============================================== ============
Block, from the feed points to any cell         2%
Top, from the supply pads to the feed points    1%
Total per rail                                  3%
=============================================== ============

The SRAMs' array supply is joined to ``VDD`` inside the block, so the top sees
one supply net and one ground net per instance.

****************
5 Hand-off Views
****************

``make views`` writes the views of both revisions, each into a folder of its
own and each from its revision's routed database alone (section 6).
``make views-reva`` and ``make views-revb`` write one revision. The views of a
revision are listed in the following table. The file names are the same in
both folders.

=============================== =========================================================
File                            Contents
=============================== =========================================================
``icf.gds``                     Full layout with the SRAM layouts merged
``icf.lef``                     Abstract with outline, pins, supply straps and
                                obstructions from Metal1 to TopMetal1
``icf.v``                       Routed netlist without fill cells
``icf_power.v``                 Routed netlist with supply pins and every cell, for LVS
``icf_slow.spef``               Parasitics at the slow corner (max RC)
``icf_typ.spef``                Parasitics at the typical corner (nominal RC)
``icf_fast.spef``               Parasitics at the fast corner (min RC)
``icf_slow_1p08V_125C.lib``     Timing model at the slow corner
``icf_typ_1p20V_25C.lib``       Timing model at the typical corner
``icf_fast_1p32V_m40C.lib``     Timing model at the fast corner
``icf_func.sdc``                Functional constraints with the revision's ``clk``
                                period written in
``icf_shift.sdc``               Scan shift constraints
``icf_func_CORNER.sdc``         Functional constraints of one corner for the chip's
                                timer, with the reference pins of the port budgets
                                written in (one file for each Liberty corner)
``icf_shift_CORNER.sdc``        Scan shift constraints of one corner for the chip's
                                timer (one file for each Liberty corner)
``icf_clock_latency.txt``       Clock insertion delay at each corner (section 3.2)
=============================== =========================================================

The parasitics are a nominal extraction of the routed layout, with every
capacitance scaled by 1.12 for max RC and by 0.88 for min RC. Each Liberty
view is written in a session that has only its own corner and that corner's
parasitics loaded, because a session with several corners gives every view the
slow clock-to-output. The fast corner uses the SRAMs' -55 C views, since the
kit has none at -40 C. The views are written from the functional constraints
without their driving-cell lines, so that the clock port's driver is not
counted into every arc.

A timing model holds no clock period. Its arcs depend on the layout alone, so
the period of a revision reaches the top through the SDC. ``icf_func.sdc`` and
``icf_shift.sdc`` count every port delay from the mean clock arrival at the
registers (``at_mean_arrival``) through the sign-off helper. They are kept for
the block's own timing and sign-off, which load the helper.

The chip's timer reads the standalone SDC of its mode and corner instead,
which needs no helper, together with the Liberty view and the parasitics of
the same corner. The files that go together are listed in the following
table.

=================== =========================== ================= ================================ =================================
Corner              Liberty view                Parasitics        Functional mode                  Scan shift mode
=================== =========================== ================= ================================ =================================
``slow_1p08V_125C`` ``icf_slow_1p08V_125C.lib`` ``icf_slow.spef`` ``icf_func_slow_1p08V_125C.sdc`` ``icf_shift_slow_1p08V_125C.sdc``
``typ_1p20V_25C``   ``icf_typ_1p20V_25C.lib``   ``icf_typ.spef``  ``icf_func_typ_1p20V_25C.sdc``   ``icf_shift_typ_1p20V_25C.sdc``
``fast_1p32V_m40C`` ``icf_fast_1p32V_m40C.lib`` ``icf_fast.spef`` ``icf_func_fast_1p32V_m40C.sdc`` ``icf_shift_fast_1p32V_m40C.sdc``
=================== =========================== ================= ================================ =================================

Each standalone file holds the constraints of its mode, with the revision's
period and setup uncertainty written in, and counts every port delay from a
register clock pin named in the file (``-reference_pin``). The helper takes
the register nearest the mean clock arrival of the corners loaded in a
session, and sign-off times one corner a session, so each corner has a pin of
its own. ``make views`` picks it in an OpenROAD session with that corner
alone, on the routed netlist and its parasitics. Both modes give the same
pins, which are listed for release 1.5 in the following table.

============ =============== =========== =======================================================================
Design       Corner          Clock       Reference pin
============ =============== =========== =======================================================================
A, B         slow_1p08V_125C ``clk``     ``u_predictor.g_lane[0].g_used.u_lane.prod_ri_low[11]$_DFFE_PP0P_/CLK``
A, B         slow_1p08V_125C ``reg_clk`` ``u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK``
A, B         typ_1p20V_25C   ``clk``     ``u_probe.g_bank[0].u_sram.rdata[9]$_DFF_P_/CLK``
A, B         typ_1p20V_25C   ``reg_clk`` ``u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK``
A, B         fast_1p32V_m40C ``clk``     ``u_probe.g_bank[2].u_sram.rdata[11]$_DFF_P_/CLK``
A, B         fast_1p32V_m40C ``reg_clk`` ``u_reg_port.hold_wdata[11]$_DFFE_PP_/CLK``
A1, B1       slow_1p08V_125C ``clk``     ``u_predictor.g_lane[0].g_used.u_lane.prod_ri_low[16]$_DFFE_PP0P_/CLK``
A1, B1       slow_1p08V_125C ``reg_clk`` ``u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK``
A1, B1       typ_1p20V_25C   ``clk``     ``u_probe.g_bank[0].u_sram.mem_din[12]$_DFF_P_/CLK``
A1, B1       typ_1p20V_25C   ``reg_clk`` ``u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK``
A1, B1       fast_1p32V_m40C ``clk``     ``u_predictor.g_lane[0].g_used.u_lane.op_weight[7]$_DFFE_PP0P_/CLK``
A1, B1       fast_1p32V_m40C ``reg_clk`` ``u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK``
``icf_t12``  slow_1p08V_125C ``clk``     ``u_probe.g_bank[3].u_sram.mem_din[19]$_DFF_P_/CLK``
``icf_t12``  slow_1p08V_125C ``reg_clk`` ``u_reg_port.hold_wdata[11]$_DFFE_PP_/CLK``
``icf_t12``  typ_1p20V_25C   ``clk``     ``u_rls.sample[0][28]$_DFFE_PP0P_/CLK``
``icf_t12``  typ_1p20V_25C   ``reg_clk`` ``u_reg_port.reg_rdata[1]$_DFFE_PP0P_/CLK``
``icf_t12``  fast_1p32V_m40C ``clk``     ``u_rls.pi_value[46]$_DFFE_PP0P_/CLK``
``icf_t12``  fast_1p32V_m40C ``reg_clk`` ``u_reg_port.hold_addr[1]$_DFFE_PP_/CLK``
``icf_f140`` slow_1p08V_125C ``clk``     ``u_rls.u_seq.s5_count[3]$_DFFE_PP0P_/CLK``
``icf_f140`` slow_1p08V_125C ``reg_clk`` ``u_reg_port.hold_addr[2]$_DFFE_PP_/CLK``
``icf_f140`` typ_1p20V_25C   ``clk``     ``u_predictor.delay[145]$_DFFE_PP0P_/CLK``
``icf_f140`` typ_1p20V_25C   ``reg_clk`` ``u_reg_port.hold_wdata[4]$_DFFE_PP_/CLK``
``icf_f140`` fast_1p32V_m40C ``clk``     ``u_predictor.g_lane[0].g_used.u_lane.acc_re[4]$_DFFE_PP0P_/CLK``
``icf_f140`` fast_1p32V_m40C ``reg_clk`` ``u_reg_port.hold_wdata[8]$_DFFE_PP_/CLK``
``icf_m8``   slow_1p08V_125C ``clk``     ``u_rls.u_lane.product_re[0]$_DFFE_PP0P_/CLK``
``icf_m8``   slow_1p08V_125C ``reg_clk`` ``u_reg_port.reg_rdata[12]$_DFFE_PP0P_/CLK``
``icf_m8``   typ_1p20V_25C   ``clk``     ``u_rls.vector[0][63]$_DFFE_PP0P_/CLK``
``icf_m8``   typ_1p20V_25C   ``reg_clk`` ``u_reg_port.hold_wdata[0]$_DFFE_PP_/CLK``
``icf_m8``   fast_1p32V_m40C ``clk``     ``u_predictor.delay[121]$_DFFE_PP0P_/CLK``
``icf_m8``   fast_1p32V_m40C ``reg_clk`` ``u_reg_port.u_ack_sync.stable$_DFF_PP0_/CLK``
============ =============== =========== =======================================================================

``make check-standalone-sdc`` times every port of the routed netlist with its
parasitics in both modes at the slow, typical and fast corners, once under the
views' SDC and once under the standalone SDC of that mode and corner, each in
an OpenROAD session of its own as sign-off reads them. It fails where an
arrival or required time, early or late, rising or falling, differs by more
than 1 ps, and where a port, a file or a report is missing or a line cannot be
read. ``make check-budget-pins`` fails where a written pin is not the one
that the helper picks in that mode and corner. ``make
check-standalone-sdc-negative`` moves the input delay of ``scan_in[0]`` by
0.1 ns in the slow and in the fast functional file of revision A, and the check
must fail at each corner. On the views of release 1.5 every time of the 48
view, mode and corner cases agrees exactly.

A single file with pins picked at the slow and fast corners together does
not serve. Input arrivals then differ by up to 1.8 ps, but output required
times by up to 0.119 ns (``icf_m8`` at the slow corner), because the clock
pessimism removed on the path shared with the launching register depends on
where the reference register sits in the tree.

Every port has a buffer of its own next to its pin, and no two ports share a
net, so the abstract has one pin for each net and every port's load and drive
are those of one buffer.

The Liberty views leave out the paths inside the block. For flat timing across
the hierarchy the top reads the block's routed netlist and reads its SPEF
under each instance's path.

***********
6 Revisions
***********

Two clock revisions of the block ship. Revision B raises the core clock for
the next stepping's clock plan, which awaits the customer's approval.
Revisions A3 and B3 are the ones to integrate. They hold the error counter
fix, the weight readback and both resets asserted in step with their clocks
(PAREDES-ICF Block Specification, section 18), laid out in the base's
outline, pins and grid, so the top's floorplan serves them as it served
revisions A to B2. The earlier revisions carry the faults of a read taken
as ``rst_n`` falls and of a write started as ``reg_rst_n`` falls
(PAREDES-ICF Interface Datasheet, sections 7.1 and 7.2). Their
views are made at the commit that the README names, and are listed here
for the tops that use them. The revisions and their views, with those of
the derivatives ``icf_t12`` (section 8) and ``icf_m8`` (section 10), are
listed in the following table.

=========== ============== ================================ =========================== ==========================
Revision    ``clk``        Origin                           Views                       Made from
=========== ============== ================================ =========================== ==========================
A3          113 MHz        The routed database of A2's RTL  ``build/views/a3/``         ``build/a3/flow/final/``
            (8.850 ns)     with the resets in step
B3          117.5 MHz      Timing ECO rounds on the routed  ``build/views/b3/``         ``build/a3/revb/final/``
            (8.511 ns)     A3 database
A           113 MHz        The signed-off routed database,  ``build/views/reva/``       ``build/flow/final/``
            (8.850 ns)     base layers of A1
B           117.5 MHz      Timing ECO rounds on the routed  ``build/views/revb/``       ``build/revb/final/``
            (8.511 ns)     revision A database, base
                           layers of B1
A1          113 MHz        Revision A with the counter fix  ``build/views/a1/``         ``build/fix/a1/``
            (8.850 ns)     in Metal1 to Metal5 and vias
B1          117.5 MHz      Revision B with the counter fix  ``build/views/b1/``         ``build/fix/b1/``
            (8.511 ns)     in Metal1 to Metal5 and vias
``icf_t12`` 113 MHz or     Its own routed database at 12    ``build/views/t12/``        ``build/t12/flow/final/``
            117.5 MHz      taps, closed at 8.511 ns, with
                           the counter fix and the resets
                           in step in its RTL
``icf_m8``  113 MHz or     Its own routed database on eight ``build/views/m8/`` and     ``build/m8/flow/final/``
            117.5 MHz      macros, closed at 8.511 ns, with ``build/views/m8b/``
                           the counter fix and the resets
                           in step in its RTL
=========== ============== ================================ =========================== ==========================

The RTL, function, floorplan, macros, pins, power grid and clock tree
structure are the same in revisions A and B, so the outline, pins and supply
straps of the LEF are identical and the top's floorplan serves both. The GDS,
netlists, SPEF and Liberty views differ in the cells that the ECO rounds
resized, added or moved. A top built for 117.5 MHz must use the revision B3
views (B or B1 for the earlier revisions), all from one folder. The ECO scripts and the record of each
round (WNS, TNS and instances touched) are delivered with revision B.

**********
7 Releases
**********

Release 1.1 builds both revisions from a netlist in which synthesis has put
601 clock gates on the enable registers, beside the two gates of the RTL. The function, the ports, the pin
order and sides, the modes, the constraints and the grid design are those of
release 1.0. Release 1.1 changes the block's LEF, because the die is derived
again from the smaller cell area. The chip top must place the new views of
release 1.1, from one folder, and take the outline, pin positions, feed
points and clock insertion delay of sections 1 to 4 from them. The changes
against release 1.0 are listed in the following table.

================================ ============================ ============================
Item                             Release 1.0                  Release 1.1
================================ ============================ ============================
Die outline                      2,570.40 um x 1,285.20 um    2,540.16 um x 1,270.08 um
North pins (sample and flags)    748.80 to 1,821.60 um        748.32 to 1,791.84 um
TopMetal1 straps, VDD and VSS    33 and 34                    33 and 33
Feed points, VDD and VSS         297 and 272                  297 and 264
``clk`` insertion, slow corner   2.179 ns                     2.004 ns
Workload power, revision A       43.9 mW                      28.4 mW
================================ ============================ ============================

Release 1.0's views stay those of its commit, from which ``make views``
rebuilds them. The views of the two releases must not be mixed in one chip.

Release 1.2 adds spare cells to the base layout of both revisions and
ships the first fix made with them, on the error counters, as revisions A1
and B1 (section 6). The function seen at the ports changes only in the
error counters (interface specification, section 5.5). The outline, pins,
TopMetal1 straps and feed points are those of release 1.1, because routed
utilization stays at 53.1%, so the chip's floorplan is kept. A fixed
revision changes only metal masks against its base. The masks of revision
A1 that differ from revision A's, from a layer-by-layer comparison of the
two GDS files (``runs/r16_fix_mapping.rst``), are listed in the following
table.

=========================== ==================================================
Masks                       Revision A1 against revision A
=========================== ==================================================
Changed                     Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
                            Via4, Metal5
Unchanged                   every other layer, TopVia1 and TopMetal1 included;
                            every cell instance and every cell's content
=========================== ==================================================

Revision B1 against revision B changes the same masks, since revision B's
layout is revision A's. The spare cells left after the fix, 568 on a 200 um
grid and 152 beside the register block (six of them with an output pin
shut in by wiring), serve a later metal fix. They are tied off and draw
only leakage. The spare access check of release 1.3 (PAREDES-ICF Block
Specification, section 13.5) finds 39 of the base's 784 spare outputs shut
in by wiring, so a later fix on these revisions must expect more than six
spares out of reach.

Release 1.3 adds the 12-tap derivative ``icf_t12`` (section 8) and changes
nothing in revisions A, B, A1 and B1, whose views and the chip's floorplan
for them are kept.

Release 1.4 adds the 140 MHz grade ``icf_f140`` (section 9) in the place of
``icf``, with the same outline, pins, straps and feed points, and changes
nothing in revisions A, B, A1 and B1 or in the derivative.

Release 1.5 adds the eight-macro derivative ``icf_m8`` (section 10) in an
outline of its own, and changes nothing in revisions A, B, A1 and B1, in
``icf_t12`` or in ``icf_f140``.

Release 1.6 changes no design. Its views are those of release 1.5 with the
standalone SDC of each mode and corner added (section 5), which a chip's
timer reads in place of the two SDC files that need the sign-off helper.
The GDS, LEF, Liberty, netlists and parasitics of every design are
unchanged.

********************
8 Derivative icf_t12
********************

The derivative ``icf_t12`` is the block built with N = 12 taps, and its
``INFO`` reads 12. Its ports, pin order and sides, clocks, modes, resets,
scan chains and port budgets are those of ``icf`` (sections 2 and 3), and
its error counters follow the rule of revisions A1 and B1 (PAREDES-ICF
Interface Datasheet, section 5.5). Built from the current sources, its
resets are asserted in step with their clocks, as in revisions A3 and B3
(section 3.4). One routed database serves both clock
plans. It was closed at 8.511 ns and is signed off at 8.850 ns and at
8.511 ns (PAREDES-ICF Block Specification, section 13).

The derivative's views keep the cell name ``icf`` and the file names of
section 5, so the views of ``icf`` and ``icf_t12`` must not be mixed in one
chip, and a chip built with the derivative places it for both channels, in
R0 as in section 1.

The die is larger than that of ``icf``, so the chip top reserves
3,800,000 um2 for each instance of the derivative, and the die of
3,621,709 um2 is 4.7% under that reserve. The figures that differ from
those of ``icf`` are listed in the following table, with positions from
the block's west edge as in sections 2 and 4.

================================ ============================ ============================
Item                             ``icf``, release 1.2         ``icf_t12``, release 1.3
================================ ============================ ============================
Die outline                      2,540.16 um x 1,270.08 um    2,691.36 um x 1,345.68 um
Die area                         3,226,206 um2                3,621,709 um2
Core                             2,517.12 um x 1,247.40 um    2,668.32 um x 1,323.00 um
North pins (sample and flags)    748.32 to 1,791.84 um        750.24 to 1,941.12 um
``reg_*`` and ``reg_clk``        452.64 to 629.28 um          454.08 to 703.20 um
``scan_*``                       1,916.16 to 2,082.24 um      1,995.84 to 2,229.60 um
TopMetal1 straps, VDD and VSS    33 and 33                    35 and 35
Feed points, VDD and VSS         297 and 264                  315 and 315
================================ ============================ ============================

The core lies 11.52 um inside the die east and west and 11.34 um north and
south. The north pins lie at a pitch of about 15.8 um between the corner
macros, in the order of section 2. The TopMetal1 straps are 3.2 um wide and
run from 11.12 um to 1,334.56 um above the south edge, at a pitch of
75.6 um for each net, with ``VDD`` centres from 87.12 um to 2,657.52 um and
``VSS`` centres from 49.32 um to 2,619.72 um.

The feed points follow the rule of section 4. The top's TopMetal2 straps
of each net cross the block at a pitch of 150 um, ``VDD`` from 50 um and
``VSS`` from 125 um above the south edge. ``VDD`` is fed at 50 to
1,250 um and ``VSS`` at 125 to 1,325 um, 9 heights each on 35 straps.
``signoff/icf_t12.feeds.toml`` holds every feed point, and the block's drop
is analysed with the supply applied there.

The derivative's ``clk`` insertion delay at the slow corner is
1.847 ns, the mean of its registers as in section 3.2,
and its ``icf_clock_latency.txt`` gives every corner. Its workload power is
33.8 mW at 8.850 ns and 35.1 mW at 8.511 ns.

``make views-t12`` writes the derivative's views into ``build/views/t12/``
from ``build/t12/flow/final/``: the GDS, the LEF, the routed netlists, the
SPEF and Liberty views at the three corners and the SDC files, with the
names and contents of section 5. Its ``icf_func.sdc`` carries 8.850 ns, the
period of the derivative's locked limits. The same database is signed off
at 8.511 ns, so a top built for 117.5 MHz times the same views with the
``clk`` period set to 8.511 ns.

***********************
9 Grade icf_f140
***********************

The grade ``icf_f140`` is the block with ``clk`` at 140 MHz (7.142 ns), for
a chip that wants the shorter re-convergence after a probe: 191 cycles take
1.36 us. It is the fixed RTL of revisions A1 and B1 at 8 taps, so its
function, ``INFO``, ports, pin order and sides, modes, resets, scan chains,
``reg_clk`` and port budgets in ns are those of ``icf`` (sections 2 and 3),
and its error counters follow the rule of revisions A1 and B1 (PAREDES-ICF
Interface Datasheet, section 5.5). Built from the current sources, its
resets are asserted in step with their clocks, as in revisions A3 and B3
(section 3.4). It was laid out again for 7.142 ns and is
signed off at that period (PAREDES-ICF Block Specification, section 14).

The grade takes the place of ``icf``. Its die (2,540.16 x 1,270.08 um),
core, macro places and orientations, pin positions and layers, TopMetal1
straps and feed points equal those of release 1.2 (sections 1, 2 and 4),
which ``make f140-check-same-place`` and the grade's sign-off confirm, so
the chip's floorplan, its TopMetal2 straps and the 3,304,000 um2 reserve
serve either grade. ``signoff/icf.feeds.toml`` holds the feed points of
both. The views keep the cell name ``icf`` and the file names of section 5,
so a chip places one grade for both channels and must not mix the views of
``icf``, ``icf_t12`` and ``icf_f140``. Its ``icf_func.sdc`` carries
7.142 ns and 0.2143 ns of setup uncertainty.

The figures that differ from those of ``icf`` are listed in the following
table. The clock figures are from each design's views (``make views-reva``
and ``make views-f140``), read as in section 3.2; the release 1.2 column is
revision A's, whose layout A1 shares.

===================================== ============================ ============================
Item                                  ``icf``, release 1.2         ``icf_f140``, release 1.4
===================================== ============================ ============================
``clk`` in ``func``                   113 MHz (A, A1), 117.5 MHz   140 MHz, 7.142 ns, setup
                                      (B, B1)                      uncertainty 0.2143 ns
``clk`` insertion, slow, ns           1.972 (1.854 to 2.095)       1.959 (1.847 to 2.042)
``clk`` insertion, typical, ns        1.237 (1.152 to 1.300)       1.235 (1.158 to 1.290)
``clk`` insertion, fast, ns           0.828 (0.771 to 0.861)       0.833 (0.784 to 0.871)
``reg_clk`` insertion, slow, ns       0.216                        0.222
SRAMs ahead of the earliest           0.506 ns                     0.748 ns
register, slow
512x32 banks ahead of their capture   0.60 to 0.82 ns              0.76 to 0.96 ns
registers, slow
Other SRAMs ahead of their capture    1.20 to 1.32 ns              1.11 to 1.26 ns
registers, slow
Workload power                        28.4 mW (A1), 29.5 mW (B1)   35.5 mW at 7.142 ns (run R26)
Static IR drop in the block           0.050% (A1)                  0.056% (run R26)
===================================== ============================ ============================

The 512x32 banks are clocked further ahead in the grade because their
access does not shrink with the period: their branches start at the probe
clock gate, and the gate takes its clock from the top of the tree. A top
that balances its registers against the block counts the mean insertion
above, as in section 3.2.

``make views-f140`` writes the grade's views into ``build/views/f140/``
from ``build/f140/flow/final/``: the GDS, the LEF, the routed netlists, the
SPEF and Liberty views at the three corners and the SDC files, with the
names and contents of section 5.

************************
10 Derivative icf_m8
************************

The derivative ``icf_m8`` is the block on eight SRAM macros instead of
ten, for a cost-reduced chip. It is the fixed RTL of revisions A1 and B1
at 8 taps with the same function at every port, cycle for cycle, so its
``INFO``, ports, pin order and sides, clocks, modes, resets, scan chains
and port budgets are those of ``icf`` (sections 2 and 3), and its error
counters follow the rule of revisions A1 and B1 (PAREDES-ICF Interface
Datasheet, section 5.5). Built from the current sources, its resets are
asserted in step with their clocks, as in revisions A3 and B3 (section
3.4). One routed database serves both clock plans. It was closed at
8.511 ns and is signed off at 8.850 ns and at 8.511 ns (PAREDES-ICF Block
Specification, section 15).

The derivative's views keep the cell name ``icf`` and the file names of
section 5, so the views of ``icf``, ``icf_t12``, ``icf_f140`` and
``icf_m8`` must not be mixed in one chip, and a chip built with the
derivative places it for both channels, in R0 as in section 1.

The die is smaller than that of ``icf``, and the chip top reserves
3,060,000 um2 for each instance of the derivative. The die of
2,962,957 um2 is 3.2% under that reserve. The figures that differ from
those of ``icf`` are listed in the following table, with positions from
the block's west edge as in sections 2 and 4.

================================ ============================ ============================
Item                             ``icf``, release 1.2         ``icf_m8``, release 1.5
================================ ============================ ============================
Die outline                      2,540.16 um x 1,270.08 um    2,434.32 um x 1,217.16 um
Die area                         3,226,206 um2                2,962,957 um2
Core                             2,517.12 um x 1,247.40 um    2,411.04 um x 1,194.48 um
North pins (sample and flags)    748.32 to 1,791.84 um        468.00 to 1,966.08 um
``reg_*`` and ``reg_clk``        452.64 to 629.28 um          451.20 to 577.44 um
``scan_*``                       1,916.16 to 2,082.24 um      1,860.48 to 1,979.04 um
TopMetal1 straps, VDD and VSS    33 and 33                    31 and 32
Feed points, VDD and VSS         297 and 264                  248 and 256
================================ ============================ ============================

The core lies 11.52 um inside the die east and west and 11.34 um north and
south. The north pins lie at a pitch of about 20 um between the corner
macros, in the order of section 2. The TopMetal1 straps are 3.2 um wide, at
a pitch of 75.6 um for each net, with ``VDD`` centres from 87.12 um to
2,355.12 um and ``VSS`` centres from 49.32 um to 2,392.92 um.

The feed points follow the rule of section 4. The top's TopMetal2 straps
of each net cross the block at a pitch of 150 um, ``VDD`` from 50 um and
``VSS`` from 125 um above the south edge. ``VDD`` is fed at 50 to
1,100 um and ``VSS`` at 125 to 1,175 um, 8 heights each.
``signoff/icf_m8.feeds.toml`` holds every feed point, and the block's drop
is analysed with the supply applied there.

The clock figures of the derivative's views (``make views-m8``), read as
in section 3.2, and its power are listed in the following table.

===================================== ============================ ============================
Item                                  ``icf``, release 1.2         ``icf_m8``, release 1.5
===================================== ============================ ============================
``clk`` insertion, slow, ns           1.972 (1.854 to 2.095)       2.029 (1.882 to 2.109)
``clk`` insertion, typical, ns        1.237 (1.152 to 1.300)       1.273 (1.185 to 1.328)
``clk`` insertion, fast, ns           0.828 (0.771 to 0.861)       0.854 (0.799 to 0.889)
``reg_clk`` insertion, slow, ns       0.216                        0.219
SRAMs ahead of the earliest           0.506 ns                     0.742 ns
register, slow
Probe banks ahead of their capture    0.60 to 0.82 ns              0.79 to 0.92 ns
registers, slow
Other SRAMs ahead of their capture    1.20 to 1.32 ns              1.25 to 1.41 ns
registers, slow
Workload power                        28.4 mW (A1), 29.5 mW (B1)   28.4 mW at 8.850 ns,
                                                                   29.6 mW at 8.511 ns
Static IR drop in the block           0.050% (A1)                  0.043% at 8.850 ns, 0.045%
                                                                   at 8.511 ns
===================================== ============================ ============================

``make views-m8`` writes the derivative's views at 8.850 ns into
``build/views/m8/`` and ``make views-m8b`` those at 8.511 ns into
``build/views/m8b/``, both from ``build/m8/flow/final/``: the GDS, the LEF,
the routed netlists, the SPEF and Liberty views at the three corners and
the SDC files, with the names and contents of section 5. They differ only
in the period of ``icf_func.sdc`` and of the Liberty models, so a top built
for 117.5 MHz takes the views of ``build/views/m8b/``.
