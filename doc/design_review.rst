.. ===========================================================================
.. design_review.rst  -  review findings, fixes and coverage
.. ===========================================================================

#########################
PAREDES-ICF Design Review
#########################

********
1 Review
********

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. The plan was then fixed. A
second reading of the fixed plan found four more cases, and those are fixed in
the design as well.

Severity is high for the findings that the review grouped as serious and for
the cases of the second reading, each of which lets wrong weights, samples or
register data through or breaks a stated bound. It is medium for the other
findings that needed a change, and low for those that needed none.

Section numbers refer to the PAREDES-ICF Block Specification, or to the
PAREDES-ICF Interface Datasheet where it is named. The runs named below are
the testbench runs, and the model cases are those of the reference model's
report.

**********
2 Findings
**********

The findings of the review and of the second reading are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Rounding makes P indefinite and the denominator of step 2 is not
       positive, yet steps 3, 5 and 6 run. Saturated weights are streamed and
       committed at the next symbol, and the reseed that follows keeps them.
     - High
     - The denominator is tested when step 2 ends. The update aborts before
       step 3 with no weight write, no stream and no bank swap, keeps its
       regressor, reseeds and reruns (4.2).
     - Model's abort case, ``abort``
   * - DR-2
     - At N = 12 an abort (166 cycles), a written identity (78) and a full
       update (300) take 544 cycles against 450. At N = 8 a commanded
       reseed can overrun 200, and the plan's totals at N = 8 and 16 were
       low.
     - High
     - A reseed sets an identity flag instead of writing the bank, and the
       rerun reads no SRAM. An abort with its rerun takes 184 cycles at
       N = 8 in the worst case, against 200 (4.3).
     - ``abort`` and ``reseed`` print ``update_cycles``, held by the locked
       goal
   * - DR-3
     - A clean tone leaves 11 directions unexcited. Step 6 scales them by
       1/lambda at every update, the diagonal saturates within one probe,
       and nothing reseeds.
     - High
     - 1/lambda is skipped while the largest diagonal exceeds GROWTH, and a
       diagonal at CEIL or any saturation reseeds. The model fixes the
       constants (3).
     - Model's clean tone and 50 dB tone cases, ``clean_tone``
   * - DR-4
     - ``reg_rst_n`` clears the port-side address and data while the core is
       copying them, and a torn write lands in a core that was not reset.
     - High
     - Address, write bit and data sit in ``reg_clk`` holding registers
       without reset that load only when a new request starts. The core
       copies them over paths bounded below one ``clk`` period (6.1).
     - ``reg_reset``
   * - DR-5
     - ``rst_n`` asserts while a read's acknowledge is in flight.
       ``reg_ack`` still rises, with ``reg_rdata`` cleared or changing in the
       host's sampling window.
     - High
     - ``reg_rdata`` comes from a ``reg_clk`` register loaded when the
       synchronized acknowledge rises and cleared only by ``reg_rst_n``. The
       true outcome is stated (PAREDES-ICF Interface Datasheet 7.1).
     - ``core_reset``
   * - DR-6
     - ``out_ready`` falls in the cycle in which a sample is accepted. The
       stall holds the input register, the sample is lost and the symbol
       reaches the FFT one sample short.
     - High
     - The input register loads on every handshake and serves as a one-entry
       skid buffer. ``in_ready`` is low while it is full or a stall has been
       sampled (2.1).
     - ``stalls``
   * - DR-7
     - An update interval that divides the symbol period places every symbol
       start inside a shadow write, so nothing is committed for a whole
       probe.
     - Medium
     - A commit that meets a shadow write waits for its last tap, at most N
       cycles (2.2).
     - ``windows``, symbol period a multiple of the update interval
   * - DR-8
     - A bypass write in mid-symbol changes the filter inside an FFT window.
     - Medium
     - The bypass bit is copied with the weights at the frame boundary.
     - ``windows``, bypass write in mid-symbol
   * - DR-9
     - Read as a multi-symbol OFDMA frame, a frame boundary at every symbol
       start changes the filter inside the frame.
     - Low
     - None. The port has no frame marker besides the three flags and the FFT
       takes one symbol per frame, so a frame boundary is the first sample of
       a symbol. A multi-symbol frame would need a marker at the port (2.2).
     - Weight check of every run, one weight set per symbol from its eighth
       sample
   * - DR-10
     - A window longer than the prefix pairs samples that are not copies. At
       the shortest prefix and N = 16 no update is possible and an unsigned
       count wraps.
     - Medium
     - The effective window is the smaller of W and the prefix less the end
       offset. Windows of N samples or fewer are dropped and counted, and the
       register map gives legal ranges (PAREDES-ICF Interface Datasheet
       4.1, 5.3).
     - ``windows``, prefix 128 to 96 with W = 100 and E = 8, shortest prefix
   * - DR-11
     - Windows queued before a probe are trained after it, on data about 67
       symbols old.
     - Medium
     - The queue keeps only the freshest unlocked window, and unlocked
       windows are dropped and counted when a probe is taken.
     - ``probes``, dropped-window counter and weights against the model
   * - DR-12
     - The first regressor of a probe takes samples from its prefix, which
       still carries the previous symbol spread by the channel.
     - Medium
     - Capture starts at the first sample after the prefix (5.3).
     - ``probes``, with channel delay spread from the model
   * - DR-13
     - ``B_DLY`` is left free on the two-port macros, against the macro
       datasheet.
     - Medium
     - Every ``A_DLY`` and ``B_DLY`` is tied high, and both ports' BIST inputs
       and byte masks are tied (8.3).
     - Flow check of tied macro pins on the synthesized netlist, in CI
   * - DR-14
     - The paced workload has acceptance gaps of 4 and 5 cycles and would
       fail a compliant block, and one latency figure a run hides a latency
       that varies.
     - Medium
     - Acceptance is printed only at full rate and latency only with a sink
       that always accepts. Every run fails on a latency other than L plus
       its stalled cycles.
     - ``full_rate``, ``stalls``, latency check of every run, locked goals
   * - DR-15
     - About 450 hold cells at the SRAM pins, with their registers and ties,
       fill 85% of a 60 um probe channel.
     - Medium
     - The probe channels are 80 um wide and the delay cells are budgeted
       (8.3). The SRAMs are clocked ahead of their registers (7.1), which
       leaves about 130 delay cells.
     - Fast-corner hold at the macro pins, delay cells and channel density
       in the record of each routed run (R07, R09), ``make check-clocks``
   * - DR-16
     - Repair at 8.850 ns stops at zero slack, and every path with less than
       0.339 ns then fails at 8.511 ns, far more than one ECO round can mend.
     - Medium
     - Revision A is repaired with a setup margin chosen from its timing at
       8.511 ns, and signed off at 8.850 ns (10).
     - Runs table, with the margin and the endpoints failing at 8.511 ns of
       every routed run
   * - DR-17
     - The locked ceiling of 64,000 cells lets the synthesized netlist grow to
       three times the estimate without a failure.
     - Low
     - None. The ceiling guards against synthesis settings alone. The size is
       held by the cell count of every synthesis against the estimate and by
       the outline fixed at RTL freeze.
     - Cell count of every synthesis in the runs table
   * - DR-18
     - Revision B keeps the locked 0.2655 ns of uncertainty, which is 3.1% of
       8.511 ns rather than 3%.
     - Low
     - None. It is 10 ps stricter than the requirement, and the specification
       states it (10).
     - Revision B sign-off
   * - R2-1
     - A tone exactly on a subcarrier cancels in the prefix differences. After
       a probe the windows carry noise only, and at lambda = 0.99 the probe's
       information fades from P within a few milliseconds.
     - High
     - The latest complete probe is retained until a newer one is complete,
       and a stretch of it is trained after every prefix window
       (PAREDES-ICF Interface Datasheet 4.3, 4.4).
     - ``subcarrier``
   * - R2-2
     - Under a strong tone a slightly indefinite P gives u^H pi = -0.98 with
       lambda = 0.99. The denominator of 0.01 passes a test for a value that
       is not positive, and the gain is near 100.
     - High
     - The update aborts when u^H pi is below minus its rounding tolerance
       TOL, not only when the denominator is not positive (4.2).
     - Model's abort case, ``abort``
   * - R2-3
     - One 256-entry queue that replaces the waiting window cannot hold an
       unread, a waiting and an arriving window at W = 128. A dropped arrival
       can destroy a good waiting window, and the prefetch can read a mix.
     - High
     - Two 128-entry halves with W at most 128. A newer window's first write
       drops the waiting one, and the engine locks its own half (5.2).
     - ``windows``
   * - R2-4
     - ``rst_n`` clears the core's acknowledge and read data of a transfer
       already taken. A read returns the reset value, or a write survives
       the reset, against the promise that a taken transfer completes whole.
     - High
     - The core's request synchronizer, taken flag, acknowledge and read-data
       register are exempt from ``rst_n`` and return to idle when the request
       falls (6.2).
     - ``core_reset``, ``resets``

