.. ===========================================================================
.. interface.rst  -  ports, registers and resets of icf
.. ===========================================================================

===============================
PAREDES-ICF Interface Datasheet
===============================

1 Overview
==========

The ``icf`` block is an adaptive ingress canceller placed between the front
end's channelizer and its FFT. It takes one stream of complex samples with
three frame flags, subtracts a linear forecast of each sample and returns the
prediction error as a stream of the same form. A register port in its own
clock sets the training parameters and reads the status counters. Every
figure that a testbench needs is given in this document, once.

The parameter ``TAPS`` sets the number of predictor taps N. It is 8, the
value that the Block Specification chooses from the cell counts, and takes
only the values 8, 12 and 16. The derivative ``icf_t12`` of release 1.3 is
built with N = 12, so its ``INFO`` reads 12, and its error counters follow
the rule of revisions A1 and B1 (section 5.5). Revisions A2 and B2 of
release 1.7 are revisions A1 and B1 with a readback of the active weights
(section 5.6), at N = 8, and ``INFO.WEIGHT_READ`` tells them apart.
Revisions A3 and B3 are revisions A2 and B2 with both resets asserted in
step with their clocks (section 7). The derivatives ``icf_t12``, ``icf_f140``
and ``icf_m8`` built from the current sources take the same change, and
differ from those of releases 1.3 to 1.6 only in their resets (sections 2.1
and 7). These five designs are the designs with resets in step.
Symbols below use N for ``TAPS`` and L for the sample latency.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table. Every input is sampled on the
rising edge of its clock, and every output comes from a register clocked by
the rising edge of its clock. In the designs with resets in step,
``in_ready`` and ``out_valid`` also pass through a gate that holds them low
while ``rst_n`` is low, and ``reg_ack`` and ``reg_rdata`` one that holds them
at 0 while ``reg_rst_n`` is low (section 7).

=================== ===== ======= ======== =============================================
Port                Dir   Width   Clock    Function
=================== ===== ======= ======== =============================================
``clk``             in    1       --       Core clock, 113 MHz
``rst_n``           in    1       async    Core reset, active low
``in_valid``        in    1       clk      Input sample offered
``in_ready``        out   1       clk      Input sample accepted at this edge if valid
``in_data``         in    32      clk      Input sample, I in [15:0], Q in [31:16]
``in_flag_sym``     in    1       clk      First sample of a symbol
``in_flag_pfx``     in    1       clk      Sample lies in the cyclic prefix
``in_flag_probe``   in    1       clk      Sample belongs to a quiet-probe symbol
``out_valid``       out   1       clk      Output sample offered
``out_ready``       in    1       clk      Output sample taken at this edge if valid
``out_data``        out   32      clk      Output sample, I in [15:0], Q in [31:16]
``out_flag_sym``    out   1       clk      ``in_flag_sym`` of the same sample
``out_flag_pfx``    out   1       clk      ``in_flag_pfx`` of the same sample
``out_flag_probe``  out   1       clk      ``in_flag_probe`` of the same sample
``reg_clk``         in    1       --       Register port clock, 40 MHz, asynchronous to ``clk``
``reg_rst_n``       in    1       async    Register port reset, active low
``reg_req``         in    1       reg_clk  Access request, four-phase
``reg_ack``         out   1       reg_clk  Access acknowledge, four-phase
``reg_write``       in    1       reg_clk  1 for a write, 0 for a read
``reg_addr``        in    5       reg_clk  Register address
``reg_wdata``       in    16      reg_clk  Write data
``reg_rdata``       out   16      reg_clk  Read data, valid while ``reg_ack`` is high
``scan_mode``       in    1       --       Test mode, 0 in functional operation
``scan_en``         in    1       --       Scan shift enable, 0 in functional operation
``scan_in``         in    8       both     Scan chain inputs
``scan_out``        out   8       both     Scan chain outputs
=================== ===== ======= ======== =============================================

I and Q are 16-bit two's complement integers. ``scan_mode`` and ``scan_en``
must be held at 0 in functional operation. The scan ports are declared in the
RTL with ``scan_out`` tied low; the chains are stitched in the layout
(section 7).

2.2 North pin order
-------------------

