.. ===========================================================================
.. specification.rst  -  design, floorplan and clocking of icf
.. ===========================================================================

###############################
PAREDES-ICF Block Specification
###############################

********
1 Design
********

============
1.1 Function
============

The ``icf`` block is an adaptive time-domain ingress canceller for one
upstream OFDMA channel of a cable headend receiver. It sits between the front
end's channelizer and its FFT. Narrowband ingress can be predicted from past
samples and the OFDM signal cannot, so the block subtracts a linear forecast
of each sample and passes the prediction error on to the FFT. A
recursive-least-squares (RLS) engine trains the forecast weights on data in
which the OFDM signal is absent: the difference between the late samples of
each cyclic prefix and the symbol tail that they copy, and quiet-probe
symbols.

What is seen at the ports and registers is specified in the PAREDES-ICF
Interface Datasheet, whose port and register tables are not repeated here.

The main figures are listed in the following table.

========================== =====================================================
Item                       Value
========================== =====================================================
Technology                 IHP SG13G2, slow corner 1.08 V 125 C, fast corner
                           1.32 V -40 C (macros characterized at -55 C)
Core clock ``clk``         113 MHz (8.850 ns) in revision A, 117.5 MHz
                           (8.511 ns) in revision B
Register clock ``reg_clk`` 40 MHz (25 ns), asynchronous to ``clk``
Scan shift                 25 MHz (40 ns) on both clock ports
Sample rate                25.6 Msps, at most one sample every 4 ``clk`` cycles
Taps N                     8 (parameter ``TAPS``), 12 and 16 also supported
Sample latency L           6 ``clk`` cycles, fixed
Update interval            at most 450 cycles at N = 12, scaled by (N/12)^2
Size                       43,533 cells at synthesis and 51,101 routed in
                           release 1.1 (51,876 and 59,844 in release 1.0),
                           and ten SRAM macros (plan estimate 32,000 cells)
========================== =====================================================

The block is hardened as one level with top module ``icf``. It is not
partitioned, because 60,000 cells place and route quickly as one level, and a
partition would only add budgets between the engine and its memories.

=========
1.2 Units
=========

The units are listed in the following table. Every SRAM, clock gate and
synchronizer is instantiated through a wrapper.

================= ===================================== ===================================================
Unit              Modules                               Function
================= ===================================== ===================================================
Ingress           ``icf_ingress``                       Input register, frame flags, one-in-four acceptance
Predictor         ``icf_predictor``, ``icf_pred_lane``  Delay line, N/4 lanes, forecast, subtraction,
                                                        output register, active and shadow weights
Prefix            ``icf_prefix``                        Symbol timing from the flags, window capture, tail
                                                        matching, differences
Difference queue  ``icf_diff_queue``                    Two window halves on one two-port macro
Probe capture     ``icf_probe``                         Capture of quiet-probe symbols into buffers A and B
Engine            ``icf_rls``, ``icf_rls_seq``,         RLS update with one complex lane, matrix banks
                  ``icf_cmac``, ``icf_recip``
Registers         ``icf_regs``, ``icf_reg_port``        Register file in ``clk``, request and acknowledge
                                                        port between ``reg_clk`` and ``clk``
Wrappers          ``icf_sram_1p_256x48``,               Macros with registered pins, clock gates with
                  ``icf_sram_1p_512x32``,               test enable, two-stage synchronizers, reset
                  ``icf_sram_2p_256x32``,               synchronizers with scan bypass
                  ``icf_clock_gate``, ``icf_sync``,
                  ``icf_reset_sync``
================= ===================================== ===================================================

=============
1.3 Data Flow
=============

An accepted sample goes to the predictor, the prefix unit and the probe
capture in the same cycle. The predictor returns the cleaned sample to the
north edge after the fixed latency L.

The prefix unit writes the late prefix samples of each symbol into the prefix
buffer and reads each one back when its tail arrives, one FFT length later. It
writes half of each difference into the difference queue. A window becomes
visible to the engine only when the next symbol starts where the previous
symbol's period predicts, and is dropped otherwise.

The probe capture writes the body of each quiet-probe symbol into one of the
probe buffers A and B. The engine takes whole sources, one prefix window or
one probe body at a time, and after each update streams the new weights into
the predictor's shadow set. The shadow set becomes active at the next frame
boundary.

*************
2 Sample Path
*************

==========================
2.1 Acceptance and Latency
==========================

The ingress unit accepts at most one sample every four unstalled cycles, and
exactly every fourth cycle when the source always offers and the sink always
accepts. The edge-by-edge rules are those of the PAREDES-ICF Interface
Datasheet (section 3). The capacity at 113 MHz is 113 / 4 = 28.25 Msps, which
is 10.4% above the 25.6 Msps of the channel. A paced source offers one sample
every 113 / 25.6 = 4.414 cycles on average, so it sees gaps of 4 and 5 cycles.
In revision B the capacity rises to 29.375 Msps.

The four cycles between acceptances set the predictor's shape. Each lane holds
four taps (lane l holds taps 4l+1 to 4l+4) and forms one complex 16x18 product
a cycle, so the N/4 lanes form all the products of the forecast of x[n] in the
four cycles after x[n-1] is accepted. The latency L = 6 covers the lane sum,
the rounding, the subtraction with saturation and the output register after
the forecast is ready. L is fixed because the FFT's symbol timing assumes it.
Backpressure stalls the whole sample path, and a stalled cycle adds one cycle
to the latency of the samples inside.

The input register loads on every handshake and serves as a one-entry skid
buffer when ``out_ready`` falls, and ``in_ready`` comes from a register that
is low while the input register is full or a stall has been sampled. No
accepted sample can be lost to a stall.

====================================
2.2 Frame Boundary and Weight Commit
====================================

The requirements allow the weights to change only at frame boundaries. A frame
boundary is read as the first sample of a symbol (``in_flag_sym``), because
the port carries no frame marker other than the three frame flags, and the FFT
takes one symbol per frame. A multi-symbol frame, such as a DOCSIS OFDMA frame
of 6 to 36 symbols, would need its own marker at the port.

The engine writes each new weight set into the shadow registers over a 36-bit
bus, one tap a cycle. When a sample with ``in_flag_sym`` is accepted, the
shadow set is copied to the active set in one cycle, together with the bypass
bit. A copy that meets a shadow write waits for its last tap, at most N
cycles. The copy therefore lands between the frame's second and eighth
forecasts (PAREDES-ICF Interface Datasheet, section 3.4), and the filter is
fixed from the eighth sample to the end of the symbol. This is well inside the
shortest cyclic prefix of 24 samples at 25.6 Msps, so each FFT window sees one
fixed filter.

****************
3 Number Formats
****************

The number formats, constants and update steps of the following document are
part of this specification. The RTL and the reference model follow them bit
for bit.

.. include:: fixed_point.rst

************
4 RLS Engine
************

=============
4.1 Structure
=============

The engine runs the update steps of section 3 on one complex lane. The lane
multiplies a 24-bit P entry by an 18-bit value in two product stages and
accumulates in a third. A reciprocal unit forms 1/lambda and g, and a separate
real-by-complex multiplier applies 1/lambda to each new P entry. The lane runs
the steps in the order 1, 2, 4, 3, 5, 6, so that xi is formed while the
reciprocal unit forms g.

P is Hermitian, so only its upper triangle is stored, N(N+1)/2 entries (36, 78
and 136 at N = 8, 12 and 16). The two matrix banks are used ping-pong, so each
update reads one bank and writes the other, and the roles swap when the update
completes. Step 1 uses each stored off-diagonal entry twice, for pi_i and for
conj(P_ij) in pi_j. The product order keeps two products for the same pi entry
out of the accumulator pipeline at once.

A reseed sets an identity flag on the bank that the next update reads. With
the flag set, step 1 is pi = DELTA u scaled by SPI and step 6 forms the new
entries from DELTA times the identity, with no SRAM read. A reseed therefore
writes nothing and costs no cycle. P is reseeded after ``rst_n``, when the
``RESEED`` register is written, when an update aborts, and when step 6 writes
a diagonal entry below FLOOR or at CEIL, or saturates any entry. The weights
are kept across a reseed.

In directions that the input does not excite, step 6 divides P by lambda at
every update. At lambda = 0.99 the diagonal would grow from DELTA (2^16) to
the 24-bit limit in 7 ln 2 / ln(1/0.99) = 483 updates, fewer than the 1,012
updates of a 1,024-sample probe. The 1/lambda scaling is therefore skipped
while the largest diagonal entry read exceeds GROWTH, and a diagonal at CEIL
reseeds. The ingress-to-noise range that 24-bit entries support is given by
the reference model's tone cases, which include a tone 50 dB above the noise
and a clean tone over a whole probe.

====================
4.2 Denominator Test
====================

The denominator lambda + u^H pi is tested as soon as step 2 ends. The update
is aborted when u^H pi, in the scale of den, is below -TOL, when den is 0, or
when ``TEST.FORCE_ABORT`` is set. An aborted update writes no weight, streams
nothing, does not swap the banks and keeps its regressor. P is reseeded and
the same update runs again at once from the identity, whose denominator is at
least lambda, so the rerun cannot abort.

A test for a denominator that is not positive is not enough. Under a strong
tone a slightly indefinite P can give u^H pi = -0.98 with lambda = 0.99, a
denominator of 0.01 and a gain near 100, which would corrupt the weights. With
the abort at -TOL, the smallest denominator that passes is lambda_min - TOL =
0.9375 - 2^10 / 2^16 = 0.922, so g is at most 1.085. The tolerance accepts
only the rounding of step 1 along a strong tone.

=======================
4.3 Update Cycle Budget
=======================

The lane issues one product a cycle. Step 1 reads every stored entry of P once
and uses each off-diagonal entry for pi_i and pi_j, so it takes N^2 lane
cycles and three more for the read latency, or N cycles from the identity.
Steps 2 and 4 take N cycles each. Step 3 runs on the real-by-complex scaler,
because g reaches 2^18 - 1 unsigned and does not fit the lane's signed input,
so it overlaps step 5 on the lane and the weight stream. Step 6 writes one
entry a cycle into the other bank, and the next sample of the source is read
during step 6, so a load costs no lane cycle. The next source is chosen only
when the last update of the current one ends, as the order of choice of the
PAREDES-ICF Interface Datasheet (section 4.4) requires, and its N + 1 samples
are then loaded before its first step 1.

The schedule was measured by the engine's unit bench (``tests/engine``) at
commit feea159. The cycles per step are listed in the following table.

============================================ ======= ======= =======
Item                                         N = 8   N = 12  N = 16
============================================ ======= ======= =======
Step 1 from stored P, with read latency      67      147     259
Step 1 from the identity                     8       12      16
Step 2                                       8       12      16
Step 4                                       8       12      16
Wait for g, step 3, step 5 and weight stream 20      20      20
Step 6                                       36      78      136
Drain to the last bank write                 8       8       8
Normal update, start to last write           146     276     454
============================================ ======= ======= =======

The intervals between completed updates are compared with the bound in the
following table.

============================================ ======= ======= =======
Case                                         N = 8   N = 12  N = 16
============================================ ======= ======= =======
Bound, 450 (N/12)^2                          200     450     800
Within a source                              147     277     455
First update of a source                     162     296     478
Abort and rerun within a source              169     307     493
Abort and rerun on a source's first update   184     326     516
Smallest margin                              16      124     284
============================================ ======= ======= =======

At the chosen N = 8 the worst case leaves 16 cycles. A pipeline stage added
between a P read and the next dependent step costs one cycle per dependent
step, so the lane keeps two product stages and one accumulation stage.
Choosing the next source during the last update of the current one would win
another N + 5 cycles, but would make the choice depend on the update time.

******************
5 Training Sources
******************

==================
5.1 Prefix Windows
==================

A cyclic prefix copies the tail of its symbol, so the difference between a
late prefix sample and its tail sample cancels the OFDM signal. An ingress
tone at angular frequency w gives the difference a e^(jwn) (1 - e^(jwF)),
where F is the FFT length, which is the same tone scaled and can be predicted
with the same weights. The difference is halved to stay in 16 bits. Scaling
the regressor and the desired sample together leaves the weights unchanged.

The window of a symbol, its effective length and the drop rules are given in
the PAREDES-ICF Interface Datasheet (section 4.1). A window of W samples gives
W - N updates, since the first N samples form the first regressor. At W = 128
and N = 8 a window takes 120 x 147 = 17,640 cycles. A symbol of 1,024 samples
with a 128-sample prefix lasts 1,152 x 4.414 = 5,085 cycles, so a window
occupies the engine for about 3.5 symbol periods.

====================
5.2 Difference Queue
====================

The queue macro holds 256 entries, divided into two halves of 128, and each
half holds at most one window. W is therefore limited to 128. A new window is
written into the half that the engine has not locked, and its first write
drops any other unlocked window. The engine locks a visible window's half when
it takes the window and frees it after its last read.

A single 256-entry queue in which a newer window replaces the waiting one
fails at W = 128. It must then hold the window being read, a waiting window
and an arriving one, which is 384 entries. An arrival that is later dropped
can overwrite a good waiting window, and the engine's prefetch can read a mix
of two windows. The two locked halves rule out both cases.

========================
5.3 Probes and Stretches
========================

Capture of a probe symbol starts at its first sample after the prefix, because
the prefix still carries the previous symbol's energy spread by the channel. A
body of 1,024 samples fits one buffer of 1,536 (three banks of 512 per
buffer). At N = 8 it gives 1,016 updates, about 149,400 cycles or 1.32 ms,
which is about 29 symbol periods. Capture and training use different buffers,
so a new probe can be captured while the previous one is trained.

A tone that lies exactly on a subcarrier has wF equal to a multiple of 2 pi,
and the prefix difference cancels it together with the OFDM signal. After a
probe, the prefix windows then carry noise only. With lambda = 0.99 the memory
of P is 1 / (1 - lambda) = 100 updates (about 0.26 ms), and the probe's share
falls to 10^-3 after 690 updates (about 1.8 ms). The tone would return to the
output within a few milliseconds of each probe. To avoid this, the latest
complete probe is retained until a newer one is complete, and after every
prefix window the engine trains a stretch of the retained probe of the same
length. The order of choice of the engine's sources is given in the
PAREDES-ICF Interface Datasheet (section 4.4). With stretches, a window and
its stretch take about 6.9 symbol periods at W = 128 and N = 8.

***************
6 Register Port
***************