***********************
3 Review of Release 1.1
***********************

Release 1.1 infers clock gates in synthesis from the same RTL, for both
revisions. The change was reviewed once, by reading, against the
requirements, the plan and the block as released. Four faults were found,
and the plan of the change was corrected. The findings are listed in the
following table. Section numbers refer to the PAREDES-ICF Block
Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-19
     - Dropping the enable multiplexers of 4,747 flip-flops and adding about
       300 gates shrinks the core by about 5%, so every north pin moves, the
       TopMetal1 straps lose a pair and the feed points and clock insertion
       change. Keeping the old outline would leave about 50.5% utilization.
     - Medium
     - The die is derived again at 53% and 2:1 within the locked die area,
       the pins keep their order and sides and are spaced again, and the
       feed points are derived again. The integration notes state that the
       LEF changes and give the new outline, pins, feed points and insertion
       (8.1, 11.4).
     - ``make check-floorplan`` and ``check-routed`` on the new outline,
       sign-off ``ir`` with the new feed points, and the ``rebuilt`` check
       of the feed points
   * - DR-20
     - A minimum group of nine or fewer can put nine flip-flops behind one
       gate. A net of ten sinks or fewer may be left without a tree, and one
       buffer in front of all nine breaks the fanout limit of 8, which
       revision B could not mend with its tree frozen.
     - Medium
     - At most 8 registers go behind one gate, so no gated net needs a tree.
       A clock net that the tree builder leaves bare is buffered in groups
       of at most 8 sinks (11.2).
     - Sign-off ``electrical`` on both routed revisions
   * - DR-21
     - A best figure of 36.1 mW against the 35.0 mW goal would give a
       pending row under ``goals``, and the release bars would then fail
       revision A, which release 1.0 had signed off.
     - Medium
     - The gates come in through one setting (``CLOCK_GATES``) that trial
       builds set, and became the default with the power goals only in the
       commit whose clean-clone run met them (11.1).
     - The clean-clone runs of release 1.1 in ``runs/``
   * - DR-22
     - The revision B goal caps touched cells at 2,992, 5% of 59,844. A
       gated revision A of about 55,700 cells allows only about 2,785, so
       rounds that touch 2,900 cells would pass sign-off while breaking the
       5% rule.
     - Medium
     - The goal is set from the new revision A's standard-cell count in the
       commit of that database, and the specification restates both caps
       (10, 11.5).
     - Sign-off ``goals`` of revision B

