.. ===========================================================================
.. README.rst  -  runs of the icf block
.. ===========================================================================

=========
icf Runs
=========

1 Runs Table
============

Every run that decided something is listed in the following table, failed
ones too. WNS and TNS are setup at the slow corner at 8.850 ns, "8.511" is the
setup WNS at the revision B period with its failing endpoints, and hold is
the worst hold slack at the fast corner. Placed figures have ideal clocks and
placement parasitics; routed figures have the built trees and extracted
parasitics. Area is the standard-cell area without fill. A commit in
parentheses means the working tree before that commit.

===== ============ ==== ============ ======== ======== =============== ======== ======== ===== ========== ==========
Run   Commit       Taps Stage        WNS, ns  TNS, ns  8.511, ns       Hold, ns Overflow DRC   Area, um2  Record
===== ============ ==== ============ ======== ======== =============== ======== ======== ===== ========== ==========
R02a  (76d8a4a)    12   placed       -1.88    -4.88    not run         --       --       --    --         r02
R02b  (76d8a4a)    12   placed       -0.154   -0.511   +0.707 rep., 0  -0.69    --       --    --         r02
R05a  95c8e78      8    placed       +0.634   0        +0.295 est., 0  -0.71    --       --    851,104    r05
R05b  6e4e10b      8    sign-off     +1.338   0        +0.996, 0       +0.076   0        0     884,146    r05
R05c  de24a21      8    sign-off     +1.338   0        +0.996, 0       +0.076   0        0     884,146    r05
R06b  1b9234d      8    routed       +1.270   0        +0.931, 0       +0.075   0        0     --         r06
R06c  (c41c545)    8    routed       +1.280   0        +0.941, 0       +0.074   0        0     --         r06
R07b  1b9234d      8    sign-off (p) +1.267   0        --              +0.070   0        --    --         r07
R07e  (8f29ae3)    8    sign-off (p) +1.546   0        +1.226, 0       +0.015   0        --    --         r07
R07h  (8f29ae3)    8    sign-off (p) +1.550   0        --              +0.061   0        --    --         r07
R08   (ca8f447)    8    ECO round 1  +0.973 r --       +0.999, 0       +0.084 r --       --    --         r08
R09a  dce5fa3      8    sign-off     +1.550   0        +1.228, 0       +0.061   0        0     879,403    r09
R09b  dce5fa3      8    sign-off B   +1.211 B 0        +1.211, 0       +0.061   0        0     879,403    r09
R10a  785ddf9      8    release A    +1.550   0        +1.228, 0       +0.061   0        0     879,403    r10
R10r  785ddf9      8    ECO round 1  +1.099 r 0        +1.099 r, 0     +0.051 r 0        0     879,403    r08
R10b  785ddf9      8    release B    +1.211 B 0        +1.211, 0       +0.061   0        0     879,403    r10
R11a  (b8f318d)    8    trial, A     +1.324   0        +0.998, 0       +0.069   --       0     842,575    r11
R11b  (b8f318d)    8    routed       +1.483   0        +1.144, 0       +0.068   0        --    844,498    r11
R12   (817ee31)    8    routed       +1.414   0        +1.075, 0       +0.033   0        --    841,285    r11
R13a  817ee31      8    sign-off     +1.439   0        +1.075, 0       +0.029   0        0     841,285    r13
R13b  817ee31      8    sign-off B   +1.100 B 0        +1.100, 0       +0.029   0        0     841,285    r13
R14a  cd4a2e0      8    release A    +1.439   0        +1.075, 0       +0.029   0        0     841,285    r14
R14b  cd4a2e0      8    release B    +1.100 B 0        +1.100, 0       +0.029   0        0     841,285    r14
R15a  (bfe74c4)    8    routed       +1.563   0        +1.224, 0       +0.129   0        --    855,441    r15
R15b  (bfe74c4)    8    routed       +1.565   0        +1.226, 0       +0.120   0        --    854,223    r15
R15c  (bfe74c4)    8    routed       +1.571   0        +1.232, 0       +0.106   0        --    853,350    r15
R15d  (bfe74c4)    8    sign-off (p) +1.461   0        +1.081, 0       +0.069   0        --    853,594    r15
R16d  (bfe74c4)    8    fix A1 (p)   +1.461   0        --              +0.069   0        0     853,594    r16
R17a  bfe74c4      8    sign-off     +1.461   0        +1.081, 0       +0.069   0        0     853,594    r17
R17b  bfe74c4      8    sign-off B   +1.122 B 0        +1.122, 0       +0.069   0        0     853,594    r17
R17c  bfe74c4      8    sign-off A1  +1.461   0        --              +0.069   0        0     853,594    r17
R17d  bfe74c4      8    sign-off B1  +1.122 B 0        +1.122, 0       +0.069   0        0     853,594    r17
R18a  a8d4e19      8    release A    +1.461   0        +1.081, 0       +0.069   0        0     853,594    r18
R18b  a8d4e19      8    release B    +1.122 B 0        +1.122, 0       +0.069   0        0     853,594    r18
R18c  a8d4e19      8    release A1   +1.461   0        --              +0.069   0        0     853,594    r18
R18d  a8d4e19      8    release B1   +1.122 B 0        +1.122, 0       +0.069   0        0     853,594    r18
R19a  (d0ca74a)    12   routed       +1.373   0        +1.034, 0       +0.118   0        0     1,053,990  r19
R20b  (d0ca74a)    12   route fails  --       --       --              --       0        1,418 --         r20
R20c  (d0ca74a)    12   route fails  --       --       --              --       0        3     --         r20
R20d  (d0ca74a)    12   routed       +1.377   0        +1.038, 0       +0.119   0        0     1,053,954  r20
R21a  (a74b4df)    12   sign-off T   +1.313   0        +0.974, 0       +0.078   0        0     1,053,954  r21
R21b  (a74b4df)    12   sign-off T   +1.313   0        +0.974 B, 0     +0.078   0        0     1,053,954  r21
R23a  (baf3b11)    8    base, 7.142  -0.196 G -6.851   --              --       --       --    853,594    r23
R24a  (78353f8)    8    tree trial   -0.302 G -0.946   --              -0.031   --       --    852,311    r24
R24f  (78353f8)    8    tree trial   -0.302 G -1.042   --              +0.040   --       --    852,358    r24
R25   (a147ed7)    8    routed G     +0.532 G 0        --              +0.107   0        0     862,419    r25
R26   a147ed7      8    sign-off G   +0.536 G 0        --              +0.073   0        0     862,419    r26
R27g  03b268d      8    release G    +0.536 G 0        --              +0.073   0        0     862,419    r27
R29   (5ccb1e9)    8    placed M     +0.616   0        +0.277, 0       -0.70    --       --    792,209    r29
R30b  (5ccb1e9)    8    tree trial M --       --       +0.315, 0       -0.017   --       --    835,147    r30
R30e  (5ccb1e9)    8    tree trial M --       --       +0.315, 0       +0.027   --       --    835,194    r30
R31   (5ccb1e9)    8    routed M     +1.325   0        +0.986, 0       +0.107   0        0     842,854    r31
R32a  (50168e8)    8    sign-off M   +1.313   0        +0.974, 0       +0.069   0        0     842,854    r32
R32b  (50168e8)    8    sign-off M   +1.313   0        +0.974 B, 0     +0.069   0        0     842,854    r32
R33h  1f0d6fa      8    release M    +1.313   0        +0.974 B, 0     +0.069   0        0     842,854    r33
R37h  5b55f99      8    release M    +1.313   0        +0.974 B, 0     +0.069   0        0     842,854    r37
R38a  13b19c3      8    ECO trial    --       --       +1.267 p, 0     +0.103 p --       0     --         r38
R38b  13b19c3      8    ECO routed   --       --       --              --       0        0     --         r38
R39a  0993f00      8    sign-off A2  +1.310   0        --              +0.069   0        0     860,603    r39
R39b  0993f00      8    sign-off B2  +0.971 B 0        +0.971, 0       +0.069   0        --    860,603    r39
R40a  (e8e8b25)    8    routed A3 v1 +1.409   0        +1.070, 0       +0.117   0        --    864,046    r40
R40b  (e8e8b25)    8    routed A3    +1.140   0        +0.801, 0       +0.109   0        --    864,170    r40
R40c  (e8e8b25)    8    sign-off A3  +1.121   0        --              +0.079   0        0     864,170    r40
R40d  5a1cc06      8    sign-off B3  +0.782 B 0        +0.782, 0       +0.079   0        0     864,170    r40
R41a  (a40c76e)    8    sign-off A3  +1.507   0        +1.169 f, 0     +0.079   0        0     862,388    r41
R41b  a40c76e      8    sign-off B3  +1.168 B 0        +1.168, 0       +0.079   0        0     862,388    r41
R41c  a40c76e      8    sign-off G   +0.577 G 0        --              +0.096   0        0     865,398    r41
R41d  a40c76e      12   sign-off T   +1.425   0        +1.086, 0       +0.080   0        0     1,054,698  r41
R41e  a40c76e      8    sign-off M   +1.126   0        +0.787, 0       +0.100   0        0     845,694    r41
R41f  a40c76e      12   sign-off T   +1.425   0        +1.086 B, 0     +0.080   0        0     1,054,698  r41
R41g  a40c76e      8    sign-off M   +1.126   0        +0.787 B, 0     +0.100   0        0     845,694    r41
===== ============ ==== ============ ======== ======== =============== ======== ======== ===== ========== ==========

