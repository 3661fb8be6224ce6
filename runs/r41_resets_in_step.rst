.. ===========================================================================
.. r41_resets_in_step.rst  -  both resets in step, every design on main
.. ===========================================================================

===================================================
R41 Both Resets in Step in Every Design on Main
===================================================

1 Faults
========

Two cases of one cause were left in the designs that main built after run
R40. In every design the register port reset synchronizer cleared the
``reg_clk`` domain as ``reg_rst_n`` fell, and the start term that enables the
22 holding registers, which have no reset, includes that clear. Where
``reg_rst_n`` falls within the window of the edge at which a write starts,
each holding bit can keep the previous access or load the new one, and a
short pulse of ``req_held`` can reach the core's request synchronizer, which
has no reset either. In ``icf_t12``, ``icf_f140`` and ``icf_m8`` the core
reset still cleared the ``clk`` domain as ``rst_n`` fell, with the torn read
that A3 had mended.

The reset crossing check, run for both resets on the synthesized netlists of
main's commit 22e4dd9, reports these registers, with the script of this
run:

============ ================================ ================================
Design       ``--reset rst_n``                ``--reset reg_rst_n``
============ ================================ ================================
A3           0, ``taken`` listed (run R40)    23 (run R40)
``icf_t12``  1,286: 499 flip-flops, 787       23: the holding registers and
             clock gates                      ``u_req_sync.meta``
``icf_f140`` 1,100: 499 flip-flops, 601       23
             clock gates
``icf_m8``   1,015: 399 flip-flops, 616       23
             clock gates
============ ================================ ================================

2 Change
========

A3's patch becomes ``resets/icf_resets.patch``, applied by every design to
its own copy of the sources after its own changes. Both synchronizers are
``icf_reset_step``. ``reg_ack`` and ``reg_rdata`` are ANDed with
``reg_rst_n`` at the ports, and the request register sees ``reg_rst_n`` as
it arrives:

.. code-block:: verilog

   req_held <= reg_req & (req_held | (start & port_pin_n));

so that a request that starts after the fall is never sent, while one sent
before stays up until the synchronized clear.

The first synthesis of A3 with the change built the core synchronizer's
scan bypass as three NAND gates with a consensus term, which shares
``nand(stable, rst_n)`` with the record of a take. The form never moves the
clear, but it puts ``rst_n`` into its cone, and both crossing checks counted
the core as cleared by the pin:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 31 s
           fail unlisted/func: 5148 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_rls.xi[9] (clk).

   reset       rst_n, 42082 asynchronous nets
   domain      5016 cleared or preset by rst_n: 5016 flip-flops
   reported    1103: 499 flip-flops, 604 clock gates

The bypass is now the kit's multiplexer, instantiated as ``u_cell`` and kept
by the synthesis script's rule for the clock gates, and both checks pass.
The project's own check was also made exact for such forms: a net near the
pin is taken as still where a three-valued evaluation of its fan-in never
makes it unknown. On that first netlist it then masked seven nets and
reported ``taken`` alone. The new cases ``masked.v`` (exit 0) and
``glitch.v`` (exit 1) pin the rule.

The first build of ``icf_f140`` with the final sources stopped in the tree
step:

.. code-block:: text

   Error: cts.tcl, 329 cts: the tree of u_probe.u_gate.u_cell is 0.094 ns early, more than the tolerance

Two delay buffers leave the probe gate's tree 0.094 ns ahead of its arrival
before the lift and a third makes it late, the case of ``icf_m8``, whose
tolerance of 0.10 ns the grade now takes.

3 Checks of the Change
======================

After the change the reset crossing check reports no register for either
reset on A3, ``icf_t12``, ``icf_f140`` and ``icf_m8``, with ``taken`` and
``req_held`` listed, and the base's netlist still fails with 1,102 and 23
(``make reset-crossing-negative``).

