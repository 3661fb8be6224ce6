.. ===========================================================================
.. r06_core_grid.rst  -  core Metal5 straps of the power grid
.. ===========================================================================

===========================
R06 Core Metal5 Straps
===========================

1 Cause
=======

The specification puts the grid on Metal5 and TopMetal1, but the core grid
had only Metal1 rails, their via stacks and the TopMetal1 straps. Metal5
carried straps over the SRAMs alone.

The straps were first added to the core grid of pdngen. Without a connect
between Metal1 and Metal5, pdngen took each strap for an obstruction in the
path of the stacks of the rail beneath it and dropped them, and the run
stopped with 33 rails that had no way up.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (448.3200, 332.4200) - (2122.0800,
                      347.9800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

With a connect between Metal1 and Metal5, pdngen joined each strapped rail
to its strap by one via array on each of Via1 to Via4, as long as the rail.
On a rail across the whole core that is a row of 6,213 cuts and 2,547 um of
Metal2 to Metal4, and the four via layers held 3,488 arrays with 95,892 cuts
on ``VDD`` against 3,837 stacks with 30,696 cuts before.

2 Change
========

The grid script draws the core straps after pdngen. Each lies exactly over a
rail of its own net and is as long as the rail, and it joins the rail and
TopMetal1 through the rail's existing stacks. A rail gets a strap only if
every TopMetal1 strap of its net that crosses it holds a stack there, and
the script stops otherwise. The straps are 1.0 um wide, on every eleventh
rail from the ``VSS`` rail 37.8 um above the core's south edge, 83.16 um
apart for each net. The derivation is in section 8.4 of the PAREDES-ICF
Block Specification.

3 Builds
========

The builds are listed in the following table. R06b and R06c ran from clean
exports of the commit, so that uncommitted changes to other steps stayed
out, and share the synthesized netlist of R06a.

===== ============================================ ======= ===================
Build Source                                       Threads Grid
===== ============================================ ======= ===================
R06a  commit 3bb04d1                               8       without core straps
R06b  commit 1b9234d                               4       without core straps
R06c  working tree after commit 1b9234d (grid      4       with core straps
      script and layout settings only)
===== ============================================ ======= ===================

R06b and R06c are equal up to and including timing repair, so the straps
change nothing before routing. R06a differs from R06b by the scan output
buffers of commit 1b9234d and by the thread count.

4 Results
=========

The grid step of R06c reports the straps, and every shape is connected.

.. code-block:: text

   pdn: 33 core straps on Metal5
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The 33 straps cross TopMetal1 straps of their own net 693 times (365 on
``VDD``, 328 on ``VSS``), and each crossing holds a stack. The supply vias
of the routed DEF are listed in the following table, and R06b and R06c have
the same counts.

================== ============ ============ ============ ============
Via layer          VDD vias     VDD cuts     VSS vias     VSS cuts
================== ============ ============ ============ ============
Via1, Via2, Via3   3,837 each   30,696 each  3,860 each   30,880 each
Via4               6,781        141,864      7,204        159,328
TopVia1            4,295        15,633       4,449        16,881
================== ============ ============ ============ ============

The main figures are listed in the following table. Drop is that of
``signoff run --only grid,ir`` at the typical corner, and grid passed in all
three builds. The Metal5 share is that of the tracks within spacing of any
supply shape on Metal5, stack landings included.

======================================== ============ ============ ============
Figure                                   R06a         R06b         R06c
======================================== ============ ============ ============
Static drop, VDD                         0.747 mV     0.562 mV     0.563 mV
Static drop, VSS                         0.629 mV     0.507 mV     0.507 mV
Power of the workload                    44.1 mW      43.8 mW      43.8 mW
Metal5 share, whole core                 9.9%         9.9%         11.9%
Metal5 share, standard-cell centre       1.6%         1.6%         4.5%
Metal5 share, north pin field            1.7%         1.7%         4.2%
Metal5 share, west channel mouths        2.1%         2.1%         5.0%
Metal5 share, east channel mouths        1.0%         1.0%         4.1%
Metal5 share, probe channels             1.2 to 1.3%  1.2 to 1.3%  2.7 to 2.8%
Metal5 global-route capacity             800,231      800,231      786,968
Metal5 global-route demand               140,600      140,404      136,877
Overflow at reserves times 1.0 and 0.8   2 and 0      2 and 0      3 and 0
Router violations                        0            0            0
Antenna violations                       0            0            0
Setup WNS at 8.850 ns                    +1.335 ns    +1.270 ns    +1.280 ns
Setup WNS at 8.511 ns                    +0.996 ns    +0.931 ns    +0.941 ns
Hold WNS, fast corner                    +0.085 ns    +0.075 ns    +0.074 ns
Hold WNS, slow corner                    +0.266 ns    +0.247 ns    +0.243 ns
Hold WNS at the SRAM pins, fast corner   +0.141 ns    +0.124 ns    +0.143 ns
Cells                                    59,753       59,929       59,916
======================================== ============ ============ ============

The standard-cell centre is x 748 to 1,822 um and y 150 to 1,114 um, the
north pin field lies between the corner SRAMs from y 1,134 um to the core's
top, and a mouth is the 60 um in front of a probe channel. Capacity and
demand are those of the final global route at 0.8 times the reserves, in
gcell tracks. The overflow at the full reserves is vertical (Metal2 and
Metal4), in one gcell at (1,634, 281) um in both builds and one more at
(1,822, 410) um in R06b and (1,483, 511) um in R06c, not on Metal5. The
route therefore ends at 0.8 times the reserves in all three builds.

The drop is unchanged, as the specification expects. The straps carry at
most 3.8 uA along their length, and the worst cells of R06b and R06c are the
same (``clkbuf_leaf_325__000437_`` at 2,112.9, 649.7 um for ``VDD``).

Metal5 global routes were counted across cut lines where the straps might
crowd them, in a repeat of the final global route of R06b and R06c. They are
listed in the following table against the free tracks, which are those not
within spacing of a supply shape.

============================================== =========== ===========
Cut line                                       R06b        R06c
============================================== =========== ===========
North pin field, x 1,000 um                    148 of 328  143 of 320
West mouth of the upper channel, x 450 um      54 of 189   54 of 183
East mouth of the upper channel, x 2,064 um    63 of 191   56 of 185
East upper channel, x 2,130 um                 84 of 191   76 of 188
============================================== =========== ===========

Timing is equal up to routing. The routed figures of R06b and R06c differ
by 1 to 19 ps, and R06c is the better in setup and in hold at the SRAM pins
and the worse by 1 and 4 ps in hold at the fast and slow corners.

On R06c, ``signoff run --only routing,antenna`` passed (6 of 6 and 1 of 1
items, no marker of the router's checker, no short or open). The feed points
written from its TopMetal1 straps equal ``signoff/icf.feeds.toml``, and the
project's routed-outline check passed (52.8% utilization).

5 Not Checked
=============

The kit's DRC deck, LVS and the timing checks of sign-off were not run on
R06c, so the Metal5 density windows (35% to 60%) rest on the derivation and
the spacing of the straps on the router's checker alone. Sign-off was not
run on R06b beyond grid and ir. The current density of the straps and stacks
was not judged. A strap meets TopMetal1 through the stack's TopVia1 of three
cuts on its 0.62 um landing, not through an array as wide as the strap.