The sample ports and the core clock sit on the north edge in the front end's
order, which interleaves input and output bits. The order is given below from
west to east, one port bit per line, and the pin placement script reads it
from this block.

.. code-block:: text
   :name: north-pin-order

   in_valid
   in_ready
   in_flag_sym
   in_flag_pfx
   in_flag_probe
   in_data[0]
   out_data[0]
   in_data[1]
   out_data[1]
   in_data[2]
   out_data[2]
   in_data[3]
   out_data[3]
   in_data[4]
   out_data[4]
   in_data[5]
   out_data[5]
   in_data[6]
   out_data[6]
   in_data[7]
   out_data[7]
   in_data[8]
   out_data[8]
   in_data[9]
   out_data[9]
   in_data[10]
   out_data[10]
   in_data[11]
   out_data[11]
   in_data[12]
   out_data[12]
   in_data[13]
   out_data[13]
   in_data[14]
   out_data[14]
   in_data[15]
   out_data[15]
   clk
   rst_n
   in_data[16]
   out_data[16]
   in_data[17]
   out_data[17]
   in_data[18]
   out_data[18]
   in_data[19]
   out_data[19]
   in_data[20]
   out_data[20]
   in_data[21]
   out_data[21]
   in_data[22]
   out_data[22]
   in_data[23]
   out_data[23]
   in_data[24]
   out_data[24]
   in_data[25]
   out_data[25]
   in_data[26]
   out_data[26]
   in_data[27]
   out_data[27]
   in_data[28]
   out_data[28]
   in_data[29]
   out_data[29]
   in_data[30]
   out_data[30]
   in_data[31]
   out_data[31]
   out_flag_sym
   out_flag_pfx
   out_flag_probe
   out_valid
   out_ready

All other ports sit on the south edge, the register port west of the centre
and the test ports east of it.

3 Sample Streams
================

3.1 Acceptance
--------------