R02b's 8.511 ns figure is after repair in the stitch stage, and R05a's is its
8.850 ns figure less 0.339 ns, not a run of its own. "sign-off (p)" is a
sign-off run of the slack, clocks and electrical checks alone. A WNS marked
r is the ECO round's own timing at 8.511 ns, and one marked B is sign-off's
at 8.511 ns, revision B's period. R09a's 8.511 ns figure is the flow's. The routed 8.511 ns
figures are the flow's, with a setup margin of 0.339 ns in the repair. The
overflow is that of global routing, and DRC counts the router's checker and
the kit's deck. "fix A1 (p)" is a sign-off run of the frozen, equivalence, structure,
routing, antenna, slack, electrical and placement checks alone on the first
build of revision A1, and R15d's and R17a's 8.511 ns figures are the
flow's. "trial, A" is a whole sign-off run of a trial build in a
scratch configuration, whose routing log was lost, so its overflow is not
given (the routing check passed); R13a's 8.511 ns figure is the flow's.
Rows with 12 taps are the derivative ``icf_t12``, which is placed, repaired
and routed at 8.511 ns. Its routed WNS at 8.850 ns is the 8.511 ns figure
plus 0.339 ns, since the uncertainty and I/O delays stay in ns. "sign-off
T" is the derivative's sign-off, at 8.850 ns in R21a and at 8.511 ns in
R21b (marked B), from one database; R21a's 8.511 ns figure is R21b's.
"route fails" is a route stage that ended with the router's violations. R05c ended with SIGNOFF PASS, with lock not applicable in its
clone, which had no locked limits beside it; lock passes in the project's own
checkout.

