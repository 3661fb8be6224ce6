.. ===========================================================================
.. r20_t12_closure.rst  -  closure at 8.511 ns and spare pin access
.. ===========================================================================

=================================================
R20 Closure of the 12-Tap Block at 8.511 ns
=================================================

1 Runs
======

Every stage of the derivative, from global placement on, runs with ``clk``
at 8.511 ns (``CLK_PERIOD`` in ``flow/t12.mk``) and the constraints' setup
uncertainty of 0.2655 ns, with a setup margin of 0.05 ns in repair. The
repair and report stages time the later clock plan's period and then
return to the flow's own, which for the derivative is the same. R20b and
R20c failed in detailed routing, and R20d is the derivative's database.
All ran with 8 threads from R19's synthesis and outline. Figures are the
flow's own, from the extracted wires of the route stage.

2 Timing
========

Placed and unrepaired, the worst setup slack was +0.498 ns at 8.511 ns
with no failing endpoint, and +0.930 ns after the stitch stage's repair.
On the routed database the worst paths are the 24x18 products of predictor
lane 0 (``op_sample`` to ``prod_ii_low``, +1.03 ns) and of the engine's
lane (``op_a_re`` to ``rr_high``, +1.04 ns), followed by the engine's bank
select into ``sc_x_im`` (+1.04 ns). The third lane's regressor fan-out is
not among the worst 1,000 paths, so no change was made for it. The north
pin field spans x 750 to 1,941 um. Lane 2 lies under its east half (the
middle 80% of its named registers at x 1,175 to 1,640 um, y 1,010 to 1,290
um), lane 0 at its west end beside the prefix buffer (x 560 to 870 um),
and lane 1 south of both in the centre of the die (y 635 to 1,000 um). The
congestion report shows no overflow at the route's final reserves.

3 Spare Pin Access
==================

A spare output has no net, so the router lays other wires over it. The
route stage therefore puts a Metal2 blockage over the open outputs while
the router runs, and takes it off before the database is saved. The
trials are listed in the following table.

==================================== ============ ============ ============ ============
Item                                 R19a         R20b         R20c         R20d
==================================== ============ ============ ============ ============
Blockage over each open output       none         pin box,     every shape, largest
                                                  +0.1 um      +0.05 um     shape,
                                                                            +0.05 um
Blockages                            0            832          2,510        832
Router violations                    0            1,418        3            0
Spare outputs shut in                44 of 832    not routed   not routed   0 of 832
==================================== ============ ============ ============ ============

R20b stopped with 1,009 shorts and 391 spacing faults on Metal2, all
against the blockages in the cluster and the grid groups:

.. code-block:: text

   Violations left: 1009 Short on Metal2, 391 Metal Spacing on Metal2, ...
     61 at ( 652.57 442.88 ) - ( 671.42 460.64 ): an obstruction takes the tracks
     Cells under those on the low layers: 132 sg13g2_a21oi_1, 122 sg13g2_nor2_1, ...

The box around a bent output pin (the ``Y`` of ``a21oi_1`` spans 0.77 by
2.44 um) covers the cell's own inputs, where the tie wires must land. In
R20c each shape of the pin had its own blockage, and three tie nets of the
cluster were left with Metal2 landings below the minimum area, hemmed in by
the blockages of the small arms beside them. R20d keeps only the largest
shape of each output clear, which is the one a via lands on, and routed
clean. Spare inputs need no blockage, because they are routed terminals of
their tie nets, whose wires a fix takes away with the connection.

4 Result
========

The database of R20d is compared with the base of release 1.2 in the
following table.

==================================== ==================== ====================
Item                                 Base (R15d)          ``icf_t12`` (R20d)
==================================== ==================== ====================
Die                                  2,540.16 x 1,270.08  2,691.36 x 1,345.68
                                     um                   um
Routed standard cells, no fill       52,545               64,544
Cell area                            853,594 um2          1,053,954 um2
Routed utilization                   53.1%                52.9%
Spare cells, ties                    856, 260             910, 278
Spare outputs shut in                39 of 784            0 of 832
Setup at 8.511 ns, slow, flow        +1.081 ns            +1.038 ns
Hold, fast, flow                     +0.099 ns            +0.119 ns
Buffers and delay cells              5,832                7,289
Global route reserves at the end     0.6                  0.6
==================================== ==================== ====================

The check-routed script holds the derivative's outline, macros, keep-outs,
pins, ports, layers, clock gates and spare plan on the routed DEF (52.9%
within one point of 53%, 70 grid groups, 280 cluster cells, 278 ties, none
used).