=============
6.1 Handshake
=============

The register port is a four-phase request and acknowledge handshake in
``reg_clk``, and an access is taken by the core in ``clk``. A level handshake
is used because either side can be reset alone, and the other side then sees a
clean return to idle. The host's side of the handshake is specified in the
PAREDES-ICF Interface Datasheet (section 5.1).

The port side in ``reg_clk`` holds the request register, the holding registers
for the address, write bit and write data, the acknowledge synchronizer and
the ``reg_rdata`` register. The core side in ``clk`` holds the request
synchronizer, a flag that records a taken access, the acknowledge register and
a read-data register. The holding registers load only when a new request
starts and have no reset, so ``reg_rst_n`` cannot change them under a
transfer. The core copies them in the first cycle in which it sees the
synchronized request while it is out of reset. ``reg_rdata`` is loaded when
the synchronized acknowledge rises and is cleared only by ``reg_rst_n``, so it
never changes while an acknowledge is in flight or high.

The signals that cross between the clocks are listed in the following table.

======================== =============== ==========================================================
Signal                   Direction       Crossing
======================== =============== ==========================================================
Request level            reg_clk to clk  Two-stage synchronizer
Address, write bit, data reg_clk to clk  Held stable for the transfer, maximum delay of one
                                         ``clk`` period (8.850 ns in revision A, 8.511 ns in
                                         revision B)
Acknowledge level        clk to reg_clk  Two-stage synchronizer
Read data                clk to reg_clk  Held stable while the acknowledge is high, maximum delay
                                         of one ``clk`` period (8.850 ns in revision A, 8.511 ns
                                         in revision B)
``rst_n``                into clk        Asserted asynchronously, released through a
                                         two-stage reset synchronizer; asserted through
                                         it too where the resets are in step (section 18)
``reg_rst_n``            into reg_clk    Asserted asynchronously, released through a
                                         two-stage reset synchronizer; asserted through
                                         it too where the resets are in step (section 18)
======================== =============== ==========================================================

===================
6.2 Reset Exemption
===================

The core's request synchronizer, taken flag, acknowledge register and
read-data register are not cleared by ``rst_n``. They return to idle when the
request falls. If they were cleared, a read already taken could return the
reset value, and a write already taken could survive the reset, which breaks
the rule that a taken transfer completes whole. With the exemption, a taken
transfer's acknowledge reaches ``reg_ack`` within three ``reg_clk`` cycles of
a core reset, a read returns the value read before the reset, and a write is
then cleared by it. A request that the core has not taken waits until the core
leaves reset. The outcomes and the minimum reset lengths are given in the
PAREDES-ICF Interface Datasheet (section 7).

The minimum length of 100 ns is four ``reg_clk`` periods and eleven ``clk``
periods (97.4 ns at 8.850 ns). It covers the three ``reg_clk`` cycles in which
a taken transfer completes, and both two-stage synchronizers of the other
side's handshake.

*************************
7 Clocks, Resets and Test
*************************

=========
7.1 Modes
=========

The block has two clocks and two modes. The mode names are those of the timing
constraints and the sign-off configuration. The modes are listed in the
following table.

======== ====================================== ====================================
Mode     Clocks                                 Held by case analysis
======== ====================================== ====================================
func     ``clk`` 8.850 ns (8.511 ns in          ``scan_mode`` = 0, ``scan_en`` = 0
         revision B), ``reg_clk`` 25 ns
shift    ``clk`` and ``reg_clk`` 40 ns          ``scan_mode`` = 1, ``scan_en`` = 1
======== ====================================== ====================================

``clk`` and ``reg_clk`` are asynchronous in ``func``. Each drives one clock
tree. In ``shift`` the reset synchronizers are bypassed by ``scan_mode``, so
the resets reach their registers directly from the pins.

The SRAM clock pins are not balanced with the registers. Each SRAM is driven
by a buffer chain of its own from the top of its tree, which is the root of
the ``clk`` tree or, for the probe buffers, the output of their clock gate.
The SRAMs are therefore clocked ahead of the registers that launch into
them, which gives their inputs most of the hold time that they need and
gives the read paths the same amount of extra setup time. In the routed
block the matrix banks, the prefix buffer and the difference queue lead
their registers by 0.55 to 0.6 ns at the fast corner and 1.3 to 1.4 ns at
the slow corner. The probe buffers lead by about 0.2 ns and 0.5 ns, because
their clock gate sits in the middle of the die.

The clock tree is held to the limits in the following table at every corner,
on each revision's views. The insertion delay is what the top level balances
its own registers against, and sign-off holds the port registers to their
mean arrival on its own.

=============================================== ==================================
Item                                            Limit
=============================================== ==================================
``clk`` insertion delay, mean of the registers  at most 2.5 ns
``clk`` register arrivals, latest less earliest at most 0.25 ns
SRAM clock pins                                 every one ahead of every register
=============================================== ==================================

===============
7.2 Clock Gates
===============

Clock gates sit on the engine's registers and on the probe buffers' macros and
control registers. Each gate is the kit's latch-based gate with a test enable
(``sg13g2_slgcp_1``) behind the ``icf_clock_gate`` wrapper. The test enable is
driven by ``scan_en``, so the gated registers shift in ``shift``, and the
functional enable decides in capture cycles. From release 1.1 synthesis adds
601 gates of the same cell on the enable registers (section 11.2).

===============
7.3 Scan Chains
===============

Every flip-flop is scanned, and the chains are stitched in the layout by
location. There are K = 8 chains with the ports ``scan_in[7:0]`` and
``scan_out[7:0]``. The chains are listed in the following table.

======== ========== =====================================================
Chain    Clock      Contents
======== ========== =====================================================
0        reg_clk    All registers clocked by ``reg_clk``
1 to 7   clk        All registers clocked by ``clk``, balanced to within one register
======== ========== =====================================================

No chain mixes the two clocks, so no lock-up latch is needed. No chain ends on
the first stage of a synchronizer. The shift time per pattern is set by chains
1 to 7, each about one seventh of the core's registers, at 40 ns a bit.

***********
8 Floorplan
***********

========================
8.1 Macros and Core Area
========================

The ten macros and their areas from the LEF sizes are listed in the following
table.

============================== ====== =================== =========== ===========
Use                            Count  Size (um)           Area (um2)  Total (um2)
============================== ====== =================== =========== ===========
Matrix banks 0 and 1, 256x48   2      596.48 x 118.78     70,850      141,700
Probe buffers A and B, 512x32  6      416.64 x 191.34     79,720      478,319
Prefix buffer, two-port 256x32 1      702.83 x 136.97     96,267      96,267
Difference queue, two-port     1      702.83 x 136.97     96,267      96,267
Macros                         10                                     812,552
============================== ====== =================== =========== ===========

Utilization is the area of the standard cells (fill, decap and tap cells
excluded) and the macros over the core area. The core area and the outline for
53% utilization in a rectangle twice as wide as tall are:

.. code-block:: text

   A_core = (812,552 um2 + A_cells) / 0.53
   width  = sqrt(2 A_core)
   height = width / 2

The plan's estimate of A_cells was about 700,000 um2 after scan, clock tree
and repair, which gave a core of 2.854 mm2 and an outline of 2,390 um by
1,195 um. At 8 taps synthesis gives 724,700 um2 of standard cells, the scan
swap raises that to about 810,000 um2, and the routed block holds 884,146 um2
(fill excluded), 9% more. The floorplan therefore sizes the core from the
scan-swapped area times 1.09. The outline fixed at RTL freeze is listed in
the following table. Release 1.1 derives it again from the gated netlist
(section 11.4).

============================== ======================================
Item                           Value
============================== ======================================
Routed standard-cell area      884,146 um2
Core for exactly 53%           3,201,317 um2, 2,530 um x 1,265 um
Core as built                  2,547.36 um x 1,262.52 um, 3,216,099 um2
Die as built                   2,570.40 um x 1,285.20 um, 3,303,478 um2
Utilization as built           52.8%
============================== ======================================

The die is exactly 2:1. The core lies 11.52 um inside it east and west and
11.34 um north and south, on the site and row grid, so the core is 2.018:1.

===================
8.2 Macro Placement
===================

Macro pins face the channels from which their nets leave. R0 puts a macro's
pins on its south edge and MX on its north edge. Only Metal5 crosses a macro,
and it runs east to west, so every net that runs north to south passes between
macros. The placement is listed in the following table, with the origin at the
core's south-west corner.

========================== ============================= =========== ================================
Macros                     Place                         Orientation Reason
========================== ============================= =========== ================================
Matrix banks 0 and 1       South edge, centred, side     MX          The engine sits directly above
                           by side with a 40 um gap
Probe buffer A, 3 banks    West edge, stacked from the   MX          Registers, hold cells and ties
                           south with 80 um channels                 in the channels
Probe buffer B, 3 banks    East edge, mirrored           MX          As for buffer A
Prefix buffer              North-west corner             R0          Next to the ingress register
Difference queue           North-east corner             R0          Between prefix unit and engine
========================== ============================= =========== ================================

At the plan's outline the sizes work out as follows. The matrix banks are 2 x
596.48 + 40 = 1,233 um wide, and centred they leave (2,390 - 2 x 416.64 -
1,233) / 2 = 162 um to each probe column. The register port enters from the
south through the gap on the west side. A probe column is 3 x 191.34 + 2 x 80
= 734 um tall, and 324 um remain between it and the corner macro above. The
north pin field between the corner macros spans 2,390 - 2 x 702.83 = 984 um,
which gives the 76 north pins a pitch of about 13 um. The predictor and
ingress sit under that field, and the engine fills the centre above the matrix
banks.

Each macro keeps a 20 um halo. The channels between macros get partial
placement blockages, so that the placer leaves routing room at their mouths.

==============
8.3 Hold Cells
==============

Address, data and enables come from registers placed at the macro, and read
data is captured in a register at the macro pins with no logic in front of it.
The macros need 0.21 to 0.39 ns of hold on address and data at the fast
corner and 0.52 to 1.00 ns at the slow corner, against 0.14 to 0.16 ns and
0.32 to 0.39 ns of register clock-to-output. With the SRAMs clocked together
with their registers, about 1.8 delay cells were needed on each of the 454
registered address and data pins (2 x (8 + 48) + 6 x (9 + 32) + 2 x (8 + 32
+ 8)), 803 cells in all against a budget of about 450.

The SRAMs are therefore clocked ahead of their registers (section 7.1). The
lead covers the hold of the matrix banks, the prefix buffer and the
difference queue, and most of it at the probe buffers, whose clock gate
leaves a lead of only 0.2 ns at the fast corner. The hold repair aims at
0.1 ns of slack over the 50 ps uncertainty at every SRAM input, because the
slack that sign-off reads at those pins has come out up to 81 ps below the
repair's estimate. About 130 delay cells remain, all on probe buffer pins,
which leaves room in the 80 um probe channels. Fast-corner hold at the macro
pins, the delay-cell count and the channel density are recorded with each
placed and routed run.

All ``A_DLY`` and ``B_DLY`` pins are tied high as the macro datasheets
require. The BIST inputs of both ports are tied inactive and the byte masks
are tied to all ones.

==============
8.4 Power Grid
==============

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, and the TopMetal1 straps are the block's supply pins. The macros'
Metal4 supply pins are crossed by Metal5 straps of a macro grid, and
``VDDARRAY!`` is joined to ``VDD``. Signals use Metal1 to Metal5, and
TopMetal2 is left to the top level. The static drop within the block is held
to 2% of the supply, because the top level's TopMetal2 grid adds its own drop
and keeps 1% of the 3% rail budget.

The wires of the grid are listed in the following table. Offsets are measured
from the core's south-west corner, and a pitch is that of one net.

============ ========= ========== ========= ========= ==========================================
Wires        Layer     Direction  Width, um Pitch, um Place
============ ========= ========== ========= ========= ==========================================
Rails        Metal1    horizontal 0.44      7.56      every row edge, VSS and VDD in turn
Core straps  Metal5    horizontal 1.0       83.16     over every eleventh rail, from the VSS
                                                      rail 37.8 um up
Supply pins  TopMetal1 vertical   3.2       75.6      VSS from 37.8 um, VDD 37.8 um east of it
Macro straps Metal5    horizontal 3.0       20        over each SRAM, joined to its Metal4 pins
============ ========= ========== ========= ========= ==========================================

Each rail is joined to every TopMetal1 strap of its net that crosses it by a
via stack from Metal1 to TopMetal1. A core strap lies exactly over a rail of
its own net and is as long as that rail. It meets the rail and TopMetal1 only
in these stacks, so Metal2 to Metal4 carry no supply metal along the rail.
Its edge keeps 2.97 um from the 0.62 um Metal5 landing of a stack on the
neighbouring rail, which belongs to the other net.

At the typical corner the block draws 44 mW, which is 37 mA a net at 1.2 V
or 11.4 nA/um2 over the core, and 2% of the supply is 24 mV. A stack serves
75.6 um of a rail that feeds 7.56 um of rows, 6.5 uA, through 11.3 ohm
(eight cuts of 20 ohm on each of Via1 to Via4, three of 4 ohm on TopVia1),
and drops 0.07 mV. A rail adds 0.02 mV between two stacks and up to 0.07 mV
where it ends 70 um beyond its last stack beside a macro. A TopMetal1 strap
adds 0.02 mV between feed points 150 um apart. The estimate is 0.11 mV
between stacks and 0.16 mV at a rail's end, and sign-off of the routed trial
block gives 0.15 mV on average and 0.56 mV at worst, where the cells are
denser than the average. The core straps run parallel to the rails and meet
them only in the stacks, so they share current between TopMetal1 straps
(under 4 uA in the trial) without shortening the path of any rail. The drop
is the same with and without them, and it sets no bound on their width or
pitch.

Width and pitch are therefore chosen for the Metal5 tracks, which lie every
0.42 um with a track on each rail's centre. A strap of width w blocks the
tracks within w/2 + 0.34 um of its centre (half a 0.20 um wire and the
0.24 um spacing to wide metal). A strap that covers the stack's landing
blocks at least three tracks, and 1.0 um is the widest that blocks no more.
VDD and VSS straps alternate, each over a rail of its own net, so half the
pitch must be an odd number of rows. The TopMetal1 pitch of 75.6 um is 20
rows and would put both nets on the same rails, and of the two nearest
pitches, 68.04 and 83.16 um, the wider is taken. The share of Metal5 tracks
that the core straps take is listed in the following table.