A sample is accepted at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` comes from a register, gated by
``rst_n`` in the designs with resets in step. After an acceptance it stays
low for at least three unstalled cycles, so that samples are accepted at
most once every four unstalled cycles. ``in_ready`` is high at
an edge when at least three unstalled cycles closed after the last acceptance
and before that edge, and the cycle that closed at the edge just before it was
unstalled. With ``in_valid`` held high and no stall, samples are accepted at
every fourth edge exactly. The sample and its flags are held in the input
register until the path moves on, and ``in_ready`` stays low while that
register is full or while a stall is in progress. No accepted sample is ever
lost.

A stalled cycle is a ``clk`` cycle at whose closing edge ``out_valid`` is high
and ``out_ready`` is low. In a stalled cycle the whole sample path holds, and
``out_data`` and the output flags keep their values.

3.2 Output and latency
----------------------

The output of sample x[n] is e[n] = sat16(x[n] - f[n]) in each of I and Q,
where f[n] is the forecast of section 3.3, or e[n] = x[n] when the active
bypass bit is set. The output flags are the input flags of the same sample.

The latency L is 6. A sample accepted at edge t is transferred at edge
t + 6 + S, where S is the number of stalled cycles whose closing edge lies
after t and at or before the transfer edge. ``out_valid`` is high only while
an output sample waits, and every accepted sample produces exactly one output
sample, in order.

3.3 Forecast
------------

The forecast of sample x[n] uses the N samples accepted before it, whatever
their flags, with x[n-k] = 0 for samples before the first one after reset:

   acc = sum over k = 1..N of conj(w_k) * x[n-k]

   f = (acc + 2^15) >> 16, taken separately for the real and imaginary parts

The weights w_k are 18-bit two's complement numbers with 16 fractional bits,
and conj(w) x = (wr*xr + wi*xi) + j(wr*xi - wi*xr). The sum is exact, and the
shift is arithmetic, which rounds half up. e[n] = x[n] - f is formed at full
width and then saturated to the 16-bit range in each part.

3.4 Frame boundaries and the weight commit
------------------------------------------

A frame boundary is the first sample of a symbol, the accepted sample whose
``in_flag_sym`` is set. The port carries no other frame marker, and the FFT
takes one symbol per frame.

The engine writes each new weight set into a shadow set, one tap per cycle.
When a sample with ``in_flag_sym`` is accepted, the shadow set is copied to
the active set together with the bypass bit of the ``CTRL`` register. If the
shadow set is being written at that moment, the copy waits for its last tap,
at most N cycles. Frame boundaries that wait for the same last tap make one
copy. A shadow set that was never completed is not copied, and the bypass bit
is copied at every frame boundary. The copy takes effect between two
forecasts, so every forecast uses one weight set and one bypass value. The
first forecast to use the new set and bypass value is that of one of the
frame's second to eighth samples, and every later forecast uses them. The
active weights and bypass bit are therefore fixed from the eighth sample of
every symbol to the end of its last sample, which keeps the FFT window clear
of the change for every prefix of 8 samples or more.

The copy keeps the same timing when the samples that follow a frame boundary
are frame boundaries themselves. While every sample is a frame boundary and
samples are accepted four cycles apart, the first sample to use a new set is
the first one accepted at least D cycles after the last tap of that set is
written. D is the same for every set that is first used after the eighth
such sample. An update is counted in ``CNT_UPDATE`` a fixed number of cycles
from the writing of its last tap. The interval between two updates can
therefore be measured at the output to within 3 cycles.

After reset the active and shadow weights are zero and the active bypass bit
is 0, so the output equals the input until the first commit of a trained set.

3.5 Symbol timing
-----------------

The prefix length P of a symbol is the number of its samples, counted from
its first sample, whose ``in_flag_pfx`` is set; the prefix samples must come
first. The symbol period T is the number of samples from its first sample to
the next ``in_flag_sym``. The FFT length expected for a symbol is the
previous symbol's T less that symbol's P. A probe symbol is one whose first
sample has ``in_flag_probe`` set. Flags on samples other than those named
here have no effect.

4 Training Sources
==================

4.1 Prefix windows
------------------

During a symbol's prefix the prefix unit keeps the most recent 256 prefix
samples. The window of a symbol is the Weff prefix samples that end E samples
before the prefix ends, where E is ``WIN_END`` and Weff is the smaller of
``WIN_LEN`` and P - E. The tail sample of the prefix sample at position j
(counted from 0 at the symbol's first sample) is the sample at position
j + F, where F is the expected FFT length of section 3.5. When the tail
arrives, the difference

   q = (x_prefix - x_tail) >> 1,   per part, arithmetic shift

is written to the difference queue. The first symbol after reset, and any
symbol whose previous symbol is unknown, has no expected F and gives no
window.

A window becomes visible to the engine when the next symbol starts at
position P + F of its own symbol. If the next ``in_flag_sym`` comes earlier
or later, the window is dropped. A window with Weff of N or fewer samples is
dropped as soon as Weff is known. So is a window whose first tail is not later
than the first sample after the prefix (F <= E + Weff, which needs F <= P).
Every dropped window increments ``CNT_DROP_WIN`` once.

4.2 Difference queue
--------------------

The queue has two halves of 128 entries, and each half holds at most one
window. A new window is written into a half that the engine has not locked.
Its first write drops any other window that is not locked (filling, waiting
for its next symbol, or visible), so at most one unlocked window exists at any
time. A window enters the queue with its first write, and one with no write
yet is not dropped as unlocked. The engine locks a visible window when it
takes it, and frees the half after its last read.

4.3 Probe capture
-----------------

Capture of a probe symbol starts at its first sample whose ``in_flag_pfx`` is
clear, so the prefix, which still carries the previous symbol's energy spread
by the channel, is never captured. It continues up to the next ``in_flag_sym``
or 1,536 samples, whichever comes first, into one of the probe buffers A and
B. A capture of N or fewer samples is discarded and counted in
``CNT_DROP_PROBE``. A probe symbol with no sample outside its prefix starts no
capture and is not counted. A complete capture is new until the engine takes
it, and is then the retained probe. The retained probe stays in its buffer
until a newer capture is complete.

A capture goes into the buffer that holds neither the newest complete capture
nor the engine's current source. If no buffer is free, the probe symbol is not
captured and ``CNT_DROP_PROBE`` increments. A new capture that completes while
an older new capture still waits replaces it, and the older one is counted in
``CNT_DROP_PROBE``.

4.4 Choice of source
--------------------

The engine chooses its next source whenever it has finished one, in this
order of priority:

1. Nothing while ``CTRL.TRAIN`` is 0.
2. A new probe capture, when ``CTRL.PROBE_SRC`` is 1. Every unlocked window
   is then dropped and counted.
3. After a prefix window, and when ``CTRL.PROBE_SRC`` is 1, a stretch of the
   retained probe. The stretch has the length of the window just trained and
   starts where the previous stretch ended, or at the start of the probe when
   the stretch would pass its end. A stretch stays owed until the engine takes
   another source, and has the whole window's length also when clearing
   ``CTRL.TRAIN`` cut the window.
4. A visible prefix window, when ``CTRL.PFX_SRC`` is 1.

An idle engine takes a source within three ``clk`` cycles of the acceptance of
the sample that completes the capture or makes the window visible.

The stretches keep the information of the latest probe in P between prefix
windows. Without them, an ingress tone that lies exactly on a subcarrier,
which the prefix differences cancel, would fade from the weights within a few
milliseconds of each probe.

A new probe resets the stretch position to the start of that probe, and a
stretch is the smaller of the window length and the probe length. A probe
capture that completes at the same sample at which a window becomes visible is
taken first when the engine is idle, and the window is then dropped. Clearing
``CTRL.TRAIN`` while a source is trained drops the rest of that source once
the running update ends.

A source of M samples gives M - N updates. The first N samples form the first
regressor and the next sample is its desired value. Sources are never joined.

5 Registers
===========

5.1 Register access
-------------------

The register port uses a four-phase request and acknowledge handshake in
``reg_clk``. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata``,
raises ``reg_req`` and holds all four until ``reg_ack`` is high. For a read,
``reg_rdata`` is valid from the first edge at which ``reg_ack`` is high until
the next access's acknowledge. The host then lowers ``reg_req``, and
``reg_ack`` falls after it. A new request may be raised once ``reg_ack`` is
low. An access takes about 6 ``reg_clk`` cycles from request to acknowledge.
``reg_ack`` falls within six ``reg_clk`` cycles of the first ``reg_clk`` edge
that samples ``reg_req`` low, so a host can make one access about every 12
``reg_clk`` cycles.

The core takes an access in the first ``clk`` cycle in which it sees the
synchronized request while it is not in reset. A read returns the register's
value in that cycle, and a write takes effect in that cycle.

5.2 Register map
----------------

The registers are listed in the following table. Addresses not listed read 0
and ignore writes, and writes to read-only registers are ignored.

======= ================== ===== ========= ==================================================
Address Name               Type  Reset     Contents
======= ================== ===== ========= ==================================================
0x00    ``INFO``           RO    N (+0x20) [4:0] number of taps N, [5] WEIGHT_READ, [15:6] zero
0x01    ``CTRL``           RW    0x0007    [0] TRAIN, [1] PFX_SRC, [2] PROBE_SRC, [3] BYPASS
0x02    ``LAMBDA``         RW    0xFD71    Forgetting factor, lambda = LAMBDA / 65536
0x03    ``WIN_LEN``        RW    0x0040    [7:0] prefix window length W in samples
0x04    ``WIN_END``        RW    0x0008    [5:0] window end offset E within the prefix
0x05    ``RESEED``         WO    --        Writing 1 to bit 0 requests a reseed of P, reads 0
0x06    ``STATUS``         RO    0x0000    [0] BUSY, [1] PROBE_HELD, [2] WIN_READY
0x07    ``TEST``           RW    0x0000    [0] FORCE_ABORT
0x08    ``CNT_UPDATE``     RO    0x0000    Completed weight updates
0x09    ``CNT_RESEED``     RO    0x0000    Reseeds of P
0x0A    ``CNT_DROP_WIN``   RO    0x0000    Dropped prefix windows
0x0B    ``CNT_DROP_PROBE`` RO    0x0000    Dropped probe captures
0x0C    ``TAP_SEL``        RW    0x0000    A2, B2, A3 and B3 only: [3:0] index t of the tap
                                           read
0x0D    ``WEIGHT_I``       RO    0x0000    A2, B2, A3 and B3 only: bits 17:2 of Re w_(t+1)
0x0E    ``WEIGHT_Q``       RO    0x0000    A2, B2, A3 and B3 only: bits 17:2 of Im w_(t+1),
                                           snapshot
0x0F    ``WEIGHT_LOW``     RO    0x0000    A2, B2, A3 and B3 only: [1:0] Re bits 1:0, [3:2] Im
                                           bits 1:0, [11:4] commit count, snapshot
======= ================== ===== ========= ==================================================

Unused bits read 0. The counters are 16 bits wide and are cleared by
``rst_n``. Their counting rule depends on the revision (section 5.5).

``INFO.WEIGHT_READ`` is 1 in revisions A2, B2, A3 and B3, whose ``INFO``
therefore reads N + 0x20, and 0 in every other design. Addresses 0x0C to 0x0F
exist only where it is 1 (section 5.6). Elsewhere they read 0 and ignore
writes, as addresses 0x10 to 0x1F do in every design.

5.3 Legal ranges
----------------

A written value outside its legal range is clamped to the nearest legal
value, and reads return the clamped value. The whole 16-bit written value is
clamped, so 0x0105 written to ``WIN_LEN`` reads 128. The ranges are listed in
the following table.

=========== ============================ ===================================
Register    Legal range                  Applies from
=========== ============================ ===================================
``LAMBDA``  0xF000 to 0xFF00             The next update that starts
``WIN_LEN`` 1 to 128                     The next symbol's window
``WIN_END`` 0 to 63                      The next symbol's window
``CTRL``    Any                          See below
=========== ============================ ===================================

A write of ``WIN_LEN`` or ``WIN_END`` taken within a cycle of a symbol's first
sample applies from that symbol's window or from the next.

Clearing ``CTRL.TRAIN`` lets the running update finish and starts no other.
The source enables apply at the next choice of source. ``CTRL.BYPASS`` is
copied to the predictor at the next frame boundary (section 3.4).

5.4 Status and test bits
------------------------

``STATUS.BUSY`` is 1 while the engine has a source. ``STATUS.PROBE_HELD``
is 1 while a retained probe exists. ``STATUS.WIN_READY`` is 1 while a
visible window waits.

Writing 1 to ``TEST.FORCE_ABORT`` makes the denominator test of the next
update that starts fail once. The update is then aborted and rerun from the
identity as for a real failure (section 6.2), and the bit clears when the
abort is taken. The bit serves production test and the testbench.

5.5 Event counters
------------------

``CNT_UPDATE`` is an activity count. It wraps from 65,535 to 0, a read leaves
it unchanged, and hosts read it as a count modulo 65,536.

``CNT_RESEED``, ``CNT_DROP_WIN`` and ``CNT_DROP_PROBE`` are error counters.
Their rule in each revision is listed in the following table.

=================== ================================ =================================================
Revision            Rule                             Read
=================== ================================ =================================================
A and B             Wrap from 65,535 to 0            Returns the value, leaves it unchanged
A1 and B1           Saturate at 65,535               Returns the value and clears the counter
=================== ================================ =================================================

A wrapped error counter reads small after a burst of errors (65,536 dropped
windows read 0), so a failing channel can look healthy to a host that reads
rarely. Revisions A1 and B1 remove this fault. Each error counter there
counts the events of one interval, from one read that the core takes to the
next, and holds 65,535 once that many events have been seen.

In revisions A1 and B1 the next value of an error counter C with the
increment I of one ``clk`` cycle (0 or 1 for ``CNT_RESEED``, 0, 1 or 2 for
the drop counters) is:

1. I, when the core takes a read of C in that cycle. The read returns C, and
   the event of that cycle counts toward the next interval.
2. 65,535, when C + I carries out of 16 bits.
3. C + I otherwise.

The saturation follows the carry of the 17-bit sum, so a drop counter at
65,534 that adds 2 holds 65,535. Writes to a counter's address are ignored,
as before.

5.6 Weight readback (revisions A2, B2, A3 and B3)
-------------------------------------------------

Revisions A2, B2, A3 and B3 let a host read the active weights w_1 to w_N of
section 3.3, the set that the forecast uses, never the shadow set. Each weight
is read whole, with the commit count that it belongs to.

The commit count is an 8-bit count of the copies of the shadow set to the
active set (section 3.4). It steps by one in the ``clk`` cycle of each copy,
is cleared by ``rst_n`` and wraps from 255 to 0. A frame boundary whose copy
is skipped, because no shadow set was ever completed, does not step it. Once
a set has been completed, every frame boundary makes a copy or shares the one
that it waits for (section 3.4), so while the engine trains the count steps
about once a symbol (41 to 50 us).

The registers are read as follows.

- ``TAP_SEL`` holds the index t of the tap read, from 0 for w_1. A write
  stores bits 3:0 of the written value and ignores the rest, and a read
  returns t. A write leaves the snapshot unchanged.
- A read of ``WEIGHT_I`` returns bits 17:2 of the real part of w_(t+1) as it
  stands in the cycle in which the core takes the read. In the same cycle it
  loads the snapshot with that whole weight and the commit count. With t of
  N or more, it returns 0 and loads a zero weight with the current count.
- A read of ``WEIGHT_Q`` returns bits 17:2 of the imaginary part from the
  snapshot. A read of ``WEIGHT_LOW`` returns the low bits of both parts and
  the count from the snapshot, as the register map lists. Neither changes
  the snapshot, and both always return it, whatever ``TAP_SEL`` holds.
- Writes to ``WEIGHT_I``, ``WEIGHT_Q`` and ``WEIGHT_LOW`` are ignored.

A weight is read as ``WEIGHT_I``, ``WEIGHT_Q`` and ``WEIGHT_LOW``, in that
order, and the three always come from one weight and one count. The real part
is ``{WEIGHT_I, WEIGHT_LOW[1:0]}`` and the imaginary part ``{WEIGHT_Q,
WEIGHT_LOW[3:2]}``, each an 18-bit two's complement number with 16
fractional bits, and the count is ``WEIGHT_LOW[11:4]``.

A ``WEIGHT_I`` read that the core takes in the cycle of a copy returns the
set from before the copy, with the count from before the copy. The copy's set
and the stepped count are read from the next cycle. Every read therefore
returns a weight together with the count of the set that it belongs to.

A read of the whole vector takes 4N accesses, 32 at N = 8, which is about
6.4 us at the port's full rate and often spans a copy. A host that needs a
consistent vector therefore:

1. writes ``TAP_SEL`` and reads ``WEIGHT_I``, ``WEIGHT_Q`` and
   ``WEIGHT_LOW`` for each tap in turn, and
2. compares the counts of all N taps, and reads the whole vector again
   until they agree. The vector then comes from one set.

Counts that agree modulo 256 come from one set as long as one read of the
vector takes less than 255 copies, about 10 ms while the engine trains.

Between the reads of one tap, a write of ``TAP_SEL`` changes no snapshot, so
``WEIGHT_Q`` and ``WEIGHT_LOW`` still return the weight loaded by the last
``WEIGHT_I`` read, and the next ``WEIGHT_I`` read takes the new index.

``rst_n`` clears ``TAP_SEL``, the snapshot and the count, with the weights
(section 7.1). After a core reset between the reads of one tap, ``WEIGHT_Q``
and ``WEIGHT_LOW`` return 0, also when the ``WEIGHT_I`` read before it
completed, and the host reads the tap again from ``WEIGHT_I``. A ``WEIGHT_I``
read that the core took before ``rst_n`` fell completes, returning the value
read before the reset, and the reset then clears the snapshot that it loaded.

``reg_rst_n`` changes none of these registers. A ``WEIGHT_I`` read that the
core has taken loads the snapshot even when ``reg_rst_n`` then stops its
acknowledge, and one that the core never took loads nothing. The host cannot
tell which, and after its own port reset it reads the tap again from
``WEIGHT_I``. A ``reg_rst_n`` between the reads of one tap leaves the snapshot
as it was.

6 Engine Behaviour Seen at the Ports
====================================

6.1 Update interval
-------------------

While training data waits, a weight update completes at least once every 450
``clk`` cycles at N = 12, scaled by (N/12)^2 for other tap counts, the first
update of each source and an abort with its rerun included. Each completed
update increments ``CNT_UPDATE`` and streams a new weight set to the shadow
set.

An update starts when its step 1 begins, once its regressor is loaded. The
first update of a source loads N + 1 samples after the source is taken, so a
command that arrives during those loads applies to that first update. The
forgetting factor, a reseed request and ``TEST.FORCE_ABORT`` are all sampled
when an update starts.

6.2 Reseed and abort
--------------------

P is reseeded to delta times the identity after ``rst_n``, when ``RESEED`` is
written, when the denominator test of an update fails, and when a diagonal
entry written by an update lies below the floor or above the ceiling, or an
entry saturates. A reseed takes effect at the next update that starts, and
keeps the weights. A reseed request and a reseed taken at an abort in the same
cycle, or a request that is still pending when an abort reseeds, count once.
Every other reseed but the one after ``rst_n`` increments ``CNT_RESEED`` once.
A reseed requested while the engine is idle is counted when the next update
takes it.

An aborted update writes no weight, streams nothing and does not increment
``CNT_UPDATE``. The same update then runs again at once from the identity.

7 Resets
========

7.1 Core reset ``rst_n``
------------------------

``rst_n`` clears the ``clk`` domain: the sample path, the predictor's weights,
the engine, P, the training sources and every register of section 5. It is
asserted asynchronously and released through a two-stage synchronizer. While
it is low, ``in_ready`` and ``out_valid`` are low, and a register request that
the core has not taken is not taken. The register port keeps working.

The core's request synchronizer, its record that an access was taken, its
acknowledge and its read data register are not cleared by ``rst_n``. They
return to idle when the request falls. A transfer that the core has taken
before ``rst_n`` falls therefore completes whole: its acknowledge reaches
``reg_ack`` within three ``reg_clk`` cycles, a read returns the value read
before the reset, and a write takes effect and is then cleared by the reset.
A request that the core has not taken waits until the core leaves reset.

The minimum length of ``rst_n`` is 100 ns, four ``reg_clk`` periods and eleven
``clk`` periods, with both clocks running. A request that waits while
``rst_n`` is low is taken within three ``clk`` edges of the release.

A request that ``reg_clk`` first samples at the release edge of ``rst_n``,
or later, is acknowledged within six ``reg_clk`` cycles of that edge. The
first sample is accepted from the fourth ``clk`` edge after ``rst_n`` rises.

In the designs with resets in step the synchronizer has no asynchronous
clear, and ``rst_n`` passes through its two stages as it falls as well as
when it rises. The ``clk`` domain is therefore cleared just after the second
``clk`` edge after ``rst_n`` falls, or the third where ``rst_n`` falls at an
edge, and no register of the block changes inside a ``clk`` cycle.
``in_ready`` and ``out_valid`` are held low by ``rst_n`` itself from the
moment it falls, and the other outputs of the ``clk`` domain can change at
the ``clk`` edges before the clear. The core's record that an access was
taken sees ``rst_n`` as it arrives, so an access that the core takes after
``rst_n`` has fallen is not acknowledged. Its effect is cleared with the
domain, and it is taken again after the release. Every outcome and time
above holds as stated.

In the other designs a read that the core takes at the ``clk`` edge at which
``rst_n`` falls, within the set-up and hold window of that edge, can be
acknowledged with a value whose bits come partly from the register and
partly from its reset value or from the previous access. The window is about
0.1 ns of each ``clk`` cycle in which a read is taken.

7.2 Register port reset ``reg_rst_n``
-------------------------------------

``reg_rst_n`` clears only the port side in ``reg_clk``: the request register,
the acknowledge synchronizer and ``reg_rdata``. While it is low, ``reg_ack``
is low and ``reg_rdata`` is 0, and requests are ignored. The core keeps
processing samples. An access in flight either completes whole in the core or
never reaches it, and never gives a partial write, because the address, write
bit and write data are held in ``reg_clk`` registers that have no reset and
load only when a new request starts.

The minimum length of ``reg_rst_n`` is 100 ns, four ``reg_clk`` periods, with
both clocks running. That covers the core's view of the request falling and
the return of its acknowledge, so that a request raised at once after the
release is a new access.

In the designs with resets in step the port's synchronizer has no
asynchronous clear, and the port side is cleared just after the second
``reg_clk`` edge after ``reg_rst_n`` falls, or the third where it falls at an
edge. ``reg_ack`` and ``reg_rdata`` are held at 0 by ``reg_rst_n`` itself
from the moment it falls. The request register sees ``reg_rst_n`` as it
arrives, so a request that starts after the fall is never sent to the core.
A request sent before the fall stays up until the clear, and the core takes
it whole or not at all. Every outcome and time above holds as stated, and
the minimum length covers the later clear.

In the other designs the port side is cleared as ``reg_rst_n`` falls. Where
it falls within the set-up and hold window of the ``reg_clk`` edge at which
a request starts, each bit of the held address and data can keep the
previous access's value or load the new one, and the core can take a write
that mixes the two.

7.3 Both resets
---------------

The two resets may be asserted in any order and at any time relative to each
other and to the clocks. At power-up both must be asserted together for at
least 100 ns with both clocks running.

8 Meeting Requests
==================

The outcome wherever two requests meet on one register or resource is listed
in the following table.

============================================== ==================================================
Requests that meet                             Outcome
============================================== ==================================================
Register write while an update runs            ``LAMBDA`` applies from the next update. The
                                               window registers apply from the next symbol.
Reseed written while an update runs            Taken at the next update that starts.
Reseed written during an abort                 Merged with the abort's reseed, counted once.
Reseed and ``FORCE_ABORT`` pending together    The update starts from the identity, is aborted,
                                               and reruns from the identity. Counted as one
                                               reseed for the command and one for the abort.
``CTRL.BYPASS`` written mid-symbol             Applies from the next frame boundary.
Source enable written as a source is ready     An idle engine takes the source, or the source
                                               waits for the next choice. Either may happen.
Probe symbol starts while a window is trained  Capture runs. The probe is taken when the window
                                               ends, and unlocked windows are then dropped.
Probe while both probe buffers are busy        Not captured, ``CNT_DROP_PROBE`` increments.
New window while a window waits                The waiting window is dropped at the new
                                               window's first write.
Frame boundary while the shadow set is written The copy waits for the last tap.
Register access in a cycle of ``rst_n``        Taken before the reset falls: completes whole.
                                               Otherwise waits for the release. In designs
                                               without resets in step, a read taken at the
                                               edge at which ``rst_n`` falls can return a mix
                                               of two values (section 7.1).
Register access in a cycle of ``reg_rst_n``    Completes whole in the core or never reaches it.
                                               In designs without resets in step, a write that
                                               starts at the edge at which ``reg_rst_n`` falls
                                               can reach the core mixed with the previous
                                               access (section 7.2).
Counter read while it increments               Returns the value before the increment. In
                                               revisions A1 and B1 an error counter then holds
                                               the increment alone (section 5.5).
``WEIGHT_I`` read in the cycle of a copy       Revisions A2, B2, A3 and B3: returns the old set
                                               with the count from before the copy (section 5.6).
``TAP_SEL`` written between a tap's reads      Revisions A2, B2, A3 and B3: the snapshot is kept,
                                               and the next ``WEIGHT_I`` read takes the new
                                               index.
``WEIGHT_I`` read with t of N or more          Revisions A2, B2, A3 and B3: returns 0 and loads a
                                               zero weight with the current count.
``rst_n`` between or during weight reads       Revisions A2, B2, A3 and B3: ``TAP_SEL``, the
                                               snapshot and the count are cleared, and the host
                                               reads the tap again from ``WEIGHT_I``.
``reg_rst_n`` between or during weight reads   Revisions A2, B2, A3 and B3: the snapshot is kept,
                                               or loaded by a ``WEIGHT_I`` read that the core
                                               took.
``reg_rst_n`` during an error counter read     Revisions A1 and B1: a read that the core has
                                               taken clears the counter even when ``reg_rst_n``
                                               then stops its acknowledge. ``reg_ack`` does
                                               not rise, ``reg_rdata`` reads 0 and the counts
                                               of that interval are lost, since the host's
                                               reset of its own port ends its interval.
============================================== ==================================================