The review also found sound the power targets (35.0 mW is 20.3% below
43.9 mW, and 36.4 mW keeps the energy per cycle at 8.511 ns), hold on the
gate enables, the absence of enables on the SRAM wrapper registers,
synchronizers and reset synchronizers, and scan stitching, which traces
clock pins through gates.

***********************
4 Review of Release 1.2
***********************

Release 1.2 puts spare cells into the base layout and makes a fix of the
error counters with them in metal only, as revisions A1 and B1. The plan
was reviewed once, by reading, against the requirements, the plan and the
block of release 1.1. Five faults were found, and the plan was corrected.
The findings are listed in the following table. Section numbers refer to
the PAREDES-ICF Block Specification, and interface sections to the
PAREDES-ICF Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-23
     - Every vector run polls ``CNT_UPDATE`` while it waits for the engine
       to go idle. Cleared on a read, it fails at the second poll ("reads 2
       after 17"), and the final check compares a cleared counter with the
       run's total. At the usual 159 cycles an update, the counter fills
       in about 89 ms at 8.511 ns.
     - High
     - The fix applies to the three error counters only. ``CNT_UPDATE``
       keeps wrapping and is never cleared by a read. The interface
       specification, the model and the testbench change first, and the
       testbench is no longer locked for this change (12.1, interface 5.5).
     - Sign-off ``bench`` and ``gatesim`` of revisions A1 and B1
   * - DR-24
     - A uniform grid of 1% to 2% of 51,101 cells in groups of nine has a
       pitch of 145 to 200 um, so a fix of about 150 gates at the register
       block draws on 20 to 35 groups up to 600 um away, and every counter
       bit runs out to a spare and back, with slew, setup and antenna
       misses.
     - High
     - Beside the grid, a cluster by the register block holds twice the
       synthesized fix's cells by kind, with its buffers, which keep every
       net of the fix within the fanout limit of 8 (12.2).
     - The spare plan (12.2), ``check-routed``, and sign-off
       ``electrical``, ``slack`` and ``antenna`` of A1 and B1
   * - DR-25
     - The flow cures antennas with new diodes and hold with delay cells,
       and places fill again, and each of these breaks the base layers
       that a metal fix keeps. The router also moves neighbouring wires
       and clock trunks, which the clock tree keep does not see.
     - High
     - Only the touched nets are routed, with every other net held as a
       special net as it stands. An antenna is cured by a change of layer
       or a spare diode placed in the base. The base's hold repair leaves
       at least 0.05 ns at the fast corner (12.3).
     - Sign-off ``frozen`` with ``base_layers``, ``antenna`` and
       ``slack`` of A1 and B1, and the held-net comparison of the route
   * - DR-26
     - ``drop_win_inc`` is a 2-bit sum, so a kill and a drop in one cycle
       at 65,534 pass a test for 65,535 and wrap to 0, the fault that the
       fix removes. No top-level run reaches 65,535 drops within the
       bench's 40 s.
     - High
     - The drop counters saturate on the carry out of the add. A unit
       bench of the register block drives events through saturation, with
       +1 and +2 at 65,533 to 65,535 and a read in the same cycle, and the
       netlists are proved equivalent (12.1).
     - ``make regs-unit`` in CI, and the proofs of A1 and B1
   * - DR-27
     - The core takes a read of an error counter and clears it, and
       ``reg_rst_n`` asserts before the synchronized acknowledge rises, so
       ``reg_rdata`` is cleared, ``reg_ack`` never rises, and up to 65,535
       counts are gone.
     - Low
     - The outcome is stated in the table of meeting requests and accepted,
       since the host's reset of its own port ends its interval
       (interface 8).
     - Bench run ``counter_port_reset``

The review also found sound the utilization with the spares and their tie
cells (at most about 0.7 points more), that no new flip-flop is needed,
that the read data is loaded on the edge that clears, that the register
crossing's existing bounds cover the new paths, and that equivalence
proves clock gates as enables.

***********************
5 Review of Release 1.3
***********************

A first plan of release 1.3 was a 133 MHz grade (7.500 ns) made by timing
ECO rounds on revision A1. It was reviewed once, by reading, against the
requirements, the plan and the block of release 1.2, and its first finding
ended it. Release 1.3 is instead the derivative ``icf_t12`` at 12 taps,
with its own outline, closed at 8.511 ns and signed off at both periods.
That plan was reviewed once in the same way, against the RTL as well, and
three faults were found and corrected. The findings are listed in the
following table. Section numbers refer to the PAREDES-ICF Block
Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-28
     - Revision A1 signs off at 8.850 ns with +1.461 ns of setup slack, and
       the uncertainty and I/O delays stay in ns, so every slack falls by
       exactly 1.350 ns at 7.500 ns and the worst is +0.111 ns. Round 1
       would touch no cell, and the frozen check would stop as it does for
       revision B. Below about 7.39 ns the limit is the 512x32 read path
       (6.7 ns access with 5% OCV into a register at the macro pins),
       which only a change of clock skew or RTL shortens, and an ECO may
       change neither.
     - Medium
     - The grade plan was dropped, and release 1.3 is the 12-tap
       derivative (13).
     - The recorded setup slack of revision A1, +1.461 ns at 8.850 ns
       (runs R17 and R18)
   * - DR-29
     - The plan's die of 2,620 x 1,310 um is 3,432,200 um2, 3.9% over the
       3,304,000 um2 limit of ``icf``. Inside that limit's core of
       3,216,099 um2 the derivative's cells would run at 55.7% to 58.2%
       against 53%.
     - Medium
     - The derivative has its own locked limits without the outline of
       ``icf``, with a goal on the die area at the chip top's reserve of
       3,800,000 um2. The integration notes give the chip top the larger
       outline (13.2).
     - The die area goal of the derivative's sign-off (runs R21a and
       R21b), and ``make t12-check-routed``
   * - DR-30
     - The 12-tap area was estimated about 8% low. The synthesis record
       gives 903,788 um2 of standard cells at 12 taps against 723,410 um2
       at 8 (+24.9%), so about 825,000 um2 are expected with clock gates,
       not 760,000, and the 1,412 extra flip-flops alone take 69,000 um2.
       Routed, that is about 1,060,000 um2, a core near 3,530,000 um2 and a
       die near 2,690 x 1,345 um. A trial in the smaller outline would run
       near 56%.
     - Medium
     - The estimate was restated from the synthesis record, the first
       trial outline is derived from the scan-swapped area, and the
       reserve was set from the restated estimate (13.2).
     - The derivative's first synthesis (run R19) and its routed
       utilization
   * - DR-31
     - The plan scaled the 191 cycles measured at 8 taps by the square of
       the tap count to 430 at 12, a margin of 20, but only the first step
       of an update grows with the square. The engine's unit bench gives
       326 cycles at 12 taps in the worst case, an abort on a source's
       first update, and about 333 are expected at the ports.
     - Medium
     - The measured figure is quoted, the bound is measured directly at 12
       taps, and a run forces the worst case (13.6).
     - The derivative's bench, with the abort run and the update goal at
       450 cycles