=================================================== ====== ====== =====
Region                                              Tracks Straps Share
=================================================== ====== ====== =====
Standard-cell area, per 83.16 um                    198    2      3.0%
North pin field, between the corner SRAMs           333    3      2.7%
Probe channel, between two probe banks (80.82 um)   192    1      1.6%
Channel mouth, 60 um deep at a channel's open end   192    2      3.1%
=================================================== ====== ====== =====

The straps are kept in the probe channels and under the north pin field,
because global routing of the trial block uses less than half of the Metal5
tracks there.

****************
9 Timing Budgets
****************

The paths that set the clock are listed in the following table at the slow
corner. All budgets use the setup uncertainty of 0.2655 ns, which is 3% of
8.850 ns and is kept for 8.511 ns. The 5% OCV is applied as a late derate of
1.05 on data paths, so the SRAM access times are multiplied by 1.05, and the
nominal delay that a logic path may have is its budget divided by 1.05. The
SRAM figures are what is left for wire and the capturing register's setup,
before the SRAM clock lead of section 7.1, which adds 0.5 to 1.4 ns to each
read path at the slow corner and takes the same from the paths into the
SRAMs. Those paths run from a register at the macro and keep over 4.5 ns of
slack at 8.850 ns.

=========================================== ================================ ========== ==========
Path                                        Budget                           8.850 ns   8.511 ns
=========================================== ================================ ========== ==========
512x32 read to its register                 T - 0.2655 - 1.05 x 6.7          1.55       1.21
256x48 and two-port read to its register    T - 0.2655 - 1.05 x 5.6          2.70       2.37
Sample input to first register              T - 3.4 - 0.2655                 5.18       4.85
  nominal delay                             budget / 1.05                    4.94       4.61
Frame flag to first register                T - 4.2 - 0.2655                 4.38       4.05
  nominal delay                             budget / 1.05                    4.18       3.85
Register to sample output                   T - 3.4 - 0.2655                 5.18       4.85
  nominal delay                             budget / 1.05                    4.94       4.61
Register to register (each product stage)   T - 0.2655                       8.58       8.25
  nominal delay                             budget / 1.05                    8.18       7.85
=========================================== ================================ ========== ==========

The register port and the shift mode do not depend on the core clock. Their
budgets are listed in the following table.

=========================================== ================================ ==========
Path                                        Budget                           ns
=========================================== ================================ ==========
Register port in and out of ``reg_clk``     25 - 11 - 0.75                   13.25
  nominal delay                             budget / 1.05                    12.62
Any port in ``shift``                       40 - 12 - 1.2                    26.80
=========================================== ================================ ==========

The input budgets gain the clock tree's insertion delay at the capturing
register, and the output budgets lose it at the launching register, so the
output registers are placed next to their pins and are given a short clock
path. The 512x32 read path is the tightest. Its 1.21 ns at 8.511 ns is the
reason why read data is registered at the macro pins and bank selection
follows that register.

Hold is checked at the fast corner with 50 ps of uncertainty. The hold figures
at the SRAM pins are given in section 8.3.

*************
10 Revision B
*************

After netlist freeze the core clock rises to 117.5 MHz (8.511 ns). The change
belongs to the next stepping's clock plan, which awaits the customer's
approval, so both revisions ship. Revision B is reached by timing ECO rounds
on the routed revision A database. The RTL, function, floorplan, macros, pins,
power grid and clock tree structure stay frozen, and the I/O delays keep their
values in ns. The setup uncertainty keeps the locked 0.2655 ns, which is 3.1%
of 8.511 ns, 10 ps more than 3% asks for.

Each round is a script in ``eco/`` that resizes, adds or moves standard-cell
instances, at most 2% of them in a round and 5% over all rounds. The caps
count the standard cells of the routed revision A database without fill
(the kit has no tap cells, and the database no antenna diodes). In release
1.0 these were 59,844, so a round could touch 1,196 instances and all
rounds 2,992. Release 1.1 restates the caps in section 11.5. A cell that is both
resized and moved counts twice. A round reads the parasitics of its input at
both corners, times ``func`` at 8.511 ns and ``shift`` at the slow and fast
corners, and repairs only what fails: sizes first, then buffers, then moves.
A step that would pass the cap is undone, and the round stops there. Each
round is proved equivalent to the RTL and signed off with a configuration of
its own, which holds the same limits, a frozen table against revision A and
the new period as its goal.

Revision A reaches 8.511 ns with no failing endpoint, so round 1 finds
nothing to repair, touches no instance and passes revision A's database on
unchanged. The sign-off frozen check cannot compare a layout with an equal
copy of itself, so two own checks stand in for it: the supply wiring of both
DEFs is compared piece by piece, and the two DEFs are compared byte for byte.

The period falls by 0.339 ns, and the uncertainty and the I/O delays stay as
they are, so each path loses 0.339 ns of slack. A path that meets
8.850 ns with less than 0.339 ns of slack fails at 8.511 ns. Repair that
stops at zero slack could leave far more such endpoints than one round can
reach. Revision A is therefore placed and repaired with a setup
margin chosen from its placed timing at 8.511 ns, and signed off at
8.850 ns. Each routed run records the margin and the number of endpoints
that would fail at 8.511 ns. The RTL is pipelined for 8.511 ns from the
start, so the ECO rounds size and buffer, rather than restructure.

************************************
11 Release 1.1, Inferred Clock Gates
************************************

=======================
11.1 Setting and Trials
=======================

Release 1.0 clocks 4,747 of its 5,875 flip-flops in every cycle and holds
their value through a feedback multiplexer. Release 1.1 keeps the RTL and
lets synthesis put these registers behind clock gates, which removes the
multiplexers and stops their clocks while the enable is low. The gates come
in through one setting, ``CLOCK_GATES`` in ``flow/config.mk``. It is 1 from
release 1.1 on, and ``CLOCK_GATES=0`` builds release 1.0's netlist. Both
revisions of release 1.1 are built from the gated netlist.

The setting became the default in the commit whose clean-clone sign-off run
met the power goals of section 11.6. Until then it was set by trial builds
alone, each in a folder of its own, while ``make signoff`` kept building
release 1.0.

==========
11.2 Gates
==========

Every inferred gate is the kit's latch-based gate with a test enable
(``sg13g2_slgcp_1``), as are the two gates of the RTL. Synthesis ties the
test enable low, and the scan step moves it to ``scan_en``, so every
flip-flop shifts in ``shift``. The floorplan check fails a gate whose test
enable does not come from ``scan_en``.

At most 8 registers go behind one gate, which is the kit's fanout limit, so
no gated net needs a tree of its own. The smallest group of registers that
shares an enable and gets a gate was chosen from a trial at two sizes (run
R11). The figures of the trial are listed in the following table.

====================================== ============ ============ ============
Item                                   Release 1.0  4 registers  16 registers
====================================== ============ ============ ============
Cells at synthesis                     51,876       43,533       43,664
Inferred gates (registers behind them) none         601 (4,554)  580 (4,433)
Standard-cell area placed, um2         849,281      791,452      793,684
Utilization placed                     51.7%        52.0%        52.1%
Placed setup WNS at 8.850 ns, ns       --           +1.275       +1.129
Placed setup WNS at 8.511 ns, ns       --           +0.936       +0.790
Workload power, routed, mW             43.88        28.31        28.92
====================================== ============ ============ ============

Both trials sized the die with release 1.0's growth of 1.09, which gave
2,517.48 x 1,258.74 um. The group of 4 gives 0.6 mW less and 2,200 um2 less
area, so it is the one built. Groups of 2 or 3 bits
(62 bits in all) keep their multiplexers.

The registers that read or drive the sample and register ports keep the
ungated tree, so that their clock stays at the tree's mean arrival, which
the port budgets count from. These are the ingress unit, the predictor's
output stage (``stage_valid``, ``out_*``, ``result_rd``) and the register
port. The SRAM wrapper registers, the synchronizers and the reset
synchronizers have no enable, so no gate is inferred on them.

Synthesis puts no gate on an enable that is read from registers whose
asynchronous clear is untimed or under a timing exception. Every clear of
the core comes from the reset synchronizer, whose bypass reads ``rst_n`` and
``scan_mode``. For synthesis alone, ``constraints/icf_synth_gates.sdc``
therefore times ``scan_mode`` as an input of ``clk`` and lifts the maximum
delay of the reset inputs. Layout and sign-off use the functional
constraints unchanged.

================
11.3 Clock Trees
================

The gates' clock pins are sinks of the ``clk`` tree, and each gated net
drives its registers from the gate or from one buffer that the tree builder
puts behind it. A clock net that the builder leaves without a tree is
buffered in groups of at most 8 sinks. The clock insertion, register spread
and SRAM lead of the views, before and after the change, are listed in the
following table (slow corner).

========================================= ================== ==================
Item                                      Release 1.0        Release 1.1
========================================= ================== ==================
``clk`` insertion, mean of the registers  2.179 ns           2.004 ns
``clk`` register arrivals, min to max     2.067 to 2.241 ns  1.896 to 2.110 ns
SRAMs ahead of the earliest register      0.442 ns           0.565 ns
========================================= ================== ==================

The gates' enables are timed by the sign-off slack check in both modes at
every corner, whose reports list setup and hold at the enable pin of all
603 gates. In release 1.1 the enables met hold by 0.253 ns at worst, so no
delay cell was needed on them. The worst slack of the 603 enable pins of
revision A of release 1.1, read on its extracted parasitics (run R13), is
listed in the following table.

======== ========= ========== ==========
Mode     Corner    Setup, ns  Hold, ns
======== ========= ========== ==========
func     slow      +1.794     +0.790
func     fast      +5.855     +0.253
shift    slow      +32.009    +0.790
shift    fast      +36.071    +0.253
======== ========= ========== ==========

============
11.4 Outline
============

The gates remove the enable multiplexers, so the standard-cell area falls
and the die is derived again at 53% and 2:1 (section 8.1). Routing grows the
scan-swapped area by 12.5% with the gates, against 8.8% without, because
the tree now drives about 600 gates and their nets. The outline is listed in
the following table.

=================================== ============================ ============================
Item                                Release 1.0                  Release 1.1
=================================== ============================ ============================
Standard cells after scan swap      about 810,000 um2            748,950 um2
Growth to routed                    1.09                         1.125
Routed standard-cell area           879,403 um2                  841,285 um2
Core                                2,547.36 x 1,262.52 um       2,517.12 x 1,247.40 um
Die                                 2,570.40 x 1,285.20 um       2,540.16 x 1,270.08 um
Die area (locked limit 3,304,000)   3,303,478 um2                3,226,206 um2
Routed utilization                  52.6%                        52.7%
=================================== ============================ ============================

The north pins keep their order and sides and are spaced again across the
narrower pin field. The TopMetal1 straps keep their pitch of 75.6 um, so
their count and the feed points follow the new width. The macro placement
of section 8.2 is unchanged in form.

====================
11.5 Revision B Caps
====================

Revision B of release 1.1 is an ECO of revision A of release 1.1, with the
same round scripts at 8.511 ns. The caps are 2% and 5% of the new revision
A's 51,101 standard cells without fill, so a round may touch 1,022
instances and all rounds 2,555. The sign-off goal on the cells touched
holds the total cap. Revision A of release 1.1 meets 8.511 ns with no
failing endpoint, so round 1 again touches nothing, and the sign-off frozen
check again cannot compare the unchanged layout (section 10).

==========
11.6 Power
==========

The goals are at most 35.0 mW for revision A at 8.850 ns, 20% below release
1.0's 43.9 mW, and at most 36.4 mW for revision B at 8.511 ns, which keeps
release 1.0's 45.6 mW at the same energy per cycle. The workload power of
revision A by cell group is listed in the following table, for release 1.0
from run R10 and for release 1.1 from run R12. The enable flip-flops are the
same 4,747 in both, and 4,554 of them are behind inferred gates in release
1.1.

==================================== ============ ============
Group                                Release 1.0  Release 1.1
==================================== ============ ============
Flip-flops with an enable            21.15 mW     7.90 mW
Other flip-flops                     3.36 mW      3.28 mW
Clock gates                          0.01 mW      1.45 mW
Clock tree buffers                   10.56 mW     7.59 mW
Other logic                          7.60 mW      6.98 mW
SRAMs                                1.20 mW      1.20 mW
Total                                43.88 mW     28.41 mW
==================================== ============ ============

************************************************
12 Release 1.2, Spare Cells and a Metal-only Fix
************************************************

Release 1.2 carries spare cells in its base layout, so that a late fix
changes only metal masks, and makes the first such fix with them. The base
is release 1.1's RTL with the spares, built and signed off as revisions A
and B. Revisions A1 and B1 are the base's routed revisions A and B with the
error counter fix made in Metal1 to Metal5 and their vias alone.

================
12.1 Counter Fix
================

The error counters ``CNT_RESEED``, ``CNT_DROP_WIN`` and ``CNT_DROP_PROBE``
wrap at 65,535 in the base, so a burst of 65,536 dropped windows reads 0 and
a failing channel looks healthy to a host that reads rarely. In revisions A1
and B1 each error counter saturates at 65,535 and a read that the core takes
returns its value and clears it. The rule, with the event in the cycle of a
read and the register port reset during a read, is given in the interface
specification, section 5.5 and section 8. ``CNT_UPDATE`` keeps wrapping,
because hosts read it as a modular activity count.

Only the error counters' next-state logic, the reseed counter's clock gate
enables and the read decode change. The fixed RTL, testbench and model are
``eco/fix_counters.patch``, applied by ``make fix-src`` to a copy of the
frozen sources, which stay as they are so that the base rebuilds unchanged.

The fix is built on the base's nets rather than on new registers. The
base computes each counter's wrapped sum at its flip-flops' D pins, and the
carry out of a sum of at most 2 is the counter's top bit set and the sum's
top bit clear. The changed logic, ``eco/fix/icf_counter_patch.v``, takes
those sums, the counters' top bits, the increments, the core's copy of the
request and the read decode's registers, and gives the new D values and
the reseed counter's gate enable (the event or the clear). Synthesis with
only the spare kinds and a fanout limit of 8 gives 136 cells, listed in
the following table.

=============== ======= =========================
Kind            Cells   Cluster spares (twice)
=============== ======= =========================
``inv_1``       43      86
``a21oi_1``     31      62
``nor2_1``      26      52
``nand2_1``     17      34
``o21ai_1``     10      20
``buf_2``       9       18
Total           136     272
=============== ======= =========================