The register port unit bench, given a harness for resets in step in the
patch, passes seeds 1 to 3 on the derivatives' port and on A3's. Two
mutants of the port fail it in every seed on the check named:

================================= ======================================================= ================
Mutant                            Check                                                   Errors, seeds 1-3
================================= ======================================================= ================
``req_held`` ignores the pin      request first sampled in port reset reached the core    355, 354, 353
``taken`` ignores the pin         access taken after rst_n fell was acknowledged          36, 33, 36
================================= ======================================================= ================

The three reset runs of the sign-off command's bench (``reg_reset``,
``core_reset`` and ``resets``, with the readback's entries) passed on A3's
sources in the simulator before the layouts were built, and all 16 runs
pass in each sign-off run below.

4 Layout
========

Every design was synthesized and laid out again by its own flow and
settings. The figures of the flows are listed in the following table.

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

Round 1 on A3's database touched no cell, against caps of 1,062 and 2,656
(2% and 5% of A3's 53,124 standard cells without fill and diodes), so B3's
DEF equals A3's (MD5 1f634f22...). A later make of A3's own checks with 4
threads, after an edit of the datasheet that its floorplan stamp hashes,
redid the stages from the floorplan to the spare cells and gave the spare
cells' database byte for byte, so the stages after it were not redone.

5 Sign-off
==========

Each configuration ran once, whole, with ``--record``, one at a time, on
the layouts of section 4. The results are listed in the following table.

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

Setup is at the slow corner in ``func``, at the configuration's period. Hold
is the worst at the fast corner in either mode; in A3 and B3 it is
``scan_in[7]`` into an SRAM wrapper's scan input in both modes. The record
check wrote its figures to ``runs/signoff.csv`` and compared none. B3's
frozen check stops with "frozen.start is the final layout itself", and its
goal on the cells touched has no figures, as in R40d; both stand as the
``tool:`` rows of ``signoff/pending``, and ``make a3-check-revb-unchanged``
and ``make a3-check-supply-frozen`` pass in their place.

Among the new paths, the output hold from ``reg_rst_n`` to ``reg_ack`` is
+0.103 ns at the fast corner in ``shift``, and the removal of ``req_held``'s
clear from the port synchronizer is +0.241 ns, both in A3.

The project's own checks of each design pass: the proofs of the
synthesized and routed netlists (and of B3's round netlist), the routed
outline check, the spare pin probe (no spare output shut in), A3's and the
grade's same place as the base, scan shift over 8 chains and the
four-state reset check on the routed netlists, B3's frozen supply and
equal DEF, and the reset crossing check of both resets. The views of A3,
B3 and the derivatives pass the clock check, the standalone SDC agrees
with the views' SDC at every port within 0.0010 ns, its failing case fails,
and the Liberty views carry the arcs from ``reg_rst_n`` to ``reg_ack`` and
``reg_rdata``. CI on a clean clone with an empty home passed in 19 minutes
34 seconds on 6454be0, beside B3's sign-off, and in 14 minutes 36 seconds
on 7cdd17f with nothing else running.

6 Not Run or Open
=================

* B3 is not signed off by the command: its frozen check and that goal stand
  as ``tool:`` rows, and the DEF comparison and the supply check stand in.
* ``taken`` and ``req_held`` each sample their reset pin in one stage. The
  crossings check takes their entries on their reasons, the unit bench runs
  at zero delay, and no timing-annotated four-state run shows the aperture.
* The sign-off runs ran in the working checkout, not from a clean clone, and
  without the release bars. ``make check-spare-access-negative``, which reads
  the unchanged base, was not run again.
* The grade's probe gate tree is 0.094 ns early after its lift, so the
  registers behind the gate are clocked that much earlier than unlifted.
* The mutant survivors carry new numbers (the README, section 3); their
  traces and proofs were not run again on the changed sources.
* The designs of releases 1.0 to 1.6 and revisions A2 and B2 keep both
  faults. None was laid out again.