Rows marked G are the 140 MHz grade ``icf_f140`` and its start: WNS and
TNS at 7.142 ns with 0.2143 ns of uncertainty. R23a is the routed base of
release 1.2 timed by sign-off at that period; R24a and R24f are the tree
stage before repair, on placement estimates, with the branches from the
probe clock gate alone and with the gate lifted three levels (R24b to R24e
in ``r24_f140_tree_trials.rst`` are trials of the lead alone). R26's hold
is ``shift``'s at the fast corner, ``func``'s being +0.086 ns.

Rows marked M are the eight-macro derivative ``icf_m8``, which is placed,
repaired and routed at 8.511 ns, as ``icf_t12`` is. R29's placed figures
are at both periods with ideal clocks. R30b and R30e are the tree stage
before repair, on placement estimates, with the probe banks' branches from
the probe clock gate alone and with the gate lifted three levels (R30a,
R30c and R30d in ``r30_m8_lead_trials.rst`` stopped in the tree stage).
R31's WNS at 8.850 ns is its 8.511 ns figure plus 0.339 ns. "sign-off M"
is the derivative's sign-off, at 8.850 ns in R32a and at 8.511 ns in R32b
(marked B), from one database. R38a's figures (p) are the placed trial's
at 8.511 ns with placement parasitics, for the patch's endpoints alone, and
R38b counts the router's violations of the route of new and changed nets.
R39a's run passes DRC, which R39b did not run on the same GDS. R40a is
the first version of revision A3, whose take record followed the
synchronized reset alone and failed the bench, and R40b the second; their
figures are the flow's. R40d is B3, round 1 on R40b's database, at
8.511 ns (marked B). R41a to R41g are the sign-off runs of every design
with both resets in step, each laid out again; an 8.511 ns figure marked f
is the flow's. The runs after R41a had only documents of the working tree
ahead of a40c76e.

2 Records
=========

The records are listed in the following table.