===============
12.2 Spare Plan
===============

The spares are placed after global placement, once the register block's
cells have found their place, and are kept from every later repair. The
plan is listed in the following table.

==================== ==================================================================
Item                 Plan
==================== ==================================================================
Kinds of a group     ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
                     ``xor2_1``, ``mux2_1``, ``buf_2`` and the antenna diode
                     ``antennanp``, one of each
Uniform grid         Centred on the core at a pitch of 200 um, one group at each point
                     that falls on a row, 64 groups or 576 cells, 1.1% of the base's
                     52,545 standard cells
Cluster              280 cells in rows centred on the register block: twice the fix's
                     cells by kind (section 12.1) and 8 antenna diodes
Inputs               Tied low, at most 8 inputs to one ``tielo`` cell, 260 tie cells
Outputs              Open
Not spared           Flip-flops, whose clock would change the frozen tree. No spare is
                     in a scan chain or on a clock
==================== ==================================================================

A point of the rows is at most about 140 um from a grid group, but a group
holds one cell of each kind, so the fix's 43 inverters alone would take 43
groups from across half the core, and every counter bit would run out to
them and back. The cluster holds the fix beside the register block, and
the grid serves later fixes elsewhere. Where a patch cell's connections lie
nearer a grid group than the cluster, as the read decode's do near the
register port, it takes the grid's spare.

Every spare kind is one of the kit's cells that synthesis may use, so a
patch built from those kinds alone maps onto the spares cell for cell. The
spares and their ties add 1,116 cells and 9,388 um2, and routed utilization
stays at 53.1%, within one point of 53%, so release 1.1's outline, pins,
straps and feed points are kept.

===============
12.3 Hold Floor
===============

Rerouted wires add load to the nets that a fix taps, and a fix may not add
a delay cell, so the base must leave hold margin for them. The flow's last
round of hold repair on extracted wires runs whenever any end is under a
floor of 0.065 ns (``HOLD_FLOOR``), where release 1.1 ran it only for a
miss. Sign-off has read up to 4 ps less than the flow, so the floor leaves
sign-off at 0.05 ns or more. The base's worst hold slack at the fast corner
is listed in the following table, against release 1.1 (run R13).

=============== ============= ======================================================
Mode            Release 1.1   Release 1.2 base
=============== ============= ======================================================
``func``        +0.029 ns     +0.096 ns, ``in_data[11]`` to its input register
``shift``       +0.029 ns     +0.069 ns, removal of ``reg_rst_n`` at the port reset
                              synchronizer
=============== ============= ======================================================

The release 1.1 miss, the scan path from ``u_rls.u_seq.e_pipe_last[3]`` to
the write-enable register of probe bank 4, is above the floor in the base.

========================
12.4 Revisions A1 and B1
========================

Each fixed revision is made by ``make a1`` or ``make b1`` from the base's
routed database, in these steps:

1. ``scripts/map_patch.py`` reads the patch netlist and
   ``eco/fix/counter_patch.ports``, which names the base pin behind each
   patch port: a register's Q, D or reset pin, or the enable of the clock
   gate in front of a register. An input port taps the net on its pin, or
   a buffered copy of that net with room under the fanout limit. An output
   port takes its pins over. Each patch cell is placed at the mean of what
   it connects to, and takes the nearest free spare of its kind.
2. ``eco/fix_counters.tcl`` rewires the spares' pins from their ties to the
   patch nets and the registers' pins to the patch outputs. No cell is
   added, removed, moved or resized.
3. Only the touched nets are routed: the new nets, the nets that gained or
   lost a pin, and the tie nets that lost loads. Every other net, the clock
   nets and the supply included, is held as a special net with its wiring
   as it stands, so the router can neither move nor cross it, and the new
   wiring is spliced into the DEF. The splice proves every other byte of
   the DEF unchanged.
4. Where the held wiring shuts in a spare's pin, the router stops before
   it routes, that spare is left out, and the patch is mapped again. Six
   tries are allowed.
5. An antenna may be cured only by a bridge on another layer, or by a
   spare diode of the base. A hold miss may be cured only by the route.

The fix of revision A1 is listed in the following table, from the build of
the release 1.2 base.

================================== ==============================================
Item                               Revision A1
================================== ==============================================
Patch cells, all on spares         136: 128 from the cluster, 8 from three grid
                                   groups near the register port
Spares left out, pin shut in       6 ``inv_1`` of the cluster, in 3 tries
Nets routed                        251: 136 new, 65 that gained or lost a pin,
                                   50 tie nets
New wire                           16,112 um, 1,786 vias
Longest routed net                 619 um, ``u_reg_port.hold_addr[0]``, which
                                   reaches the read decode
Global overflow, router and        0, 0, 0
antenna violations
Other nets                         Byte for byte as in the base
================================== ==============================================

Revision B is equal to revision A (section 10), so the fix on revision B
gives the same layout. Revision B1 is built by its own run and compared
with its own start.

Each fixed revision's netlist is proved equivalent to the synthesized
netlist of the fixed RTL, with the clock gates compared as enables. Its
GDS is compared with the base's layer by layer
(``scripts/compare_masks.py``). The masks that differ are Metal1 to Metal5
and Via1 to Via4, and every other layer, every cell instance and every
cell's content is equal.

==========================
12.5 Sign-off of A1 and B1
==========================

Revision B of release 1.2 is an ECO of the base's revision A, as before.
The caps are 2% and 5% of the base's 52,473 standard cells without fill
and diodes, so a round may touch 1,049 instances and all rounds 2,623.
Round 1 again finds nothing to repair at 8.511 ns, so revision B equals
revision A and its two rows of the sign-off command stay open (section
10).

``signoff/icf_a1.toml`` signs revision A1 off at 8.850 ns and
``signoff/icf_b1.toml`` revision B1 at 8.511 ns. Each reads the patched
copy of the design (``build/fix/src/design.json``), so that the bench and
the rtl check take the fixed RTL, and takes the synthesized fixed RTL as
its comparison netlist. Its frozen table starts from the base revision's
routed DEF and keeps the ports, pins, pin order, outline, clock tree and
base layers (the same cells in the same places, fill included), with
TopMetal1 and TopVia1 as layers. Revision A1 carries the power goal of
35.0 mW, and revision B1 the goals of revision B: 8.511 ns, 36.4 mW and at
most 2,623 cells touched.

*************************************
13 Release 1.3, the 12-Tap Derivative
*************************************

Release 1.3 adds the derivative ``icf_t12``, the block with ``TAPS`` at 12,
for channels with strong ingress that want the longer predictor. Its ports,
pin order and sides, clocks, modes, memories, grid layers and the budgets of
section 9 are those of ``icf``, and its outline is its own. It carries the
error counter fix of section 12.1 in its RTL, so it needs no metal patch.
Releases 1.0 to 1.2 and their four revisions stay as they are.

============
13.1 Sources
============

The derivative is the fixed RTL of revisions A1 and B1 at 12 taps.
``make t12-src`` copies the fixed sources that ``make fix-src`` writes into
``build/t12/src`` and sets the default of ``TAPS`` in the copy of ``icf.v``
to 12, because the sign-off bench may not override a parameter. The frozen
RTL and ``eco/fix_counters.patch`` are unchanged. The locked testbench reads
the tap count from ``INFO``, so it runs at 12 taps as it stands.

The RTL scales to 12 taps as written: the delay line, the three lane slots
and their sum, the 4-bit tap indices and the matrix addresses, which use 78
of the 256 words of each bank. Latency and acceptance are unchanged. The
probe buffers, the prefix buffer and the difference queue do not depend on
the tap count, so the ten macros of section 8.1 are kept.

The layout is built by the rules of the base in a make of its own with
``DERIVATIVE=t12``, which reads ``flow/t12.mk`` after ``flow/config.mk``
and writes into ``build/t12``. Each target of the derivative is also reached
from the top with the prefix ``t12-``, such as ``make t12-final``.

======================
13.2 Sizes and Outline
======================

The cell count at 12 taps was first measured without clock gates (run R01,
64,779 cells and 903,788 um2 of standard cells). The gates removed 16% of
the cells at 8 taps, so about 54,000 cells and 825,000 um2 were expected
with them. The first synthesis of the derivative (run R19) has the fixed
sources, inferred gates and kept registers, and gives 54,387 cells and
1,638,872 um2 with the macros.

The first trial outline (run R19a) was derived as in section 8.1 from the
scan-swapped area of 932,375 um2, with the base's growth of 1.125:

.. code-block:: text

   A_core = (812,552 um2 + 1.125 x 932,375 um2) / 0.53 = 3,512,215 um2

A die twice as wide as tall with a margin of 11.34 um around this core is
1,342.20 um high. The core is then put on whole rows of 3.78 um and whole
sites, with margins of 11.52 um east and west and 11.34 um north and south,
which gives a core of 350 rows, 2,668.32 x 1,323.00 um, in a die of
2,691.36 x 1,345.68 um. Routing in R19a grew the scan-swapped area by 13.0%
to 1,053,990 um2, and ``CELL_GROWTH`` is 1.130 in ``flow/t12.mk``. That
growth asks for a core of 3,521,011 um2 and a die 1,343.86 um high, which
rounds up to the same 350 rows, so the outline of the trial is kept.

The sizes of the base and the derivative are listed in the following table.
The expected figures are the estimates from run R01 given above, and the
measured ones are from runs R19 and R20d.

=================================== ======================== ====================== ========================
Item                                8 taps, release 1.2      12 taps, expected      12 taps, measured
=================================== ======================== ====================== ========================
Cells at synthesis                  43,533                   about 54,000           54,387
Registers at synthesis              5,875                    --                     7,287
Clock gates, RTL and inferred       603                      --                     787
Standard cells at synthesis         663,455 um2              about 825,000 um2      826,320 um2
Standard cells after scan swap      748,950 um2              --                     932,375 um2
Growth setting (``CELL_GROWTH``)    1.125                    --                     1.130
Routed standard-cell area           853,594 um2              about 1,060,000 um2    1,053,954 um2
Routed standard cells               52,545                   --                     64,544
Core                                2,517.12 x 1,247.40 um   about 3,530,000 um2    2,668.32 x 1,323.00 um,
                                                                                    3,530,187 um2
Die                                 2,540.16 x 1,270.08 um   about 2,690 x 1,345 um 2,691.36 x 1,345.68 um
Die area                            3,226,206 um2            under 3,800,000 um2    3,621,709 um2
Routed utilization                  53.1%                    53%                    52.9%
Predictor lanes                     2                        3                      3
=================================== ======================== ====================== ========================

The die does not fit the locked die area of ``icf`` (3,304,000 um2), so the
derivative has its own locked limits (``signoff/icf_t12.limits.toml``),
which hold the limits of ``icf`` without its outline. The chip top reserves
3,800,000 um2 for the derivative, the expected die with 5% to spare, and
that reserve is a sign-off goal on the die area. The die is 4.7% under it.
The cell ceiling of the limits is 108,000, twice the expected count.

==============
13.3 Floorplan
==============

The floorplan is that of section 8. The same scripts place the macros,
channels, pin fields and straps, and take every position from the die and
the macros as they find them in the database, so no coordinate is written
for the derivative. The routed layout has the macros where the base has
them, with the matrix banks centred on the south edge, the probe columns
on the west and east edges and the prefix buffer and difference queue in
the north corners, and the wider die adds its room in the centre. The
north pin field between the corner macros is about 1,262 um wide. The
TopMetal1 straps keep their pitch of 75.6 um, so there are 35 of each net,
and the feed points follow from the wider die
(``signoff/icf_t12.feeds.toml``).

The registers of each lane were placed in the region listed in the
following table (run R20d). A region holds the middle 80% of the lane's
registers in each direction, measured from the die's south-west corner.

====== ================== ==================
Lane   x, um              y, um
====== ================== ==================
0      560 to 870         820 to 1,230
1      940 to 1,510       635 to 1,000
2      1,175 to 1,640     1,010 to 1,290
====== ================== ==================

The north pins lie from about 750 to 1,940 um, so lane 2 sits under the
east half of the pin field, lane 0 at its west end beside the prefix buffer
and lane 1 south of them in the centre of the die. The regressor fans out
from the delay line into all three lanes.

Global routing lowers its layer reserves in the steps of the base until
nothing overflows. It left an overflow of 17 at the full reserves, 2 at 0.8
of them and 0 at 0.6. The router left no violation, and the densest channel
is at 0.55.

========================
13.4 Closure at 8.511 ns
========================

The later clock plan is known before the derivative is placed, so it is
closed at 8.511 ns from its first placement and one database serves both
clock plans. ``flow/t12.mk`` sets ``CLK_PERIOD`` to 8.511 ns for every stage,
and the uncertainty keeps the 0.2655 ns of the constraints. The base's
revision A is repaired at 8.850 ns with a margin for 8.511 ns (section 10),
whereas the derivative is repaired at 8.511 ns itself, so its setup margin
of 0.05 ns only covers the step from placed to extracted wires. No ECO round
and no frozen table are involved.

The routed figures of the derivative (run R20d, extracted wires, the flow's
estimate) are listed in the following table.

======================================== ===================================================
Item                                     Run R20d
======================================== ===================================================
Setup WNS at 8.511 ns, slow corner       +1.038 ns, no failing endpoint
Worst setup paths                        Lane 0's multiply (``op_sample`` to
                                         ``prod_ii_low``) and the engine's lane, +1.03
                                         to +1.05 ns
Hold WNS, fast corner                    +0.119 ns
Hold WNS, slow corner                    +0.342 ns
Hold WNS at the SRAM pins, fast corner   +0.146 ns
Standard cells                           64,544
Buffers and delay cells                  7,289
``clk`` at the port registers, slow      1.911 ns mean, 0.119 ns from earliest to latest
======================================== ===================================================

The uncertainty and the I/O delays stay in ns at both periods, so every
path gains 0.339 ns at 8.850 ns. The fast-corner hold of +0.119 ns is above
the floor of section 12.3, which the derivative's repair keeps as the base
does.

================================
13.5 Spare Cells and Pin Access
================================

The spare plan of section 12.2 is repeated on the larger core. The grid has
70 groups of nine at a pitch of 200 um, 630 cells or 1.0% of the 64,544
standard cells, and the cluster of 280 cells stands beside the register
block. Their inputs are tied by 278 tie cells, and every spare but the 78
antenna diodes has an open output, 832 in all. The counter fix is in the
RTL, so every spare of the derivative is left for a later fix.

