.. ===========================================================================
.. r35_standalone_sdc.rst  -  standalone SDC of the views and its check
.. ===========================================================================

=================================================
R35 Standalone SDC of the Views and Its Check
=================================================

1 Runs
======

The routed databases and views of every design were rebuilt from release
1.5's commit 0ea737f on a clean clone, at 8 threads. Their routed DEFs
match the MD5 sums of R33 (revisions A and B 7d9d2843..., A1 and B1
65f6d0b0..., ``icf_t12`` 2a269e46..., ``icf_f140`` f97a6431...,
``icf_m8`` a5330872...). ``make standalone-sessions check-standalone-sdc
check-budget-pins check-standalone-sdc-negative`` of commit d4a2d60 then
ran on those views, with ``VIEWS_FINAL_*`` set to that build's routed
folders. It wrote the reference pins of the eight view sets at the three
corners (24 sessions), the standalone SDC of both modes at each corner
(48 files), and the port times of every view, mode and corner under both
SDC files (96 sessions and 2 of the failing case). Each session takes
about 40 s, of which 17 s read the parasitics and 16 s the helper's mean
over every register, so the sessions run six at a time.

2 Trial with One File per Mode
==============================

The first generator (commit 3ec30bc) picked each pin in a session with the
slow and the fast corner loaded together and wrote one file per mode. The
check then failed on every view set. Input arrivals were up to 1.8 ps
apart, and output required times up to 0.119 ns (``icf_m8``, slow corner,
outputs timed from ``clk``). In a session of one corner the helper takes
the register nearest that corner's mean, which is not the register of the
two-corner mean, and the clock reconvergence pessimism removed on the
path that the reference register shares with a launching register depends
on where the reference sits in the tree. Inputs move only by the
difference of the two registers' arrivals, outputs by that and by the
pessimism. The generator now picks the pin in a session of each corner
and writes a file per mode and corner (commit 5110619).

The pins were first read in the router's timer. Its branch of the helper
counts the SRAM clock pins among the sinks of ``clk`` (5,843 against
5,831 in revision A) and its clock arrivals differ from the sign-off
timer's by about 0.5 ps, which moves the mean of ``clk`` by 1.5 ps at the
slow corner of revision A and picks another register in every view set,
while the pins of ``reg_clk`` agree. The pins and the port times are
therefore read in the timer that sign-off runs.

3 Results
=========

Every time of the 136 ports agrees exactly, in all 48 cases of view, mode
and corner. Some of the comparer's lines are shown below.

.. code-block:: text

   reva func slow_1p08V_125C   136 ports, largest difference 0.0000 ns (none), 0 over 0.0010 ns
   m8 func slow_1p08V_125C     136 ports, largest difference 0.0000 ns (none), 0 over 0.0010 ns
   t12 shift fast_1p32V_m40C   136 ports, largest difference 0.0000 ns (none), 0 over 0.0010 ns
   largest difference 0.0000 ns (none)
   PASS every port within 0.0010 ns
   PASS every written pin is the helper's

The failing case raises the ``-max`` input delay of ``scan_in[0]`` by
0.1 ns in revision A's functional file of the slow and of the fast
corner, and the check fails at both on that port alone.

.. code-block:: text

   expected: scan_in[0] arrival_max_rise: project 7.82043, negative 7.92043 ns
   expected: scan_in[0] arrival_max_rise: project 7.63233, negative 7.73233 ns
   expected a failure for scan_in[0]@fast_1p32V_m40C, scan_in[0]@slow_1p08V_125C: seen

Both modes give the same pins. The pins of each design and corner are
listed in the integration notes, section 5.

4 Not Checked
=============

* CI builds no routed database, so it runs the comparers only, on short
  reports with a failing input of each (``make check-standalone-sdc-test``).
* The check compares the times at the ports only. The standalone files
  keep every other line of the project's SDC unchanged, and the timing of
  paths inside the block under them was not compared.
* The release run R37 repeats the check on the views that it builds.