The review also found that the RTL scales to 12 taps as written (delay
line, lane slots and sum, 4-bit indices and the matrix addresses at 78 of
256 words), with latency and acceptance unchanged.

***********************
6 Review of Release 1.4
***********************

The plan of release 1.4, the grade ``icf_f140`` at 7.142 ns from the fixed
RTL at 8 taps in the base's outline, was reviewed once, by reading, against
the requirements, the plan, the run records of the block and the SRAM
Liberty files. One serious and three minor faults were found and
corrected. The findings are listed in the following table. Section numbers
refer to the PAREDES-ICF Block Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-32
     - The routed block clocks the 512x32 banks 0.50 ns ahead of their
       capture registers, and their read paths had +1.591 ns at 8.850 ns
       with 0.2655 ns of uncertainty: -0.066 ns at 7.142 ns with
       0.2143 ns. The plan's minimum lead of 0.4 ns fails by about
       0.17 ns, since its budget left out the derate on both clock
       branches, the scan flop's setup and the wire.
     - Serious
     - The lead is at least 0.7 ns at the slow corner. The banks'
       branches start at the probe clock gate's output, and the gate
       takes its clock three tree levels higher, with buffers in front of
       its own tree so that the capture registers are not clocked later;
       a placed trial confirmed it first (14.3).
     - The placed trials (run R24: 0.752 ns least), the routed leads on
       extracted wires (run R25: 0.763 ns least) and the grade's sign-off
       setup check (run R26)
   * - DR-33
     - The plan's failing paths came from release 1.0's layout before the
       SRAM chains and clock gates (421 endpoints at up to -0.338 ns at
       7.2 ns). The release 1.2 base gives -0.196 ns at 7.142 ns, and its
       worst path is the probe length into the engine's stretch offset,
       which the plan did not name.
     - Medium
     - The grade started by timing the routed base of release 1.2 at
       7.142 ns with 0.2143 ns, and the failing endpoints were counted by
       class (14.4).
     - Run R23a: 136 endpoints, -0.196 ns on the stretch offset,
       -0.036 ns on the 512x32 reads, -0.145 ns on products, -0.120 ns
       on the others
   * - DR-34
     - The power goal of 43.4 mW scaled release 1.1's adoption threshold
       of 35.0 mW, not a figure of the block, and would pass a grade that
       lost 40% of the clock gates' saving.
     - Medium
     - The goal is 38.0 mW: the measured 28.37 mW scaled to 7.142 ns
       (35.2 mW) with 8% for faster cells and longer SRAM chains. It is
       in the grade's locked limits (14.5).
     - The grade's power goal (run R26)
   * - DR-35
     - The base's flow repairs with a setup margin of 0.339 ns toward
       revision B's period. Kept for the grade, it would repair toward
       6.803 ns, with hundreds more endpoints to upsize against an area
       allowance of 29,400 um2.
     - Medium
     - The grade's flow sets its own period, 7.142 ns, and a margin of
       0.05 ns, with no revision B step (``flow/f140.mk``, 14.4).
     - The grade's flow settings and its routed cell area (run R25:
       862,419 um2, 8,825 um2 over the base's, 53.3%)