The spare outputs are open, so they have no net, and the router of the
base laid other wires over some of them. A metal fix routes with every
other net held as it stands (section 12.4), and such an output cannot then
be reached. ``make check-spare-access`` runs ``scripts/spare_probe.py``,
which joins each open spare output to a neighbour's by a probe net, and
routes the probe nets with every net of the layout held, as a metal fix
routes. The router reports each probed pin that the held wiring shuts in.
``make check-spare-access-negative`` must find outputs shut in on the base
of release 1.2. The spare inputs need no probe, because they are routed
terminals of the tie nets, which a fix routes again.

The derivative's route keeps Metal2 clear over the largest shape of each
open spare output, grown by 0.05 um on every side, while the router runs
(``SPARE_OUTPUT_KEEPOUT`` is ``Metal2 0.05``). The blockages are taken off
before the database is saved. A keep-out over the whole box of the pin
fails, because the box of a bent output pin covers the cell's inputs, whose
tie wires land there. The trials are listed in the following table.

========================== ================================= ==========================================
Layout                     Keep-out on Metal2                Result
========================== ================================= ==========================================
Base of release 1.2        none                              39 of 784 spare outputs shut in
Trial R19a                 none                              44 of 832 spare outputs shut in
Trial R20b                 pin box, grown by 0.1 um          1,418 router violations
Trial R20c                 every shape, grown by 0.05 um     3 Min Area violations on tie nets of the
                                                             cluster
Run R20d                   largest shape, grown by 0.05 um   no router violation, 0 of 832 spare
                                                             outputs shut in
========================== ================================= ==========================================

================================
13.6 Update Bound and Throughput
================================

The update bound is measured at 12 taps against 450 cycles, with no
scaling. Only step 1 of an update grows with the square of the tap count
(section 4.3), and the engine's unit bench gives 326 cycles at 12 taps in
the worst case, an abort and rerun on a source's first update. About 333
cycles were expected at the ports. The bench's abort run forces that case.

The bench of the derivative (``signoff run --only lock,design,bench`` on
``signoff/icf_t12.toml``) passes all 12 runs. Its figures are listed in the
following table against the goals of the derivative's limits.

================================= ========== ==========================================
Figure                            Goal       Bench at 12 taps
================================= ========== ==========================================
Taps (``INFO``)                   12         12
Sample latency, cycles            at most 6  6, spread 0
Acceptance, cycles                at most 4  one sample every 4
Update interval, worst of a run   at most    331 cycles in the abort run, 283 in the
                                  450        run with the smallest worst case
================================= ========== ==========================================

The worst interval at the ports leaves 119 cycles to the bound. A miss
of the bound must be cured in the engine's schedule and not by relaxing
the bound.

=============
13.7 Sign-off
=============

The derivative's database is signed off twice. Both configurations hold
the derivative's locked limits, its feed points
(``signoff/icf_t12.feeds.toml``) and the common settings
(``signoff/icf.common.toml``), and read the copy of the sources. The goals
of the limits are the die area of section 13.2 and the bench figures of
section 13.6. The configurations are listed in the following table.

========================== =============================== ===================================
Item                       ``signoff/icf_t12.toml``        ``signoff/icf_t12_b.toml``
========================== =============================== ===================================
Run                        R21a                            R21b
``clk`` in ``func``        8.850 ns, the locked period     8.511 ns
Workload for power         at 8.850 ns                     at 8.511 ns (``+period_ns=8.511``)
Goals                      those of the limits             those of the limits, and
                                                           ``period_ns`` at most 8.511
========================== =============================== ===================================

``make t12-signoff-run`` and ``make t12-signoff-run-b`` run them, and
``make t12-all-signoff`` runs both with the proofs, ``check-routed``,
``check-spare-access``, scan shift and four-state reset on the routed
netlist, each of them even after a miss. ``make signoff`` runs it after the
four revisions. The figures of both sign-offs are listed in the following
table.

================================ =========================== ===========================
Figure                           R21a, 8.850 ns              R21b, 8.511 ns
================================ =========================== ===========================
Verdict                          SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
Setup WNS, slow corner, ns       +1.313                      +0.974
Hold WNS, fast, func, ns         +0.098                      +0.098
Hold WNS, fast, shift, ns        +0.078                      +0.078
Static IR drop, % of the supply  0.071                       0.074
Workload power, mW               33.8                        35.1
Die area, um2                    3,621,709                   3,621,709
================================ =========================== ===========================

*************************************
14 Release 1.4, the 140 MHz Grade
*************************************

Release 1.4 adds the grade ``icf_f140``, the block with ``clk`` at 140 MHz
(7.142 ns). The update bound is counted in cycles, so the faster clock
shortens the re-convergence after a probe: 191 cycles at 8 taps take
1.36 us instead of 1.69 us. The grade is the fixed RTL of revisions A1 and
B1 at 8 taps, unchanged, so its function, cycle counts, ports, pin order,
memories and modes are theirs. It keeps the base's outline, macro places
and orientations, pin positions, grid and feed points, so that the chip top
takes either grade in the same place. Only synthesis, placement, the clock
tree, repair and routing are made again. It is a new layout, not an ECO,
so it has no round caps and no frozen table. Releases 1.0 to 1.3 stay as
they are.

==========================
14.1 Sources and Budgets
==========================

``make f140-src`` writes the grade's design file from that of the fixed
sources (``make fix-src``), with ``clk`` at 7.142 ns; the sources are not
copied. The layout is built by the rules of the base in a make of its own
with ``DERIVATIVE=f140``, which reads ``flow/f140.mk`` after
``flow/config.mk`` and writes into ``build/f140``. Each target of the grade
is also reached from the top with the prefix ``f140-``.

The functional constraints take the period from ``CLK_PERIOD`` and the
setup uncertainty of ``clk`` from ``CLK_SETUP_UNCERTAINTY`` (0.2655 ns when
unset, as in every earlier revision). The grade sets 7.142 ns and 0.2143 ns,
3% of its period, for synthesis, every layout stage and sign-off. The hold
uncertainty stays 0.05 ns, the port budgets keep their values in ns, and
``reg_clk`` and scan shift are unchanged. The sample inputs then keep
3.5 ns and the frame flags 2.7 ns into registers at the ports.

==============================
14.2 Synthesis and Outline
==============================

Synthesis targets 7.142 ns with the base's script and settings. Against
the same sources at 8.850 ns it gives 45,027 cells against 43,687 (+3.1%;
sign-off counts 45,017 against 43,677) and 673,709 um2 of standard cells
against 664,032 um2 (+1.5%), with the same 5,875 registers and 601 clock
gate cells (run R23b).

``FIXED_DIE_HEIGHT`` in ``flow/f140.mk`` gives the floorplan script the
base's die height of 1,270.08 um, from which the same script derives the
base's die of 2,540.16 x 1,270.08 um and core of 2,517.12 x 1,247.40 um,
and the same scripts place the macros, channels, pins and grid from them.
The floorplan check then holds the die height instead of the sizing rule of
section 8.1. The outline holds while the routed utilization stays within
one point of 53%, about 883,000 um2 of routed standard cells. The grade
routed at 862,419 um2 and 53.3% (run R25), so the die was not derived
again. ``make f140-check-same-place`` compares the routed grade with the
routed base: die, every pin's layer, position and net, every macro's
master, position and orientation, and every shape of the supply nets.
Sign-off compares the feed points built from the grade's layout with the
base's (``signoff/icf.feeds.toml``).

==============================
14.3 The 512x32 Clock Lead
==============================

No sizing shortens a macro's access, and the 512x32 banks' read paths had
-0.036 ns at 7.142 ns in the routed base (run R23a), with leads of 0.60 to
0.82 ns over their capture registers at the slow corner. The banks and
their capture registers all stand behind the probe clock gate, which is a
leaf of ``clk``'s tree. Two settings of the tree stage make the lead:

1. The banks' branches start at the gate's output instead of below the
   first buffer of its tree (``SRAM_GATE_BRANCH`` names the 512x32 macro).
2. The gate takes its clock three tree levels higher, from the output of
   the tree's root buffer (``SRAM_GATE_LIFT`` 3). Buffers then go in one at
   a time between the gate and its own tree as long as that tree's root is
   clocked no later than before the lift, at the slow corner, and it must
   end within 0.05 ns of before (``SRAM_GATE_LIFT_TOLERANCE``). The
   registers behind the gate, which capture the banks' read data and feed
   the bank select, are thus never clocked later to make the lead.

The lead is taken from the banks' input paths. ``make sram-leads`` reports
each macro's lead and the slack of its read and input paths at one stage,
one session a corner. The placed trials are in run R24, and the routed
figures on extracted wires are listed in the following table (run R25).

=============================== ================= =================
Item                            Release 1.2 base  ``icf_f140``
=============================== ================= =================
512x32 lead, slow corner        0.599 to 0.816 ns 0.763 to 0.961 ns
512x32 lead, fast corner        0.247 to 0.327 ns 0.325 to 0.405 ns
512x32 read setup, slow         --                +0.533 ns or more
512x32 input setup, slow        --                +2.668 ns or more
Hold at the capture registers   --                +1.773 ns or more
Other macros' lead, slow        1.196 to 1.321 ns 1.113 to 1.258 ns
``clk`` insertion, slow         1.972 ns          1.959 ns
Register spread, slow           0.241 ns          0.195 ns
=============================== ================= =================

=============================
14.4 Closure at 7.142 ns
=============================

Placement, the tree, repair and routing target 7.142 ns with a repair
setup margin of 0.05 ns, and the flow has no revision B step. Repair closed
every path on placement estimates, and the routed layout has +0.532 ns of
setup at the slow corner and +0.107 ns of hold at the fast corner in the
flow's timing, no overflow and no router violation (run R25).

The stretch offset's path, from the probe length into the engine's offset,
was the worst path of the base at 7.142 ns. Synthesis at the grade's
period built it of 36 cells before repair and 33 routed, against 42 in the
base, with 5.36 ns from clock pin to data pin against 6.64 ns, so no sizing
was needed (run R23b).

The spare plan of section 12.2 is repeated in the base's core: 64 groups of
nine on the 200 um grid and the cluster of 280 beside the register block,
856 spares with 260 tie cells. The route keeps Metal2 clear over each open
spare output as in section 13.5, and ``make f140-check-spare-access`` finds
0 of the 784 open outputs shut in. The last hold round on extracted wires
keeps the floor of section 12.3.

==============
14.5 Sign-off
==============

``signoff/icf_f140.toml`` includes the grade's locked limits
(``signoff/icf_f140.limits.toml``), the base's feed points and the common
settings, reads the grade's design file, times ``func`` with
``CLK_PERIOD=7.142`` and ``CLK_SETUP_UNCERTAINTY=0.2143``, and runs the power
workload at 7.142 ns. The goals of the limits are 8 taps, the update bound
scaled to 12 taps at most 450 cycles, latency 6 with spread 0, acceptance 4,
power at most 38.0 mW, and the die area of ``icf``, 3,304,000 um2.
``make f140-signoff-run`` runs it, and ``make f140-all-signoff`` runs it
with the proofs, ``check-routed``, ``check-same-place``,
``check-spare-access``, scan shift and four-state reset on the routed
netlist. ``make signoff`` runs it after the derivative. The figures are
those of run R26.

The figures of the recorded sign-off are listed in the following table.

================================ ==================================
Figure                           R26, 7.142 ns
================================ ==================================
Verdict                          SIGNOFF PASS, 30 checks
Setup WNS, slow corner, ``func`` +0.536 ns, a 512x32 read
Hold WNS, fast, ``func``         +0.086 ns
Hold WNS, fast, ``shift``        +0.073 ns
Static IR drop, % of the supply  0.056
Workload power                   35.5 mW (goal 38.0 mW)
Cells at synthesis (sign-off)    45,017
Routed standard-cell area        862,419 um2, 53.3%
Die area                         3,226,206 um2 (goal 3,304,000 um2)
Update interval at 8 taps        191 cycles, 429.75 scaled to 12
================================ ==================================

**********************************************
15 Release 1.5, the Eight-Macro Derivative
**********************************************

Release 1.5 adds the derivative ``icf_m8`` for a cost-reduced chip. It is
the fixed RTL of revisions A1 and B1 at 8 taps on eight macros instead of
ten, with the same function at every port, cycle for cycle. Its ports, pin
order and sides, clocks, modes, budgets, tap count, latency and update
schedule are those of revisions A1 and B1. The macros took a quarter of
the die, and the two-port 256x32 takes 11.75 um2 a bit against 6.04 for the
1P 256x32, 4.87 for the 1P 512x32 and 4.28 for the 1P 1024x32, so the
derivative drops both two-port macros and two of the six probe banks. Its
outline is its own and smaller. Releases 1.0 to 1.4 and their designs stay
as they are.

================================
15.1 Memories and Sources
================================

The memories of the derivative are listed in the following table, with the
sizes from the LEF files and the read access at the slow corner from the
Liberty files (smallest slew and load). The memory list of section 8.1
holds for ``icf`` and its grade. The derivative departs from it by design,
with the same words and widths.

==================== ======================== ======================= ============== ===========
Use                  ``icf``                  ``icf_m8``              Size (um)      Access, slow
==================== ======================== ======================= ============== ===========
Matrix banks         2 x 1P 256x48            unchanged               596.48 x       5.26 ns
                                                                      118.78
Probe buffer A       3 x 1P 512x32            1P 1024x32, words 0 to  416.64 x       7.25 ns
                                              1,023                   336.46
                                              1P 512x32, words 1,024  416.64 x       6.38 ns
                                              to 1,535                191.34
Probe buffer B       3 x 1P 512x32            as buffer A             as buffer A    as buffer A
Prefix buffer        2P 256x32                1P 256x32               416.64 x       5.13 ns
                                                                      118.78
Difference queue     2P 256x32                1P 256x32               as prefix      5.13 ns
Macro area           812,552 um2 (10)         680,482 um2 (8)
==================== ======================== ======================= ============== ===========

The memories are chosen by a patch on a copy of the fixed sources
(``m8/icf_m8.patch``), not by a parameter. A parameter could choose between
macro instances only through a generate block, which would rename
``u_prefix.u_buffer``, ``u_diff_queue.u_queue`` and the probe banks in
every released design. ``make m8-src`` copies the fixed sources into
``build/m8/src``, applies the patch and writes the derivative's design
file, which names the two new wrappers (``icf_sram_1p_1024x32`` and
``icf_sram_1p_256x32``) and the four single-port macros. The wrappers have
the input registers, ties and read data register of the 512x32 wrapper,
with ``A_DLY`` tied high and the BIST pins tied off.

