.. ===========================================================================
.. r03_reset_xprop.rst  -  unknown scan output after reset
.. ===========================================================================

==========================================
R03 Four-State Reset Check and Chain Ends
==========================================

1 Failure
=========

The first four-state reset check (``make xprop``) on the stitched netlist of
the working tree before commit 1e8c8dc reported one unknown control output.

.. code-block:: text

   scan_out[0]     unknown after reset
   chain 0 ends on u_reg_port.hold_addr[4] (no reset, RESET_B from a tie)

``in_ready``, ``out_valid``, ``reg_ack`` and the output flags were known
1 ps after both resets were asserted, and chains 1 to 7 were clean.

2 Cause and Fix
===============

The stitch ordered each chain by location only, and chain 0 ended on a
holding register of the register port, which has no reset by design
(Interface Datasheet, section 7.2). The RTL ties every ``scan_out`` low, so
the port must be known after reset in ``func``. The stitch now moves, in
every chain, the last flip-flop that a reset clears to the chain's end
(commit 1e8c8dc).

3 Before and After
==================

The results are listed in the following table.

============ ===================== ===================== ==================
Stitch       xprop                 scan-shift            xprop-negative
============ ===================== ===================== ==================
by location  fail, scan_out[0]     pass                  fails as it must
reset last   pass                  pass, 8 chains        fails as it must
============ ===================== ===================== ==================

The scan tracer also stopped at a chain whose last flip-flop drives an
output port through a buffer, and now follows buffers to ``scan_out``.