The review also found sound: 0.2143 ns is 3% of 7.142 ns; the sample ports
keep 3.5 ns and the flags 2.7 ns into registers at the ports; the 256x48
and two-port reads and the SRAM input paths keep about 1 ns and 3 ns; hold
at the capture registers against fast-corner access of 1.9 ns to 2.4 ns;
the area allowances of about 883,000 um2 in the base's outline and
892,000 um2 in the locked die; the IR drop, the clock-crossing bounds, the
reset recovery, the update bound and scan shift.

***********************
7 Review of Release 1.5
***********************

The plan of release 1.5, the derivative ``icf_m8`` on eight macros (each
probe buffer on one 1P 1024x32 and one 1P 512x32 bank, the prefix buffer
and the difference queue on one 1P 256x32 each), closed at 8.511 ns and
signed off at both periods, was reviewed once, by reading, against the
requirements, the plan, the RTL, the run records and the SRAM LEF and
Liberty files. No serious fault was found. Three medium and one minor
finding were corrected, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-36
     - Writes go only to the open half of the queue and the engine reads
       only the locked half. After the last load of a window at cycle x,
       the next take comes at x + 6 at the earliest and the first read of
       the new half at x + 8. At most three writes are held at the end of
       a run of nine reads and two more arrive in the six free cycles, so
       a bypass from the hold to the read port could never be used. It
       would be logic that no test reaches.
     - Medium
     - No bypass, and a hold of three writes. The specification states
       both from the RTL, cycle by cycle (15.2), and the comparison
       testbench asserts that no read meets a held word.
     - The lockstep comparison on every bench entry and its failing cases
       (run R28), the queue unit testbench
   * - DR-37
     - The floorplan script counted the macros by master and stopped with
       "expected 2, 6 and 2 macros". It stacked three banks a column at the
       512x32 pitch, placed mouth blockages for two channels a column and
       sized the north pin field from the two-port width. The floorplan
       check required six probe banks and two two-port macros, and the
       grade's chain setting named only the 512x32, so the 1024x32 banks,
       which carry the worst path, would have stayed on the base's tree.
     - Medium
     - The scripts find the macros by the unit that holds them and size
       each from its own master. Every probe bank is on the chains from
       the probe clock gate (``SRAM_GATE_BRANCH = u_probe.*``). The
       released layouts rebuild unchanged.
     - The derivative's floorplan check, its SRAM lead report (runs R30
       and R31) and the release run's byte comparison of the earlier
       layouts
   * - DR-38
     - A parameter can choose between macro instances only through a
       generate block, which adds a scope, so ``u_prefix.u_buffer``,
       ``u_diff_queue.u_queue`` and the probe banks would gain a block
       name. The netlists, DEF, SPEF and GDS of releases 1.0 to 1.4, and
       every script that names those instances, would change.
     - Medium
     - The derivative's memories are a patch on a copy of the fixed
       sources (15.1), so the released sources and names stay as they
       are.
     - The release run's byte comparison of the earlier layouts
   * - DR-39
     - Four figures of the plan were wrong: the memory list of the
       requirements is that of ``icf`` and the plan did not say that the
       derivative departs from it; the two-port 256x32 takes 11.75 um2 a
       bit, not more than twice every single-port macro (the 1P 64x64
       takes 12.33); the north pin field as built is 1,111 um, not 984 um;
       and 860,000 um2 of routed cells give a die of 2,449.44 x 1,224.72 um
       on whole rows, so the reserve has 2.0% to spare, not 2.4%, and is
       missed above about 886,000 um2.
     - Low
     - The plan states each figure as computed.
     - The derivative's routed utilization and die area goal (runs R31
       and R32)