Each probe buffer is ``g_buffer[0]`` (A) or ``g_buffer[1]`` (B) with two
banks, ``u_low`` (1024x32) and ``u_high`` (512x32), chosen by bit 10 of
the word index, each with its own enable. A capture and an engine read
still go to different buffers in one cycle, the read select keeps its three
stages, and the read word reaches ``p_rd_data`` in the cycle it did.

The layout is built by the rules of the base in a make of its own with
``DERIVATIVE=m8``, which reads ``flow/m8.mk`` after ``flow/config.mk`` and
writes into ``build/m8``. Each target is also reached from the top with the
prefix ``m8-``.

==============================================
15.2 Single-Port Prefix Buffer and Queue
==============================================

On one port a read and a write cannot share a cycle. Every read of the
derivative keeps the cycle that it has in the two-port designs, so the read
data and every output are unchanged. The requests of the two memories are
listed in the following table.

==================== ======================================= =====================================
Memory               Write request                           Read request
==================== ======================================= =====================================
Prefix buffer        ``prefix_sample``, address 0 at a       ``tail_now``, address ``tail_addr``
                     symbol start, else ``position[7:0]``
Difference queue     ``start | fill``, address               ``q_rd_en``, address
                     ``{new_half, 0}`` or                    ``{lock_half_now, q_rd_addr}``
                     ``{open_half, wr_index}``
==================== ======================================= =====================================

Both wrappers keep ``A_REN`` low on writes, so the read data register holds
the last word read through writes and idle cycles, as the two-port macro's
read port did.

**Prefix buffer.** The two-port designs never write and read the prefix
buffer in one cycle. A write is a prefix sample and a read is a tail, and
no sample is both. A window is armed two cycles after the sample at which
``in_prefix`` falls, and only a symbol start sets ``in_prefix`` again, which
also returns the window to idle. The word read for a tail is used three
cycles later, and samples come at least four cycles apart, so no write
falls between a read and the use of its word. The buffer needs no hold.

**Queue reads.** Each ``load_issue`` of the sequencer at cycle c gives
``q_rd_en`` at c + 1. A load is issued only while the words held and in
flight number fewer than N + 1, and only a consume lowers that count, so a
run of back-to-back reads is at most N + 1 = 9 reads long, from the first
loads after a take. After the run, one read follows each consume.

**Queue writes.** Writes follow their tail samples by four cycles, so they
come at least four cycles apart, and they go only to the open half. In the
two-port designs a write meets a read in the cases listed in the following
table, for a take at cycle t.

==================================== ======================= ====================
Reads                                ``q_rd_en`` cycles      Writes on the reads
==================================== ======================= ====================
First run of a window                t + 2 to t + 10         3 at most
One read after a consume             one cycle               1 at most
==================================== ======================= ====================

A write that meets a read, or finds older writes waiting, is held
(``hold_valid``, ``hold_addr_0`` to ``hold_addr_2``, ``hold_data_0`` to
``hold_data_2``), and in every cycle without a read the oldest held write
goes to the macro. Writes reach the macro in the order of their requests.
A hold of three writes is enough at 8 taps. The queue has no tap count of
its own, and at 12 taps a run of 13 reads could meet four writes, so the
single-port queue serves 8 taps only. The densest case is listed in the
following table.

===== =============== ================= =====================================
Cycle ``q_rd_en``     Write request     Port and hold
===== =============== ================= =====================================
t     0               none              take
t+2   1, read 1 of 9  W1                read, W1 held, 1 entry
t+6   1, read 5       W2                read, W2 held, 2 entries
t+10  1, read 9       W3                read, W3 held, 3 entries
t+11  0               none              W1 written, 2 entries
t+12  0               none              W2 written, 1 entry
t+13  0               none              W3 written, hold empty
t+14  0               W4                W4 written
===== =============== ================= =====================================

**No read meets a held word.** The engine reads only a locked half, and a
take needs the previous source to have left. In the shortest case the last
read of the old half is at x + 1 for a last load at x, the source is
abandoned at x + 5, the new half is taken at x + 6 and first read at x + 8.
The first read of a newly taken half thus comes at least seven cycles
after the last read of the half before, with six cycles between without a
read. At most three writes are held at the last read and two more can
arrive, so the hold is empty before the new half is read, and the queue
has no bypass. A core reset clears the hold with the window state, and a
held write lost that way belongs to a window that the reset has discarded.


**Input rules.** The argument above rests on three rules of the queue's
inputs, which the prefix block and the engine's sequencer keep. The write
spacing is the least number of cycles from one ``wr_en`` to the next, and
every write request comes with a ``wr_en``. A read run is a series of
back-to-back cycles with ``q_rd_en``, and the read gap is the least number
of cycles without ``q_rd_en`` before a run starts. The rules are listed in
the following table.

============= ======== ======================================================
Rule          Value    Reason in the RTL
============= ======== ======================================================
Write spacing 4        ``wr_en`` follows ``tail_now`` by four cycles, and the
                       ingress takes a sample once in four cycles at most
Read run      9 reads  ``load_issue`` needs fewer than N + 1 samples held and
                       in flight, and only a consume lowers that count
Read gap      6        a take needs ``inflight`` at zero, so a source is first
                       read seven cycles after the last read of the one before
============= ======== ======================================================

The lockstep comparison (``make m8-lockstep``) runs every entry of the
locked testbench on a stand-in top that holds the fixed sources of
revisions A1 and B1 and the derivative side by side. It compares every
output of the two, four-state, at every edge of ``clk`` and ``reg_clk``,
and asserts that ``prefix_sample`` and ``tail_now`` are never high in one
cycle, that no queue read meets a held write, and that no write meets a
read with three writes held. It also checks the three input rules at the
derivative's queue, from the rules file that the queue proof reads
(``tests/queue/queue_rules.sv``). ``make m8-lockstep-negative`` sees it
fail on six faulty derivatives: a dropped held write and a read one cycle
late (both by the output comparison), a hold that drains only on a new
write, a hold that never drains, a prefix read during the prefix and an
engine that loads a tenth sample (a read run of ten).

The locked testbench fills the hold at the end of its core reset entry. A
closed window waits while ``CTRL.PFX_SRC`` is clear, and five attempts then
set the bit so that the engine takes the window 0 to 4 cycles before the
next window's first difference write. The ``CTRL`` write is timed in whole
``clk`` periods from the ``reg_clk`` edge at which the core takes it, so
the cycle of the take does not depend on the phase of ``reg_clk``. Every
attempt holds two writes, and the take 2 cycles before the write holds
three, at 8.850 ns and at 8.511 ns. In the lockstep comparison that entry
holds 14 writes with an occupancy of three. The held writes belong to a
window that is discarded, so this entry covers the hold's entries but not
the data that they carry. The unit testbench of the queue
(``make m8-queue-unit``) also drives runs of nine reads against writes and
fills the hold to three.

The queue proof (``make m8-queue-proof``) takes the derivative's queue with
free inputs, the three rules as assumptions and the memory wrapper left
out. It proves by k-induction that no write meets a read with three writes
held, that the hold is filled in order and holds exactly the writes not yet
taken by the memory port, that writes reach that port in the order of their
requests, and that every read keeps its cycle. The induction closes at
length 12 in about 20 s. The rules leave some margin, as the proof also
closes with writes three cycles apart, with read runs of 12 or with a read
gap of three cycles, though not of two. A read run of 13, which the engine would give at 12
taps, lets the write at the 13th read meet three held writes, and ``make
m8-queue-proof-negative`` sees the proof fail there on that property alone.

==============================
15.3 Synthesis and Outline
==============================

Synthesis targets 8.511 ns, as the derivative is closed at that period
from its first placement. It gives 44,047 cells and 664,236 um2 of standard
cells, against 43,687 cells (43,677 counted by sign-off) and 664,032 um2
for the fixed RTL at 8.850 ns, with 5,834 registers against 5,875. The hold
adds 123 registers, the two banks and the two-port wrappers that go take
away 164 (run R29).

The outline is derived as in section 13.2, at 53% in a 2:1 rectangle on
whole rows and sites. The first trial took the base's growth of 12.5% from
the scan-swapped area, 749,140 um2, to the routed cell area, and the
routed layout came out at 842,854 um2, a growth of 12.51% (run R31), so
the trial's outline is the derivative's: a die of 2,434.32 x 1,217.16 um
(2,962,957 um2) and a core of 2,411.04 x 1,194.48 um. That is 8.2% less
than the die of ``icf`` and 3.2% under the chip top's reserve of
3,060,000 um2, which would be missed above about 886,000 um2 of routed
cells. Routed utilization is 52.9%.

================
15.4 Floorplan
================

The floorplan is that of section 8.2. The matrix banks stay on the south
edge, and each probe column holds its two banks with one 80 um channel and
a partial blockage at its mouth. The 1P 256x32 prefix buffer and queue take
the north corners, with pins south. The north pin field lies between the
corner macros' halos and spans 1,499 um, from 468.00 to 1,966.08 um, so
the 76 north pins stand about 20 um apart. The floorplan script, its check
and the clock chain setting find the macros by the unit that holds them
(``u_rls``, ``u_probe``, ``u_prefix``, ``u_diff_queue``) and size each from
its master, and the released designs' layouts rebuild unchanged.

The 1024x32 bank of each buffer is placed at the south end of its column
(``PROBE_SOUTH_BANK``), with its pins into the channel at 348 to 431 um,
and the 512x32 bank above it, with its pins into the open core at 622 um.
The nets decide it. The engine's registers lie around 446 um (median, 10%
to 90% at 242 to 699 um), and the sequencer's read address registers
around 510 um, so the channel of the south bank opens level with the
engine. The 1024x32 bank holds words 0 to 1,023, which every pass over a
probe reads first and most, and it has the slower access and the worst
path of the block. The 512x32 bank's pins open above the engine, towards
the ingress that writes both banks.

The congestion of the first global route was in the engine, on the
vector and lane operand nets near (1,510, 365) and (1,650, 875) um, and not
at the probe channels, whose placement density stays at 0.41 (run R31).

==================================
15.5 Clock Tree and 1024x32 Reads
==================================

The 1024x32 read takes about 7.6 ns at the slow corner with the 5% OCV
derate, 0.9 ns more than a 512x32 read, so its bank must be clocked well
ahead of the register that captures the read data. Every probe bank's
branch starts at the probe clock gate's output (``SRAM_GATE_BRANCH`` is
``u_probe.*``), and the gate takes its clock three levels up the tree, as
in section 14.3. Two delay buffers bring the gate's own tree back to
0.092 ns before its old arrival, and a third would make it later, so the
tolerance is 0.10 ns for the derivative. The registers behind the gate are
then clocked slightly earlier, never later.

The placed trials at 8.511 ns are listed in the following table (run R30),
as the least lead of the banks over their capture registers and the least
1024x32 read slack, at the slow corner on placement wires.

================================= =============== =============== ==========================
Tree                              Least lead,     1024x32 read    Outcome
                                  1024x32         slack
================================= =============== =============== ==========================
Branches at the gate, no lift     0.610 ns        +0.783 ns       lead at the bound
Lifted one level                  --              --              tree 0.095 ns early
Lifted two levels                 --              --              tree 0.075 ns early
Lifted three levels, 0.05 ns      --              --              tree 0.092 ns early
Lifted three levels, 0.10 ns      0.807 ns        +0.973 ns       kept
================================= =============== =============== ==========================

The routed figures on extracted wires are listed in the following table
(run R31, ``make m8-sram-leads``).

=============================== =====================
Item                            ``icf_m8``, routed
=============================== =====================
1024x32 lead, slow corner       0.815 and 0.897 ns
512x32 lead, slow corner        0.787 and 0.919 ns
1024x32 read setup, slow        +0.986 ns or more
512x32 read setup, slow         +1.258 ns or more
Probe bank input setup, slow    +5.087 ns or more
Probe bank input hold, fast     +0.152 ns or more
Other macros' lead, slow        1.250 to 1.407 ns
=============================== =====================

=============================
15.6 Closure at 8.511 ns
=============================

Placement, the tree, repair and routing target 8.511 ns with a repair
setup margin of 0.05 ns, as for ``icf_t12``, and the flow has no revision
B step. The routed layout has +0.986 ns of setup at the slow corner and
+0.107 ns of hold at the fast corner in the flow's timing, no overflow and
no router violation (run R31). No path class needed a fix of its own. The
worst setup path is the 1024x32 read of buffer B, at +0.986 ns.

The spare plan of section 12.2 is repeated in the derivative's core:
56 groups of nine on the 200 um grid and the cluster of 280 beside the
register block, 784 spares with 236 tie cells. The route keeps Metal2 clear
over each open spare output as in section 13.5, and ``make
m8-check-spare-access`` finds none of the 720 open outputs shut in. The
last hold round on extracted wires keeps the floor of section 12.3.

==============
15.7 Sign-off
==============

``signoff/icf_m8.toml`` includes the derivative's locked limits
(``signoff/icf_m8.limits.toml``), its feed points and the common settings,
adds the 1024x32 and 1P 256x32 macros, reads the derivative's design file
and times ``func`` at 8.850 ns. ``signoff/icf_m8_b.toml`` times the same
database at 8.511 ns, runs the power workload at that period, and adds a
goal on the period. The goals of the limits are 8 taps, the update bound
scaled to 12 taps at most 450 cycles, latency 6 with spread 0, acceptance
4, power at most 31.0 mW at both periods and a die of at most
3,060,000 um2. ``make m8-all-signoff`` runs both with the proofs,
``check-routed``, ``check-spare-access``, scan shift and four-state reset on
the routed netlist, and ``make signoff`` runs it after the grade, with the
lockstep comparison and the queue unit testbench. The figures of the
recorded sign-off runs are listed in the following table.

================================ ========================= =========================
Figure                           R32a, 8.850 ns            R32b, 8.511 ns
================================ ========================= =========================
Verdict                          SIGNOFF PASS, 30 checks   SIGNOFF PASS, 30 checks
Setup WNS, slow corner, ``func`` +1.313 ns, a 1024x32 read +0.974 ns, the same read
Hold WNS, fast, ``func``         +0.084 ns                 +0.084 ns
Hold WNS, fast, ``shift``        +0.069 ns                 +0.069 ns
Static IR drop, % of the supply  0.043                     0.045
Workload power                   28.4 mW (goal 31.0 mW)    29.6 mW (goal 31.0 mW)
Cells at synthesis (sign-off)    44,039                    44,039
Routed standard-cell area        842,854 um2, 52.9%        the same database
Die area                         2,962,957 um2 (goal       the same database
                                 3,060,000 um2)
