.. ===========================================================================
.. r29_m8_synthesis.rst  -  eight-macro derivative: synthesis and outline
.. ===========================================================================

=========================================================
R29 The Eight-Macro Derivative: Synthesis and Outline
=========================================================

1 Run
=====

``make DERIVATIVE=m8 flow`` in the working tree that commit 5ccb1e9 took
in, at 8 threads: synthesis at 8.511 ns, the floorplan from the
synthesized area, scan, grid, global placement, stitching, spares and the
placed timing at both periods. It took 2 minutes. The floorplan check
stopped on its tie check, which still expected ten macros in the netlist,
and passed once the count came from ``PROBE_BANKS``.

2 Synthesis
===========

The derivative's synthesis at 8.511 ns is compared with the fixed sources
at 8.850 ns (``build/fix/synth``) in the following table.

================================ ================== ==================
Figure                           Fixed RTL, 8.850   ``icf_m8``, 8.511
================================ ================== ==================
Cells                            43,687             44,047
Registers                        5,875              5,834
Clock gate cells                 603                616
Standard-cell area               664,032 um2        664,236 um2
Macro area                       812,552 um2        680,482 um2
Worst slack at synthesis         -1.057 ns          -1.076 ns
================================ ================== ==================

The hold of the queue adds 123 registers (three entries of 8 address and
32 data bits, and three valid bits). The two probe wrappers and the
narrower single-port wrappers take away 164. The worst slack at synthesis
has no clock tree, so it is the 1024x32 read with the macro clocked at
the same time as its capture register.

3 Outline
=========

The floorplan prints the sizing inputs:

.. code-block:: text

   floorplan: cells 749140 um2 (after scan), macros 680482 um2
   floorplan: die 2434.32 x 1217.16 um, core 2411.04 x 1194.48 um

With the base's growth of 12.5% the core target is 2,874,000 um2 at 53%,
and on whole rows and sites the die is 2,962,925 um2. The placed
utilization is 51.1% before the tree and repair. The macros are placed as
in the following table.

======================================= ================================ ======================
Macro                                   Master                           Origin (um), orient.
======================================= ================================ ======================
``u_rls.u_bank_0.u_macro``              1P 256x48                        600.48, 11.34, MX
``u_rls.u_bank_1.u_macro``              1P 256x48                        1,236.96, 11.34, MX
``u_probe.g_buffer[0].u_low.u_macro``   1P 1024x32                       11.52, 11.34, MX
``u_probe.g_buffer[0].u_high.u_macro``  1P 512x32                        11.52, 430.92, MX
``u_probe.g_buffer[1].u_low.u_macro``   1P 1024x32                       2,005.92, 11.34, MX
``u_probe.g_buffer[1].u_high.u_macro``  1P 512x32                        2,005.92, 430.92, MX
``u_prefix.u_buffer.u_macro``           1P 256x32                        11.52, 1,084.86, R0
``u_diff_queue.u_queue.u_macro``        1P 256x32                        2,005.92, 1,084.86, R0
======================================= ================================ ======================

4 Facing Bank
=============

The cells of the placed layout were read by unit and by net. The engine's
registers lie at a median height of 446 um (10% to 90%: 242 to 699 um),
and the sequencer's read address registers at 510 um. The read data nets
of buffer A's 1024x32 bank have their pins at a median of (328, 374) um,
and those of its 512x32 bank at (903, 620) um. The sample data that both
banks capture comes from the ingress under the north pins, at a median
height of 1,130 um.

With the 1024x32 bank at the south end of the column, its pins open into
the channel at 348 to 431 um, level with the engine, and the 512x32 bank's
pins open at 622 um, towards the ingress. The 1024x32 bank carries the
slower access and most of the reads, so it was kept there. No trial with
the banks swapped was run.