The review also found sound: the macro areas (680,482 against
812,552 um2) and access times (7.25, 6.38, 5.13 and 5.26 ns at the slow
corner); that the prefix unit never writes and reads its buffer in one
cycle; queue writes at least four cycles apart; that a held write drains
before a kill or a new start writes the same index and before a take; that
resets, aborts, reseeds and an abandoned source never touch the queue
port; that a capture and an engine read go to different probe buffers, so
the split of 1,024 and 512 words is safe; the 1024x32 read with a 0.6 ns
lead; hold at the capture registers against a fast-corner access of
2.66 ns; the outline, the fit of a probe column (607.8 um) and the corner
macros in a core of about 1,202 um; the pin fields; power and IR drop.

***********************
8 Review of Release 1.6
***********************

The plan of release 1.6 (self-contained hand-off constraints, testbench
coverage of the probe banks, the queue hold and the counters, and the
record of the mutant survivors) was reviewed once, by reading, against the
requirements, the plan, the sign-off command's help, the RTL, the
testbench, the fix patch and the run records. Five serious faults and four
minor ones were found, and the plan was corrected as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-40
     - A count of each bank's writes and reads in the testbench reaches
       inside the design, which the bench must not do. Bank activity shows
       at no port, and the hierarchical names differ between ``icf``,
       ``icf_m8`` (``u_probe.g_buffer[1].u_low``) and the netlists. The
       bench also holds the twelve runs that it may have.
     - Serious
     - The bench only supplies the stimulus, in existing runs. A harness
       outside the sign-off bench binds a monitor to every SRAM macro and
       counts its accesses over all bench entries
       (specification, section 16.2).
     - ``make macro-use``, which passes on the base, the fixed sources,
       ``icf_t12`` and ``icf_m8``, and ``make macro-use-negative``, which
       sees it fail on release 1.5's bench at buffer A's third bank (run
       R34)
   * - DR-41
     - A committed equivalence proof of survivors 19, 20, 27 and 92, seen
       to fail on an altered mutant, is the mutant check again and a test
       of it. The check already replaces a mutant that its proof shows
       harmless and sets aside reads that no output uses.
     - Serious
     - No proof of a mutant is written. Each survivor's argument is stated
       from the RTL with exactly what was run for it and whether that was
       kept (specification, section 16.3), in place of the former
       wording of scratch traces and proofs.
     - The mutant check, unchanged, in every configuration of the release
       run, and the record of run R36
   * - DR-42
     - ``clk`` arrives 1.972 ns late at the slow corner and 0.828 ns at the
       fast, so one arrival offset per mode in a hand-off SDC is 1.14 ns
       wrong at the other corner, and a check of modes without corners
       passes with hold wrong at the fast corner.
     - Serious
     - The hand-off SDC names the reference pin that the sign-off
       command's helper chooses, and the check compares ``-max`` and
       ``-min`` times at both corners in both modes. The helper chooses
       another pin at each corner, and one pin for both corners misses
       the other corner's output times by up to 0.119 ns, so each mode has
       one file per corner (specification, section 16.1).
     - ``make check-standalone-sdc`` and its failing case of a 0.1 ns
       input delay change at each corner (run R35)
   * - DR-43
     - ``CNT_DROP_PROBE`` cannot add 2. An event in a read's take cycle is
       already covered by the fixed bench. The fixed bench is a patch
       (``eco/fix_counters.patch``) that a change of the base bench can
       stop applying, so that revisions A1 and B1 and every derivative
       fail to build. The plan took saturation and wrap as beyond the
       bench's time.
     - Serious
     - A +2 step of ``CNT_DROP_WIN`` by a named legal route, and the patch
       regenerated with its RTL hunks unchanged. Saturation of a drop
       counter would take about 262,000 cycles by the fastest legal route,
       within the bench's time, but every mutant reruns the bench, so
       saturation and wrap stay with the register block's unit bench and
       their branches stay uncovered at the top level (specification,
       section 16.2).
     - The +2 step in the ``probes`` run (run R34), ``make regs-unit``,
       and the fix patch applying and the fixed netlists rebuilding byte
       for byte in the release run R37
   * - DR-44
     - The record holds 429.75 update cycles at 12 taps within 2%, so the
       longest interval at 8 taps may rise only to 194 cycles, and the
       locked goal fails at 201. The plan's alternative of recording every
       design again would move the power of nine configurations.
     - Serious
     - The ceiling of 194 cycles is stated, the alternative is dropped,
       and the workload's port trace is compared before and after.
     - ``make bench-trace-compare`` and its failing case, and the bench,
       power and record checks of every configuration in run R37