Update interval at 8 taps        191 cycles, 429.75 scaled the same RTL
                                 to 12
================================ ========================= =========================

The mutant check drew two survivors, both in the engine and both among
those of the base since run R04: the ``ST_STEP4`` term of
``first_cycle`` and ``sq_valid`` stuck at 1 in the scaler. No mutant of the
derivative's own logic survived. Coverage in those runs was 97.2% of lines
and 96.6% of branches. The pushes into the second and third entries of the
queue's hold were not reached, because the locked testbench then held at
most one write at a time. Its core reset entry now fills the hold to three
(section 15.2), which raises coverage to 97.7% of lines (1,275 of 1,305)
and 96.9% of branches (565 of 583).

****************************************************
16 Release 1.6, Hand-Off Constraints and Test Reach
****************************************************

Release 1.6 changes no design. The RTL, netlists and layouts of revisions
A, B, A1 and B1, ``icf_t12``, ``icf_f140`` and ``icf_m8`` are those of
release 1.5. It adds constraints that a chip's timer reads without the
sign-off helper, widens the testbench so that every SRAM macro instance is
written and read, and records what was run for each mutant survivor.

=====================================
16.1 Constraints for the Chip's Timer
=====================================

The project's SDC counts every port delay from the mean clock arrival at
the registers, through the helper's ``at_mean_arrival``, which returns
``-clock CLOCK -reference_pin PIN`` for the register clock pin nearest that
mean. Sign-off loads the helper, but a chip's timer does not. The views
therefore carry, for each design, period, mode and corner, an SDC with the
pin written by name (``icf_MODE_CORNER.sdc``). ``flow/budget_pins.tcl``
reads the routed netlist with the corner's parasitics and Liberty files
under the views' SDC, in a session of that corner alone, and
``scripts/standalone_sdc.py`` writes the pins into a copy of each mode's
SDC. The period and the setup uncertainty of the view are already written
in the views' functional SDC.

One file for both corners was tried first, with the pin of a session that
loaded the slow and the fast corner together. The helper then takes the
register nearest the mean of both corners, while sign-off times one corner
a session and takes that corner's own. Input arrivals moved by up to
1.8 ps, and output required times by up to 0.119 ns (``icf_m8``, slow
corner), because the clock reconvergence pessimism removed on the path
that the reference register shares with a launching register depends on
where the reference sits in the tree. A file for each corner gives the
same times as sign-off.

The reference pins are read in the timer that sign-off runs. The router's
own timer gives clock arrivals about 0.5 ps apart and counts the SRAM
clock pins among the tree's sinks, which moves the mean of ``clk`` by
about 1.5 ps and picks another register in every design.

``make check-standalone-sdc`` reads every routed netlist of the views with
its parasitics twice, under the views' SDC with the helper and under the
standalone SDC of the same mode and corner, in a session for each, and
compares the arrival and required times of every port, ``-max`` and
``-min``, rising and falling, in both modes at the slow, typical and fast
corners. Any time more than 1 ps apart, a port missing from either side,
a missing report or a line that cannot be read fails it. ``make
check-budget-pins`` fails where a written pin is not the one that the
helper picks in that session. ``make check-standalone-sdc-negative`` moves
the input delay of ``scan_in[0]`` in revision A's functional file by
0.1 ns at the slow and at the fast corner, and passes only if the check
fails at both. The three run in ``make signoff``. CI builds no routed
database, so it runs only the comparers on short reports with their
failing inputs (``make check-standalone-sdc-test``). The results are
recorded in run R35.

=====================
16.2 Testbench Reach
=====================

The testbench supplies stimulus at the ports only and keeps its twelve
runs, so each addition goes into a run that it already has. The additions
are listed in the following table.

=================== ================ ==========================================================
Addition            Run              Route
=================== ================ ==========================================================
Capture into        ``probes``       ``CTRL.PFX_SRC`` is cleared, two symbols of 1,200 samples
buffer A of 1,100                    follow, and the window of the second waits. A quiet probe
samples                              symbol of 1,100 samples is captured into buffer A and
                                     trained whole by the idle engine, so bank 2 of ``icf``
                                     and the 512x32 bank of buffer A in ``icf_m8`` are
                                     written and read
Step of two of      ``probes``       the same route. The probe symbol's own window is still
``CNT_DROP_WIN``                     armed when the next symbol starts. The first sample of
                                     that symbol (edge E) completes the capture. At E + 1 the
                                     armed window is dropped and the engine takes the probe,
                                     which drops the waiting window in the same cycle. The
                                     increment of 2 is registered at E + 2 and the counter
                                     steps from 11 to 13 at E + 3
Queue hold of two   ``core_reset``   a closed window waits with ``CTRL.PFX_SRC`` clear, and
and three writes                     five attempts set the bit so that the engine takes it 0
                                     to 4 cycles before the next window's first difference
                                     write (section 15.2)
=================== ================ ==========================================================

The step of two comes 15,427 cycles after the write of ``CTRL`` that
starts the route, at 8 taps and 8.850 ns in the simulator (15,432 in the
simulator of the sign-off command, 15,424 at 12 taps). ``CNT_DROP_PROBE``
cannot add two, since one probe is taken at a time. The probes run grows
from 356,837 to 532,157 cycles at 8 taps and from 647,541 to 965,185 at
12 taps. With the queue hold's attempts in ``core_reset``, the twelve
runs of sign-off's bench take 6.8 s together on the base and 11.8 s on
``icf_t12``, against the limit of 40 s (run R34). The longest
update interval that a run prints stays 191 cycles at 8 taps and 331 at
12 taps.

Saturation and wrap of the error counters need 65,535 events of one kind
without a read. At one sample a symbol, back to back, the fastest legal
route would take about 262,000 cycles. Every mutant of the mutant check
reruns the testbench, so the run is not added, and the unit testbench of
the register block (``make regs-unit``) stays the evidence for both. The
saturating branches of ``CNT_RESEED``, ``CNT_DROP_WIN`` and
``CNT_DROP_PROBE`` in the fixed designs therefore stay uncovered at the
top level.

Only the model's vectors of the ``probes`` run change, at 8, 12 and 16
taps. The workload run that gives sign-off its power activity keeps its
port trace. ``make bench-trace-compare`` runs the workload entry of the
release 1.5 testbench and of this one on the same RTL behind a top that
records every port of ``icf`` at every edge of ``clk`` and ``reg_clk``,
and the two traces of 462,528 edges are equal. ``make
bench-trace-compare-negative`` compares the workload trace with that of
another entry and must fail. The counter fix's patch of the testbench,
``eco/fix_counters.patch``, is regenerated against the new vectors, and
its RTL hunks are unchanged, so the fixed netlists rebuild byte for byte.

Line and branch coverage of the base, revision A1 and ``icf_t12`` do not
move, because the banks of a probe buffer are instances of the same source
lines, and that of ``icf_m8`` rises with the queue hold (section 15.7).
The macro use harness (``make
macro-use``) shows each instance instead. It runs every entry of the
testbench, outside the sign-off command, on the RTL of the base, the fixed
sources, ``icf_t12`` and ``icf_m8``, with a monitor bound to each SRAM
macro, and fails on an instance without a write or a read, a run that does
not end with ``BENCH PASS`` or a missing count. ``make macro-use-negative``
runs it with the testbench of release 1.5, which never reaches buffer A's
third bank, and passes only if the harness fails on that bank in the base
and in ``icf_m8``, and on three spoiled runs. The counts are recorded in
run R34.

==========================
16.3 Mutant Survivors
==========================

The mutant check proves what it can and sets aside RAM reads that no
output uses, so the project writes no proof of a mutant of its own. Four
survivors stay, and the widened testbench catches none of them. They are
listed in the following table with the reason that no output can show
them, which run R36 works out from the RTL together with what was run for
each and whether it was kept. The numbers are those of the base's draw,
and ``icf_m8`` numbers mutant 19 as 20.

======================= ============ ==================================================
Mutant                  Designs      Reason
======================= ============ ==================================================
19, ``state[2]`` at 1   every design the step 4 term of ``first_cycle`` in the engine's
in the compare                       sequencer is never true, so ``count_i`` ends step 4
                                     at ``LAST_TAP`` + 1 and keeps it through the gain
                                     state, where no register that an output reads
                                     takes it
20, ``count_i[3]`` at 0 ``icf_t12``  the same term at 12 taps, where ``LAST_TAP`` is 11,
                                     so it is the function of mutant 19. At 8 taps the
                                     check proves it equivalent
27, ``read_hit`` of     ten-macro    bank 5 reads in every cycle without a write, but
bank 5 at 1             designs      holds the same words, and the engine loads the read
                                     data only after a read that the design also makes
92, ``sq_valid`` at 1   every design the scaler reloads ``scaled_im`` with the value that
in the scaler                        it already holds
======================= ============ ==================================================

The hold of the ``icf_m8`` queue would drop a write that met a read with
three writes held. The queue proof of section 15.2 shows by k-induction
that no such write occurs under the queue's input rules, which the
lockstep comparison asserts on every entry of the testbench.

*************************************************
17 Release 1.7, Weight Readback by Functional ECO
*************************************************

Release 1.7 adds revisions A2 and B2, which let a host read the active
weights of the predictor over the register port (interface datasheet,
section 5.6). The change is a functional ECO on the routed database of
revision A1, which is also that of B1. Every A1 cell keeps its master, place
and orientation, the new cells stand in free sites, and only new and changed
nets are routed. The database is signed off at 8.850 ns as A2 and at
8.511 ns as B2. The RTL, netlists and layouts of every earlier design stay
as they are.

==========================
17.1 Sources and Synthesis
==========================

A2's sources are the fixed sources of section 12 with the patch
``a2/icf_a2.patch``, applied by ``make a2-src``. The patch touches the
predictor, the register block and the wiring between them. Each lane
selects the tap given by ``TAP_SEL`` beside its active registers, and the
predictor sends the selected 36-bit weight and the 8-bit commit count, 44
wires, one way to the register block. The register block holds ``TAP_SEL``
and the 28-bit snapshot and chooses the 16 bits that a read returns.

The new registers are listed in the following table. All are reset by
``rst_n`` and clocked every cycle by ``clk``.

============================ ==== =================================================
Register                     Bits Function
============================ ==== =================================================
``u_predictor.commit_count`` 8    Copies of the shadow set to the active set
``u_regs.tap_sel``           4    Index of the tap read
``u_regs.snap_im``           18   Imaginary part of the weight, loaded by a
                                  ``WEIGHT_I`` read
``u_regs.snap_re_low``       2    Bits 1:0 of the real part
``u_regs.snap_count``        8    Commit count of the loaded weight
============================ ==== =================================================

A2 is synthesized with the base's script and settings, except that these
registers are kept out of clock-gate inference by name (``make a2-synth``).
They therefore hold their value through a feedback multiplexer, and the
netlist keeps the 601 clock gates of the fixed netlist, with the same names
and registers. It has 40 registers more than the fixed netlist and no other
change of register, and 44,021 cells against 43,687. The netlist is proved
equal to A2's RTL (``make a2-equiv-synth``) and is ``files.synth`` of both
A2 and B2.

==============
17.2 The Patch
==============

``scripts/eco_patch.py`` computes the patch from A2's netlist and A1's
routed netlist. Registers are matched by name. Both netlists are simulated
with the same random values at every register output, macro output and
input port, 4,096 patterns of which a quarter are mostly 0 and a quarter
mostly 1, so that wide address decodes are exercised. A register of A2 whose
next state differs from A1's under A1's clock gates, or that A1 lacks, is
a target. The patch is the fan-in cone of every target in A2's netlist, cut
wherever a net carries the function of an A1 net that has room for one more
load within the fanout limit of 8. Of the A1 nets that qualify, the one
whose driver lies nearest the target register is taken. A1 cells that drive
nothing afterwards are removed.

A cut taken on a chance match would change the design, so every reuse is
confirmed on a second pattern set, and the routed netlist with the patch
applied is compared with A2's netlist at every register and output on a
third. A refuted net is withdrawn and the cones are taken again. The script
stops on a patch that holds a clock gate or a new register that is not on
the ungated ``clk`` (``make check-eco-patch-negative``). The routed result
is then proved equal by the checker (section 17.6).

Where no A1 net with room carries a register output that the patch needs,
the script uses a net of the complement through a new inverter, and failing
that inserts a buffer that takes over the net's scan load and feeds the new
loads. The patch of run R38 needed one such buffer, for
``u_reg_port.hold_addr[0]``, whose eight loads include a spare of the
counter fix. The patch is listed in the following table.

====================================== =====================================
Item                                   Run R38
====================================== =====================================
Registers added                        40
Registers changed                      16, ``u_reg_port.core_rdata[15:0]``
Cells added, by the patch              531, of them 222 ``a22oi``, 47
                                       ``nand4``, 46 ``inv``, 40 flip-flops
Cells removed                          102, the old read multiplexer's
A1 nets reused                         422
Reuses refuted on the second patterns  0
====================================== =====================================

=============================
17.3 Placement and Pin Access
=============================

Each new cell starts at the mean place of its connections and is legalized
with every A1 cell locked (``eco/a2_place.tcl``). Fill is taken out within
150 um of the new cells and put back in every site that stays free, so the
base layers change only around the patch's cells, and new fill closes the
gaps beside them.

A1's wiring is held as it stands, so a new pin under a held Metal2 wire or
Metal1 via cannot be reached. A trial without a screen left 233 pins
without an access point. Clock nets may not be ripped up, so the fill under
A1's clock wiring stays in place (2,628 cells), and a new cell that lands
on clock wiring elsewhere is legalized again with its site blocked. Signal
nets of A1 whose Metal2 or Metal1 vias lie over a new pin are ripped up and
routed again as changed nets, and each is listed (section 17.5).

===========================
17.4 Clock, Scan and Repair
===========================

The new flip-flops are scan flip-flops. Each joins the nearest ungated leaf
net of ``clk`` with room within 150 um of its sinks, and the rest go on
leaf buffers of A1's leaf master, one for every eight new sinks, beside a
leaf whose parent net has room. Each takes the nearest scan enable net with
room, and all 40 are stitched, in the order of a nearest-neighbour walk, into
the nearest ``clk`` chain between a kept flip-flop and its successor
(``scripts/eco_hookup.py``). The block keeps eight chains.

