.. ===========================================================================
.. r05_signoff.rst  -  routed block at 8 taps and its sign-off
.. ===========================================================================

=====================================
R05 Routed Block and Sign-Off Runs
=====================================

1 Layout
========

The flow ran from synthesis to GDS at 8 taps (``make final``), first on the
working tree of commit 6e4e10b and then from a clean clone of commit de24a21
(``make signoff``), with identical figures. The stages and their results are
listed in the following table.

================ ======================================================================
Stage            Result
================ ======================================================================
synthesis        51,876 cells, 5,875 registers, 724,659 um2 of standard cells
placement        unrepaired WNS +0.654 ns at 8.850 ns, no failing endpoint
scan             8 chains of 44 and 7 x 833 flip-flops, each ending on a reset flop
clock tree       ``clk`` latency 2.18 ns, skew 41 ps at the port registers, 14 ps at
                 the SRAM clock pins (slow corner); largest fanout 8
repair           setup margin 0.339 ns (8.850 to 8.511 ns), 6,837 buffers and delays
global route     overflow 2 at the full reserves, 0 at 0.8 times them
detailed route   0 violations, 0 antenna violations after 137 jumpers
channels         probe channel densities 0.32, 0.67, 0.26 and 0.64
final            59,753 cells, 884,146 um2, 52.8% of a 2,547.36 x 1,262.52 um core
================ ======================================================================

The first placement at 8 taps, at commit 95c8e78, sized the core for 20%
growth over the scan-swapped area. It placed at 49.3% and routed at 50.3%,
with 882,633 um2 of routed cells against 811,000 um2 after the scan swap, a
growth of 9%. The allowance was cut to 9% (``CELL_GROWTH`` = 1.09), and the
routed block now fills 52.8% of its core.

At the slow corner the routed block has +1.335 ns of setup slack at
8.850 ns and +0.996 ns at 8.511 ns, with no endpoint failing at either
period. Fast-corner hold is +0.085 ns, and +0.141 ns at the SRAM data pins.
The hold repair placed about 850 delay cells within 40 um of an SRAM, against
the plan's budget of about 450, because the macros ask for about 1 ns of hold
at the slow corner too.

2 First Sign-Off Run
====================

The first run of the layout, timing and deck checks, on the working tree
before commit 849a04c, failed two checks.

.. code-block:: text

   FAIL crossings  666 crossings with no [[crossing]] entry: reg_rst_n to
                   u_port_reset.stable, rst_n to u_core_reset.stable,
                   u_reg_port.core_rdata[9] (clk) to u_reg_port.reg_rdata[9]
   FAIL rtl        475 of 5852 registers' next states differ from the RTL:
                   u_rls.vector[5][0] ... u_rls.weight[7][*], u_rls.pi_index

The crossings of the register port were listed with their schemes (two
synchronizers, two reset synchronizers, and the held address, data and read
data qualified by them). The engine indexes its vector and weight files with
4-bit indices, which pass the last tap at 8 and 12 taps. The RTL ignored such
writes while the netlist aliased them to lower entries, so from unreachable
index values the next states differed. Every access now checks its range
(commit 849a04c).

3 Recorded Sign-Off Run
=======================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit de24a21
ran every check of the sign-off command in both modes at the slow, typical
and fast corners. Its results are listed in the following table.

========================== ===============================================================
Check                      Result
========================== ===============================================================
function                   design, bench (16 items), coverage, gatesim (24), mutants pass
logic                      size, equiv, rtl, structure, crossings pass
timing                     slack (42 items), clocks, electrical, sdc, constrained,
                           exceptions, corners, parasitics pass
layout                     placement, macros, grid, routing, antenna, power, ir pass
decks                      drc and lvs pass (drc with the kit's extra rules)
project                    rebuilt and goals pass; record wrote runs/signoff.csv
lock                       not applicable in the clone, which had no locked limits
                           beside it; it passes in the project's own checkout
========================== ===============================================================

The run ended with ``SIGNOFF PASS icf: 29 passed; not applicable: lock,
frozen, levels, faults, record``. The goals were met with update_cycles 191
at 8 taps (429.75 scaled to 12 taps, against 450), latency 6 with a spread of
0, and acceptance every 4 cycles. The project's own scripts passed on the
routed block: utilization 52.8% within one point of 53%, a 2:1 die, all 8
chains shifted, and no unknown control output after reset.

The main figures of the run are listed in the following table.

=========================== =============
Figure                      Value
=========================== =============
setup slack                 +1.338 ns
hold slack                  +0.076 ns
clock latency               2.169 ns
port skew                   0.104 ns
power (workload)            44.1 mW
static drop                 0.06%
die area                    3,303,478 um2
=========================== =============

The rtl check proves 18,805 of 19,668 compare points. The other 863, the
predictor lanes' accumulators, rest on 20,000 random cycles, as the command
notes. The shift mode is timed, but its crossings are not searched, and the
activity for power comes from a run without cell delays, so glitch power is
left out.