The minor findings were that the plan named no route for the queue hold
at the top level (a window whose writes start within the read run after a
take), that the coverage of ``icf_m8`` ran only in ``make signoff`` and
not in CI, where it now runs as well, that a generated SDC carries the one-line banner and its
generator's name and no longer header, and that each extra probe capture
adds about 352,000 cycles to a run, inside the bench's limit of 40 s. The
review also found sound the designs that carry each survivor (27 is not
drawn in ``icf_m8``), the queue hold's rules against the single-port
record, the project's constraints keeping the helper, and the byte for
byte rebuild as long as the patches apply.

***********************
9 Review of Release 1.7
***********************

The plan of release 1.7 (a readback of the active weights over the register
port, made as a functional ECO on revision A1's routed database, giving
revisions A2 and B2) was reviewed once, by reading, against the
requirements and the whole plan. Four serious faults and five minor ones
were found, and the plan was corrected as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-45
     - A snapshot of one tap does not make the weight vector consistent.
       While the engine trains, nearly every symbol start commits a new
       set, and a read of eight taps takes 32 accesses, so taps 1 to 4 can
       come from one set and taps 5 to 8 from the next, and the host cannot
       tell.
     - Serious
     - An 8-bit commit count is loaded into the snapshot with each weight
       and returned in ``WEIGHT_LOW[11:4]``. The host reads again until
       every tap carries the same count (interface datasheet, section
       5.6).
     - The bench's read of all taps across a copy, with the counts
       compared
   * - DR-46
     - The base's synthesis settings put the snapshot, an enable register,
       behind a new clock gate of about 20 sinks, over the limit of 8, and
       a patch taken from that netlist adds gates and clock nets to the
       frozen tree.
     - Serious
     - The new registers are kept out of clock-gate inference by name, the
       patch script stops on a clock gate or a new register off the
       ungated ``clk``, and the new flip-flops join ungated leaf nets of
       ``clk`` (specification, sections 17.1 and 17.4).
     - The frozen table's clock tree check with its exceptions, and ``make
       check-eco-patch-negative``
   * - DR-47
     - With the part select at the lanes, a ``WEIGHT_Q`` read ran from the
       register block to the lanes and back within the take cycle, 1,700
       to 2,220 um of wire with no repeaters, and the plan repaired only
       antennas and hold, so slew, capacitance and setup at 8.511 ns fail.
     - Serious
     - The lanes send the selected weight and the count one way to the
       register block, which holds the snapshot and the part select. A
       stage repairs design rules and setup on the patch alone, and a
       placed trial at 8.511 ns confirms the path before routing.
     - The placed trial of run R38 and the timing of A2 and B2 at sign-off
   * - DR-48
     - New cells placed in sites freed from fill can have pins under kept
       A1 wiring, which the router cannot reach, and leave an open or a
       DRC error.
     - Serious
     - Sites under A1's clock wiring keep their fill before legalization,
       a cell that lands on clock wiring is legalized again, and A1 signal
       nets over a new pin are ripped up and routed again as changed nets,
       each listed (specification, sections 17.3 and 17.5).
     - The router's violation and open counts on A2 (run R38) and the
       routing, DRC and LVS checks of sign-off
   * - Minor
     - A write of ``TAP_SEL`` of N or more between the reads of one tap
       gave two answers.
     - Low
     - A ``WEIGHT_I`` read with an index of N or more loads a zero weight
       with the current count, and ``WEIGHT_Q`` and ``WEIGHT_LOW`` always
       return the snapshot.
     - The bench's reads of indices 8 to 15 and its ``TAP_SEL`` write
       between the reads of one tap
   * - Minor
     - ``rst_n`` between reads clears the snapshot, which the plan did not
       state.
     - Low
     - The datasheet states it, with the host's reread.
     - The bench's ``rst_n`` and ``reg_rst_n`` between and during reads
   * - Minor
     - The new flip-flops are clocked every cycle, so power rises by about
       0.2 mW.
     - Low
     - A2's and B2's own power figures are recorded against the goals of
       revisions A and B.
     - The power check of A2 and B2 at sign-off
   * - Minor
     - One added leaf buffer could not hold 24 sinks at two sites.
     - Low
     - One leaf buffer is allowed for every eight new sinks, beside a
       leaf whose parent has room, each listed under the frozen table's
       exceptions.
     - The frozen table's clock tree check and the electrical check's
       fanout limit
   * - Minor
     - The nearest chain could be the ``reg_clk`` one.
     - Low
     - The new flip-flops go into the nearest ``clk`` chain.
     - ``make scan-shift-a2``, which traces eight chains with the 40 new
       flip-flops in one ``clk`` chain, and shifts a pattern through all

********************************
10 Review of Revisions A3 and B3
********************************