Design rules, setup at 8.511 ns and hold with a margin of 0.1 ns are then
repaired on the patch's cells and nets alone, every A1 cell and net being
kept and locked (``eco/a2_repair.tcl``). The placed trial of run R38 times
the patch at 8.511 ns with placement parasitics, and its figures are listed
in the following table.

======================================== ============== ==============
Endpoints at 8.511 ns, slow corner       Before repair  After repair
======================================== ============== ==============
Snapshot registers, worst setup          +0.441 ns      +1.626 ns
Read data registers, worst setup         -1.581 ns      +1.267 ns
Active weight to read data, worst setup  --             +3.164 ns
Commit count, worst setup                +0.578 ns      +1.255 ns
``TAP_SEL``, worst setup                 -0.566 ns      +1.609 ns
New flip-flops, worst hold, fast corner  --             +0.103 ns
======================================== ============== ==============

==========
17.5 Route
==========

Only new and changed nets are routed, by global and detailed routing in a
scratch session where every other net is a special net with its wiring as
it stands, and the new wiring is spliced into the repaired database
(``scripts/held_nets.py``, ``eco/held_route.tcl``). The check of the result
compares every other net's wiring with A1's, byte for byte, and runs the
router's checker and the antenna check on the whole layout. A kept pin that
the router still finds shut in has the signal nets over it ripped up in a
further attempt.

In run R38 the route took one attempt. It routed 597 new nets, 463 changed
nets and 383 ripped-up signal nets, of which 4 changed nets are clock nets:
two parent nets of the new leaf buffers and two kept leaves with new sinks.
It left no router violation, no wiring fault and no antenna violation, and
51,367 other nets kept their wiring.

=============
17.6 Sign-off
=============

``signoff/icf_a2.toml`` signs off the database at 8.850 ns and
``signoff/icf_b2.toml`` at 8.511 ns, with revision B's period as a goal.
Both include the locked limits of ``icf``. The frozen table of each starts
from A1's or B1's routed DEF, keeps the ports, pins, pin order, outline,
placement and clock tree and the TopMetal1 grid, and lists the removed
cells, the new flip-flops and the leaf buffers as exceptions. The table is
generated from the patch (``make a2-frozen-tables``), and sign-off's
rebuilt check compares the committed copy with the built one. The goals are
699 cells added and removed at most 1,049, none moved or resized, and
power of 35.0 mW and 36.4 mW.

The project's own checks of the routed revision are the proofs against A2's
netlist and RTL (``make a2-equiv`` and ``make a2-equiv-rtl``), the grid on
Metal1 to Metal5 (``make check-supply-frozen-a2``), the mask comparison of
section 17.3 (``make a2-masks``), ``make check-routed-a2``, scan shift and
four-state reset on the routed netlist (``make scan-shift-a2`` and ``make
xprop-a2``), the macro use harness on A2's sources, and the views of A2
and B2, whose LEF equals A1's and B1's (``make check-lef-a2``) and whose
standalone SDC agrees with the views' own at every port (section 16.1).

The figures of runs R39a and R39b are listed in the following table. The
worst setup path of both is the readback's round trip from ``TAP_SEL`` in
the register block through the lanes' select and back to the read data
register, 0.151 ns below A1's and B1's worst path.

================================ ========================= =========================
Figure                           A2, 8.850 ns (R39a)       B2, 8.511 ns (R39b)
================================ ========================= =========================
Setup WNS, slow corner, ``func`` +1.310 ns                 +0.971 ns
Hold WNS, fast, ``func``         +0.087 ns                 +0.087 ns
Hold WNS, fast, ``shift``        +0.069 ns                 +0.069 ns
Static IR drop, % of the supply  0.050                     0.052
Workload power                   28.70 mW (goal 35.0 mW)   29.85 mW (goal 36.4 mW)
Cells added and removed          699 (goal 1,049)          the same database
Routed standard-cell area        860,603 um2, 53.3%        the same database
================================ ========================= =========================

*********************************
18 Resets in Step with the Clocks
*********************************

Revisions A3 and B3 and the derivatives ``icf_t12``, ``icf_f140`` and
``icf_m8`` as main builds them assert both resets in step with their clocks.
Where a reset synchronizer clears its domain as the pin falls, registers
without that reset sample logic that the clear moves inside a cycle: the
register port's record of a take and its read data for ``rst_n``, the
holding registers and the core's request synchronizer for ``reg_rst_n``. A
pin that falls inside the set-up and hold window of the edge that closes a
read's take cycle, or of the edge at which a write starts, can then give the
host a value that no register held, or the core a write that mixes two
accesses (datasheet, sections 7.1 and 7.2).

The change is ``resets/icf_resets.patch``. Each design applies it to its own
copy of the sources after its own changes: A2's sources for A3 and B3
(``make a3-src``), the fixed sources for the grade and the lockstep run's
reference (``make resets-src``), the 12-tap copy (``make t12-src``) and the
eight-macro copy (``make m8-src``). The released designs keep their RTL,
layout and faults.

========================
18.1 Reset Synchronizers
========================

``icf_reset_step`` has the two stages and the scan bypass of the base's
synchronizer, with no asynchronous clear. A pin is sampled by the first
stage as it falls and as it rises, and the second stage drives the clear of
every register of its domain. The domain is cleared just after the second
edge of its clock after the fall, or the third where the first stage settles
at 1, and released at the second edge after the rise, as before. The first
stage has a whole period to settle, and each clock must run while its reset
falls, which the datasheet already requires.

The scan bypass is the kit's multiplexer, instantiated as ``u_cell`` and kept
by the synthesis script as the clock gates are. Synthesis otherwise built it
as three NAND gates with a consensus term. That form never moves the clear
while ``scan_mode`` is 0, but it puts the pin into the clear's cone, and the
sign-off crossings check then found 5,148 unlisted crossings from ``rst_n``
into ``clk`` registers on a trial netlist.

Because the domains clear two or three edges late, ``in_ready`` and
``out_valid`` are ANDed with ``rst_n`` at the ports, and ``reg_ack`` and
``reg_rdata`` with ``reg_rst_n``, so that each is low from the moment its
reset falls. Inside the block the signals before the gates are used.

==================
18.2 Register Port
==================

The take, its effects and the read data follow the synchronized core reset,
so the data that a take loads is always whole. Only the record of the take
also sees ``rst_n`` as it arrives:

``taken <= req_sync & (taken | (core_rst_n & rst_n))``

No access is acknowledged once ``rst_n`` has fallen. An access taken
between the fall and the clear has its effect cleared with the domain and is
taken again after the release.

On the port side, start and the enable of the holding registers follow the
synchronized port reset, which falls just after a ``reg_clk`` edge. Only the
request register also sees ``reg_rst_n`` as it arrives:

``req_held <= reg_req & (req_held | (start & reg_rst_n))``

A request that starts after the fall is never sent to the core. A request
sent before the fall stays up until the clear, and the core takes it whole
or not at all. The holding registers load only at a start, with the port
idle on both sides, so they never move under a take.

Where a pin falls inside the window of an edge, ``taken`` or ``req_held``
settles at 0 or 1, and the data behind it, loaded at that edge by logic
that does not see the pin, is whole in both cases. Each is the one register
outside its reset's domain that sees the pin, and a late settling reaches
only logic one period later, as for any synchronizer stage.

The documented minimum length of 100 ns covers the later clear. The port
side clears at most two ``reg_clk`` periods after ``reg_rst_n`` falls, and
the core side is idle four ``clk`` periods after that: two or three for the
request synchronizer and one for the record of the take. The release passes
through the same two stages, so the port's acknowledge synchronizer first
samples, and a new access can first start, two ``reg_clk`` periods after the
rise. A reset longer than four ``clk`` periods (35.4 ns at 8.850 ns) is
therefore enough, and the 100 ns and four ``reg_clk`` periods of the
datasheet hold.

==============================
18.3 Constraints and Crossings
==============================

Each reset pin keeps a maximum delay of one period of its clock and no hold
check. Its paths end at the first stage's D pin, at the D pin of ``taken``
or ``req_held`` and, through one AND gate each, at its domain's handshake
outputs. The crossing entries of these designs
(``signoff/icf.step_resets.toml``) name each reset into a two-stage
synchronizer, and ``rst_n`` into ``taken`` and ``reg_rst_n`` into
``req_held`` with their reasons, which sign-off takes without verifying.

``scripts/reset_crossing.py`` reads a synthesized netlist with ``scan_mode``
and ``scan_en`` held at 0 and lists every register outside the domain of a
reset whose data inputs depend on logic that the reset's asynchronous
assertion changes. The first stage of a synchronizer whose D is the pin is
allowed, and a register named on the command line is listed apart. A net in
the pin's combinational fan-out is taken as still where a three-valued
evaluation of its fan-in, four cells deep, never makes it unknown, so a
masking consensus term passes and a clear that can glitch does not. The
check runs for both resets on every design that main builds, in CI and in
``make signoff``, and on the base's netlist, where it must fail. Its counts
before and after the change are listed in the following table.

============ ============================= ============================= =====================
Design       ``rst_n`` before, after       ``reg_rst_n`` before, after   Listed after
============ ============================= ============================= =====================
A3, B3       0, 0                          23, 0                         ``taken``,
                                                                         ``req_held``
``icf_t12``  1,286, 0                      23, 0                         the same
``icf_f140`` 1,100, 0                      23, 0                         the same
``icf_m8``   1,015, 0                      23, 0                         the same
Base         1,102                         23                            none, must fail
============ ============================= ============================= =====================

Before the change each design's ``rst_n`` count held ``taken``, the 16 read
data bits, the SRAM wrappers' input registers and the clock gates (A3
excepted), and each ``reg_rst_n`` count the 22 holding registers and
``u_req_sync.meta``.

===========
18.4 Layout
===========

Every design is synthesized and laid out again from its changed sources
with its own flow and settings, in its own outline, pins and grid: A3 in
the base's die (``make a3-final``, ``make a3-check-same-place``), the grade
in the base's die, ``icf_t12`` and ``icf_m8`` in their own. Revision B3 is
round 1 of the timing ECO rounds on A3's routed database, with the base's
round script and caps of 2% and 5% of A3's 53,124 standard cells without
fill and diodes (1,062 and 2,656). Nothing fails at 8.511 ns, so the round
changes no cell and B3's database equals A3's. The grade's delay buffers
leave the probe gate's tree 0.094 ns early after its lift, so its tolerance
is 0.10 ns, as that of ``icf_m8``.

The figures of run R41 are listed in the following table.

============ ============ ================= ==================== ============ ==============
Design       Synthesized  Routed cells,     Setup WNS, slow      Hold WNS,    ``clk`` of the
             cells        area (um2)        corner               fast corner  flow
============ ============ ================= ==================== ============ ==============
A3           44,163       53,196, 862,388   +1.508 ns at         +0.109 ns    8.850 ns
                                            8.850 ns, +1.169 ns
                                            at 8.511 ns
B3, round 1  the same     the same          +1.075 ns at         +0.092 ns    8.511 ns
                                            8.511 ns, extracted
``icf_t12``  54,291       64,471, 1,054,698 +1.090 ns at         +0.084 ns    8.511 ns
                                            8.511 ns
``icf_f140`` 45,013       54,420, 865,398   +0.575 ns at         +0.110 ns    7.142 ns
                                            7.142 ns
``icf_m8``   44,040       52,407, 845,694   +0.771 ns at         +0.108 ns    8.511 ns
                                            8.511 ns
============ ============ ================= ==================== ============ ==============

The synthesized counts are the synthesis report's, macros included. The
routed figures are the flow's, on its own extracted wires.

========================
18.5 Sign-off and Checks
========================

Each design is signed off by its configuration, which includes its locked
limits and its power goals. The command's frozen check cannot compare a
layout with an equal copy of itself, so for B3, as for revision B, that
check and its goal stand as open rows, and the byte comparison of the DEFs
(``make a3-check-revb-unchanged``) and the grid check (``make
a3-check-supply-frozen``) stand in. The results of run R41 are listed in the
following table.

===== ================ ====================== ============ ========= ========= ======= ====== ========
Run   Configuration    Verdict                Setup WNS    Hold WNS  Power, mW IR, %   DRC    Minutes
===== ================ ====================== ============ ========= ========= ======= ====== ========
R41a  ``icf_a3``       PASS, 30 pass          +1.507 ns at +0.079    29.05     0.040   0      30.4
                                              8.850
R41b  ``icf_b3``       OPEN, 29 pass, open:   +1.168 ns at +0.079    30.21     0.041   0      29.6
                       frozen and goals       8.511
R41c  ``icf_f140``     PASS, 30 pass          +0.577 ns at +0.096    35.84     0.053   0      28.0
                                              7.142
R41d  ``icf_t12``      PASS, 30 pass          +1.425 ns at +0.080    33.27     0.048   0      37.8
                                              8.850
R41e  ``icf_m8``       PASS, 30 pass          +1.126 ns at +0.100    28.63     0.054   0      33.5
                                              8.850
R41f  ``icf_t12_b``    PASS, 30 pass          +1.086 ns at +0.080    34.63     0.050   0      40.3
                                              8.511
R41g  ``icf_m8_b``     PASS, 30 pass          +0.787 ns at +0.100    29.77     0.056   0      31.8
                                              8.511
===== ================ ====================== ============ ========= ========= ======= ====== ========

Hold is the worst at the fast corner in either mode, and every run passes
DRC with 0 markers and LVS. The power goals hold: 35.0 mW for A3, 36.4 mW
for B3, 38.0 mW for the grade and 31.0 mW for ``icf_m8`` at both periods.

The register port unit bench runs on the derivatives' port and on A3's with
a harness for resets in step, which checks that no request first sampled
while ``reg_rst_n`` is low reaches the core, that ``reg_ack`` and
``reg_rdata`` are 0 at every ``reg_clk`` edge while it is low, that no access
taken after ``rst_n`` fell is acknowledged, and that each synchronized reset
moves only just after an edge of its clock. A request register that ignores
``reg_rst_n`` and a record of a take that ignores ``rst_n`` each fail it in
every seed (``make reg-port-unit-resets-negative``). The four-state reset
check takes the outputs of each domain that the pins do not gate as known
three periods of its clock after the fall.
