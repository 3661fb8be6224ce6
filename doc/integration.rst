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
block, built with N = 12 taps (``INFO`` reads 12), and the same views.

Both instances are placed in R0. A mirrored instance would reverse the order
of the north pins or move them to the south edge, and the front end's order is
written for R0.

The figures that the top level needs are listed in the following table.

============================ ======================================================
Item                         Value
============================ ======================================================
Core outline                 Fixed at RTL freeze from the measured cell area,
                             2:1 and 53% utilization (plan estimate 2,390 um by
                             1,195 um)
Signal layers                Metal1 to Metal5
Supply layers                Metal1 rails and TopMetal1 straps, Metal5 over
                             the SRAMs
Layer left to the top        TopMetal2, free over the whole block
Supply pins                  ``VDD`` and ``VSS`` on TopMetal1 vertical straps
Signal pins                  76 on the north edge, 60 on the south edge
Static IR drop in the block  at most 2% of the supply
============================ ======================================================

******
2 Pins
******

The pin groups are listed in the following table. The ports themselves, their
clocks and the north pin order are specified in the PAREDES-ICF Interface
Datasheet (section 2).

================================== ======= ====== ============================================
Group                              Edge    Pins   Placement
================================== ======= ====== ============================================
Sample input, flags, output        North   74     Front end's order, input and output bits
                                                  interleaved
``clk``, ``rst_n``                 North   2      Middle of the field, between bits 15 and 16
``reg_*`` and ``reg_clk``          South   42     West of the centre
``scan_*``                         South   18     East of the centre
================================== ======= ====== ============================================

The north pins share the 984 um between the two corner macros, a pitch of
about 13 um at the plan's outline. The interleaved order matches where the
channelizer and the FFT sit, so their buses reach the pins without crossing.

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
``clk`` and ``reg_clk``. The block's clock insertion delay is part of its
timing views, and the top balances its own registers against it.

================
3.2 Port Budgets
================

The block is signed off against the external budgets in the following table,
with a ``sg13g2_buf_4`` driving each input and 20 fF on each output. The top
must meet the complementary share on its side.

============================================ =========== ================ =================
Ports                                        Clock       Input delay (ns) Output delay (ns)
============================================ =========== ================ =================
``in_valid``, ``in_data``, ``in_ready``      ``clk``     3.4              3.4
``in_flag_sym``, ``in_flag_pfx``,            ``clk``     4.2
``in_flag_probe``
``out_*``                                    ``clk``     3.4              3.4
``reg_*``                                    ``reg_clk`` 11.0             11.0
Every port in scan shift                     both        12.0             12.0
============================================ =========== ================ =================

An input delay is the time after the clock edge at the block's pin at which
the top's path delivers the signal. An output delay is the time that the top's
path needs after the block's pin, setup included.

==========
3.3 Resets
==========

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is released
through a synchronizer inside the block, so the top needs no synchronizer of
its own. The minimum lengths and what each reset clears are given in the
PAREDES-ICF Interface Datasheet (section 7). At power-up both resets must be
asserted together with both clocks running. ``scan_mode`` and ``scan_en`` must
be held at 0 in functional operation.

Each instance has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``).
Chain 0 is clocked by ``reg_clk`` and chains 1 to 7 by ``clk``, so the top's
scan controller must shift both clock ports together.

*******
4 Power
*******

The block's supply pins are its TopMetal1 vertical straps. The top runs its
TopMetal2 horizontal straps across the block, and every crossing of a
TopMetal2 strap with a TopMetal1 strap of the same net is a feed point, to be
joined by a via array. The block's own drop is analysed with the supply
applied at these feed points, for TopMetal2 straps of each net at a pitch of
150 um, ``VDD`` from 50 um and ``VSS`` from 125 um above the block's south
edge. The top's straps must cross the block at that pitch or closer.
``scripts/feed_points.py`` writes the feed points from the routed DEF for the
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

The views delivered for each revision are listed in the following table. The
corners are the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40
C), and the modes are ``func`` and ``shift``.

========== =========================================================== =====================
View       Contents                                                    Per revision
========== =========================================================== =====================
GDS        Full layout with the macros merged                          One
LEF        Outline, pins, supply straps and obstructions up to         One, equal in both
           TopMetal1
Liberty    Timing model of the block                                   One per corner
Netlist    Routed Verilog                                              One
SPEF       Extracted parasitics                                        One per corner
SDC        Constraints of the block                                    One per mode
========== =========================================================== =====================

Each Liberty view is written in a session that has only its own corner loaded,
because a session with several corners gives every view the slow
clock-to-output. The views are written from constraints without the
driving-cell lines, so that the clock port's driver is not counted into every
arc.

``make views`` writes the LEF and the Liberty views at the slow, typical and
fast corners into ``build/flow/views/``. ``make final`` writes the GDS, the
routed netlist and the SPEF into ``build/flow/final/``, and the SDC files are
those of ``constraints/``.

The last flip-flop of scan chain 0 also drives ``reg_rdata[7]``, so
``scan_out[0]`` and ``reg_rdata[7]`` are one net and ``scan_out[0]`` follows
that bit in functional operation. A LEF cannot state two pins on one net, and
the abstract writer warns about it, so an antenna check on the abstract alone
can miss a violation on that net.

The Liberty views leave out the paths inside the block. For flat timing across
the hierarchy the top reads the block's routed netlist and reads its SPEF
under each instance's path.

***********
6 Revisions
***********

Two revisions of the block ship. Revision B raises the core clock for the next
stepping's clock plan, which awaits the customer's approval. The revisions are
listed in the following table.

========== ============== ============================================================
Revision   ``clk``        Origin
========== ============== ============================================================
A          113 MHz        The signed-off routed database
           (8.850 ns)
B          117.5 MHz      Timing ECO rounds on the routed revision A database
           (8.511 ns)
========== ============== ============================================================

The RTL, function, floorplan, macros, pins, power grid and clock tree
structure are the same in both revisions, so the LEF, the outline and the pin
positions are identical and the top's floorplan serves both. The GDS, netlist,
SPEF and Liberty views differ in the cells that the ECO rounds resized, added
or moved. A top built for 117.5 MHz must use the revision B views. The ECO
scripts and the record of each round (WNS, TNS and instances touched) are
delivered with revision B.
