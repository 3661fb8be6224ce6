.. ===========================================================================
.. r19_t12_synthesis.rst  -  12-tap synthesis, outline and first trial
.. ===========================================================================

=============================================
R19 Synthesis and Outline of the 12-Tap Block
=============================================

1 Runs
======

The derivative ``icf_t12`` is the fixed RTL of revisions A1 and B1 at 12
taps. ``make t12-src`` copies the sources that ``make fix-src`` writes and
sets the default of ``TAPS`` in the copy of ``icf.v`` to 12, and every
stage of the derivative runs in its own make (``DERIVATIVE=t12``) with the
settings of ``flow/t12.mk``, in ``build/t12``. All runs used 8 threads on
the working tree before the derivative's first commit. R19a was the first
trial to GDS with the base's growth factor and without any keep-out over
the spare outputs. Its figures are the flow's own, from the extracted
wires of the route stage.

2 Synthesis
===========

The first synthesis at 12 taps is compared with the plan's estimate in the
following table. The base column is the synthesis of release 1.2's base
RTL in the same build.

==================================== ============== ============== ==============
Item                                 8 taps (base)  12 taps, plan  12 taps, R19
==================================== ============== ============== ==============
Cells                                43,533         about 54,000   54,387
Registers                            5,875          --             7,287
Standard-cell area                   663,454 um2    about 825,000  826,320 um2
Clock gates inferred                 603            --             787
Macros                               10             10             10
==================================== ============== ============== ==============

The cell count lies 0.7% over the estimate and the area 0.2% over it, so
the restated estimate holds. The macros are unchanged, since the matrix
banks hold 78 of their 256 words at 12 taps.

3 Trial Outline
===============

The floorplan takes the scan-swapped area (932,375 um2) times the growth
factor, adds the macros (812,552 um2) and fills 53% of the core, in a die
twice as wide as tall with the base's 11.34 um margin. R19a used the
base's growth of 1.125 and gave a die of 2,691.36 x 1,345.68 um and a core
of 2,668.32 x 1,323.00 um. It routed to 1,053,990 um2 of cells, a growth
of 1.130, and a utilization of 52.9%. With the measured growth the core
height rounds up to the same number of rows, so the outline is the same,
and ``flow/t12.mk`` now holds 1.130. The die is 3,621,709 um2, 4.7% under
the chip top's reserve of 3,800,000 um2.

4 First Trial
=============

R19a met timing and routed clean, as listed in the following table.

==================================== ==============================
Item                                 R19a
==================================== ==============================
Setup at 8.511 ns, slow              +1.034 ns, 0 failing
Hold, fast and slow                  +0.118 ns, +0.345 ns
Hold at the SRAM inputs, fast        +0.152 ns
Cells, area                          64,548, 1,053,990 um2
Buffers and delay cells              7,293
Global route                         overflow 17 at full reserves, 2 at
                                     0.8, 0 at 0.6
Router violations                    0
Spare outputs shut in                44 of 832
==================================== ==============================

The probe of ``make check-spare-access`` found 44 of the 832 open spare
outputs shut in by other nets' wires, as the base of release 1.2 had 39 of
784. R20 keeps them clear.