======================================== ================================================
Record                                   Subject
======================================== ================================================
``r01_synthesis_taps.rst``               Cell counts at 8, 12 and 16 taps, choice of 8
``r02_trial_placement.rst``              First placements at 12 taps and the RTL fixes
``r03_reset_xprop.rst``                  Unknown scan output after reset, chain ends
``r04_mutants.rst``                      First mutant run and its survivors
``r05_signoff.rst``                      Routed block at 8 taps and the sign-off runs
``r06_core_grid.rst``                    Core Metal5 straps of the power grid
``r07_sram_hold.rst``                    SRAM hold padding and the SRAM clock branches
``r08_eco_round1.rst``                   ECO round 1 of revision B and its trials
``r09_signoff.rst``                      Recorded sign-off of both revisions
``r10_release.rst``                      Release 1.0, both revisions with the release bars
``r11_clock_gate_trials.rst``            Clock gates inferred in synthesis, trial builds
``r13_signoff.rst``                      Recorded sign-off of release 1.1, both revisions
``r14_release.rst``                      Release 1.1, both revisions with the release bars
``r15_spare_base.rst``                   Spare cells and the hold floor of the base
``r16_fix_mapping.rst``                  Error counter fix mapped onto spares, metal only
``r17_signoff.rst``                      Recorded sign-off of release 1.2, four revisions
``r18_release.rst``                      Release 1.2, four revisions with the release bars
``r19_t12_synthesis.rst``                12-tap synthesis, outline and first trial
``r20_t12_closure.rst``                  Closure at 8.511 ns and spare pin access
``r21_t12_signoff.rst``                  Recorded sign-off of the derivative at both periods
``r22_release.rst``                      Release 1.3, every design with the release bars
``r23_f140_start.rst``                   140 MHz grade: the base timed at 7.142 ns, synthesis
``r24_f140_tree_trials.rst``             140 MHz grade: placed trials of the 512x32 lead
``r25_f140_closure.rst``                 140 MHz grade: closure, SRAM leads, own scripts
``r26_f140_signoff.rst``                 Recorded sign-off of the 140 MHz grade
``r27_release.rst``                      Release 1.4, every design with the release bars
``r28_m8_single_port.rst``               Eight-macro derivative: single-port cases, lockstep
                                         comparison and queue unit bench
``r29_m8_synthesis.rst``                 Eight-macro derivative: synthesis, outline, facing bank
``r30_m8_lead_trials.rst``               Eight-macro derivative: placed trials of the 1024x32 lead
``r31_m8_closure.rst``                   Eight-macro derivative: closure, SRAM leads, own scripts
``r32_m8_signoff.rst``                   Recorded sign-off of the eight-macro derivative at both
                                         periods
``r33_release.rst``                      Release 1.5, every design with the release bars
``r34_bench_reach.rst``                  Testbench of release 1.6: buffer A's third bank, the
                                         drop counter's step of two, the queue hold, macro use
``r35_standalone_sdc.rst``               Standalone SDC of every view, mode and corner, checked
                                         at every port
``r36_mutant_survivors.rst``             The four mutant survivors and what was run for each
``r37_release.rst``                      Release 1.6, every design with the release bars
``r38_a2_eco.rst``                       Revision A2's functional ECO on A1's database: patch,
                                         placed trial, route, masks and the trials before it
``r39_a2_b2_signoff.rst``                Sign-off runs of revisions A2 and B2
``r40_a3_reset.rst``                     Revisions A3 and B3, the core reset in step
``r41_resets_in_step.rst``               Both resets in step in every design on main, the
                                         reset crossing check of both resets, and sign-off
``signoff.csv``                          Figures of R17a to R17d, R39a, R39b and R41a to R41g,
                                         written by ``signoff run --record``
``icf_layout.png``                       Revision A1 of R17 with its spares, drawn by
                                         ``make readme-picture``
``icf_a2_layout.png``                    Revision A2 of R38 with its spares
``icf_a3_layout.png``                    Revision A3 of R41 with its spares, drawn by
                                         ``make a3-picture``
``icf_t12_layout.png``                   The derivative of R41 with its spares, drawn by
                                         ``make t12-picture``
``icf_f140_layout.png``                  The 140 MHz grade of R41 with its spares, drawn by
                                         ``make f140-picture``
``icf_m8_layout.png``                    The eight-macro derivative of R41 with its spares,
                                         drawn by ``make m8-picture``
======================================== ================================================