The plan of revisions A3 and B3 (the core reset asserted through its
synchronizer in step with ``clk``, with ``in_ready`` and ``out_valid``
gated by ``rst_n`` at the ports, on the RTL of revision A2, laid out again
in the base's outline) was reviewed once, by reading, against the
requirements, the plan, the changed RTL, the datasheet and the constraints.
Three medium faults and two minor ones were found, and the plan was
corrected as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-49
     - With the take blocked only by the synchronized reset, a write whose
       request reaches the core just before ``rst_n`` falls is taken at the
       second or third ``clk`` edge after the fall, acknowledged, and then
       cleared by the reset. Its acknowledge can reach the host after the
       release of a reset of the minimum length, and the value written is
       lost, where the released designs make it wait and apply it after
       the release.
     - Medium
     - The core's record that an access was taken also sees ``rst_n`` as it
       arrives, so no access is acknowledged once ``rst_n`` has fallen. An
       access taken between the fall and the clear has its effect cleared
       and is taken again after the release. The take and the read data
       still follow the synchronized reset, so the data of an acknowledged
       read is whole (specification, section 18.2).
     - The bench's ``core_reset`` run, ``rst_n`` at each cycle of a
       transfer, which failed on the first version of the change (run R40)
   * - DR-50
     - ``reg_rst_n`` has the same kind of fault. The holding registers have
       no reset and load on a start term that ``reg_rst_n`` clears at once.
       If it falls inside the window of the edge that starts a write, the
       holding registers can load part of the new access, and a short pulse
       of the request register can reach the core's synchronizer, which
       then writes a mixed address and data.
     - Medium
     - Mended in every design that main builds, after A3's first layout:
       the port reset is asserted in step with ``reg_clk``, and the request
       register sees ``reg_rst_n`` as it arrives, so that a request that
       starts after the fall is not sent (specification, section 18.2). The
       objection first raised against this mend, that the old transfer's
       acknowledge could outlast a reset of 100 ns, does not hold: the
       release passes through the same two stages, and the port's
       acknowledge synchronizer first samples two ``reg_clk`` edges after
       it, so the minimum covers the core's four ``clk`` periods to idle.
     - ``make reset-crossing`` with ``--reset reg_rst_n`` on each design
       (23 registers before, ``req_held`` alone and listed after), and
       the register port unit bench with its failing mutants (run R41)
   * - DR-51
     - The plan signed off the 117.5 MHz revision from A3's database with
       no timing ECO round and no frozen table, as the requirements ask of
       every revision B.
     - Medium
     - Revision B3 is round 1 of the timing ECO rounds on A3's routed
       database, with a frozen table that starts from A3's routed DEF. The
       round changes nothing, since no path fails at 8.511 ns, and the
       command's frozen check cannot compare a layout with an equal copy of
       itself, as for revision B. That check and its goal stand as open
       rows marked ``tool:``, and the byte comparison of the DEFs and the
       grid check stand in.
     - ``make a3-revb``, ``make a3-check-revb-unchanged`` and ``make
       a3-check-supply-frozen`` (run R40)
   * - Minor
     - The datasheet said that every output comes from a register, and the
       crossing entry of the core reset described an asynchronous clear of
       both synchronizer stages.
     - Low
     - Datasheet sections 2.1 and 3.1 name the gate on ``in_ready`` and
       ``out_valid``. A3 and B3 have their own crossing entries: ``rst_n``
       into a two-stage synchronizer, and ``rst_n`` into the record of a
       take, with its reason. The integration notes give the paths from
       ``rst_n`` to the two ports.
     - The crossings check of A3 and B3 at sign-off
   * - Minor
     - The plan's argument rested on the timer, which does not time paths
       through the clear pins, said that the second stage has a whole
       period to settle where it is the first, and needs ``scan_mode`` held
       at 0 in the netlist check.
     - Low
     - The argument is that ``core_rst_n`` changes only just after a
       ``clk`` edge, from the second stage's output, so every register
       cleared by it, and all logic of those registers, changes only after
       an edge. The first stage has a whole period to settle. The check
       holds ``scan_mode`` and ``scan_en`` at 0. The SRAM contents are
       written before they are read after every core reset.
     - ``make a3-reset-crossing``, which passes with ``u_reg_port.taken``
       listed, and ``make reset-crossing-negative`` on the base's netlist

The review also found sound: the registers that survive the core reset
(``taken``, ``core_rdata`` and the request synchronizer) depend only on
logic that changes just after an edge, apart from ``taken``'s view of
``rst_n``; release timing is unchanged, so a waiting request is taken at the
third ``clk`` edge and the first sample is accepted at the fourth; the
minimum lengths of 100 ns, four ``reg_clk`` and eleven ``clk`` periods;
the gate on the two ports, with no glitch at the fall, low outputs at
power-up, and about 5.4 ns of budget for one gate; samples taken inside the
core while the port shows ``in_ready`` low are cleared and offered again;
the two stages without clear settle within two edges at power-up with the
clocks running; clock gates and SRAMs; scan; the 117.5 MHz figures; and the
outline, which holds the readback's cells within the band of the base's.
