Runs
====

Each run is made from a clean worktree of the commit named, into its own build folder, at 4 or 8 threads as stated. The attempts of release 1.1 (a2 to a4) ran from copies of the working tree on top of the commit named, with the changes that their records list; a1 reads release 1.0's layout and runs nothing. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs (from c6 on, the SRAM-threshold cells' corner scales of 1.623 at SS and 0.674 at FF) and 30 ps setup uncertainty. Before the clock tree, clocks are ideal. Hold is not repaired before the clock tree. From s1 on, WNS and hold are sign-off's figures over both modes and all corners, and DRC counts router markers. The SRAM Liberty is typical-only, so every slack whose path starts or ends at an SRAM pin, the macros' power and the IR drop computed from it are estimates, and the records say which figures these are. The WNS of s1 and s2 is one of them: its path ends at the action SRAM's address pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p1
     - 8fa5220
     - detailed placement
     - +7.8
     - 0
     - not run
     - not run
     - not run
     - 10,366
     - `p1/record.rst`
   * - l1
     - 037375b
     - clock tree, at LIST_MAX 6, 7, 8
     - +31.5, +35.7, +33.6
     - 0
     - +5.6, +6.2, +5.3
     - not run
     - not run
     - not recorded
     - `l1/record.rst`
   * - s1
     - 01b92c2
     - routed, whole sign-off run (FAIL: gatesim, rtl, power, ir)
     - +53.1
     - 0
     - +7.3
     - 0
     - 0
     - 10,137
     - `s1/record.rst`
   * - s2
     - 0cf2869
     - routed, whole sign-off run (SIGNOFF PASS)
     - +53.1
     - 0
     - +7.3
     - 0
     - 0
     - 10,137
     - `s2/record.rst`
   * - c1
     - 0a91141
     - routed, closure run from a fresh clone, ``make signoff`` (SIGNOFF PASS)
     - +53.1 (estimate)
     - 0
     - +7.3
     - 0
     - 0
     - 10,137
     - `c1/record.rst`
   * - r1
     - d4a8d0b
     - release 1.0 from a fresh clone, ``make signoff`` with ``--release`` (SIGNOFF PASS, nothing open)
     - +53.1 (estimate)
     - 0
     - +7.3
     - 0
     - 0
     - 10,137
     - `r1/record.rst`
   * - a1
     - e7a51f0
     - none: reads r1's layout, netlist and reports for the causes of each instance class
     - +53.1 (r1)
     - 0
     - +7.3 (r1)
     - 0
     - 0
     - 10,137 (r1)
     - `a1/record.rst`
   * - a2
     - 3a22bcf and the fixed outline
     - routed, flow's own report (clock gates in the RTL)
     - +36.6 (flow)
     - 0
     - +8.3 (flow)
     - 0
     - 0
     - 9,607
     - `a2/record.rst`
   * - a3
     - 3a22bcf and working tree
     - routed, flow's own reports (v2 to v4: repair settings, SRAM feeds up the tree); clock tree check fails
     - +68.0 to +78.8 (flow)
     - 0
     - +8.1 to +10.1 (flow)
     - 0
     - 0
     - 9,366 to 9,622
     - `a3/record.rst`
   * - a4
     - 3a22bcf and working tree; candidate 2 is a463b54
     - routed, flow's own reports (v7 to v12, candidates 1 and 2: SRAM feeds by timing, margins)
     - +47.4 to +81.9 (flow); +60.7 for candidate 2
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - 9,346 to 9,385
     - `a4/record.rst`
   * - c2
     - 623b039
     - routed, closure run of release 1.1 from a fresh clone, ``make signoff`` with ``--record`` (SIGNOFF PASS); hold below release 1.0's
     - +70.4
     - 0
     - +1.1 (estimate)
     - 0
     - 0
     - 9,382
     - `c2/record.rst`
   * - r2
     - bb7d231
     - release run from a fresh clone of c2's flow, ``make signoff`` with ``--release`` (SIGNOFF PASS, nothing open, record 18 of 18); layout byte for byte c2's
     - +70.4
     - 0
     - +1.1 (estimate)
     - 0
     - 0
     - 9,382
     - `r2/record.rst`
   * - r3
     - c20b49b
     - release 1.1 from a fresh clone, ``make signoff`` with ``--release`` (SIGNOFF PASS, nothing open, record 18 of 18)
     - +67.2 (estimate)
     - 0
     - +7.7 (estimate)
     - 0
     - 0
     - 9,396
     - `r3/record.rst`
   * - h1
     - 0825392 and working tree (release 1.1.1's flow)
     - none new: r3's layout, rebuilt from the clock tree byte for byte; hand-off views, models against flat timing, SPEF against sign-off's, clock tree check on sign-off's extraction
     - +67.2 (r3)
     - 0
     - +7.7 (r3)
     - 0
     - 0
     - 9,396 (r3)
     - `h1/record.rst`
   * - c3
     - c20b49b (r3's clone and build)
     - record run on release 1.1's layout, ``signoff run --record`` (SIGNOFF PASS, 29 checks); renewed ``runs/signoff.csv``
     - +67.2 (estimate)
     - 0
     - +7.7 (estimate)
     - 0
     - 0
     - 9,396
     - `c3/record.rst`
   * - r4
     - 061bfe6
     - release 1.1.1 from a fresh clone, ``make signoff`` with ``--release`` (SIGNOFF PASS, nothing open, record 18 of 18, faults 10 of 10); layout byte for byte r3's
     - +67.2 (estimate)
     - 0
     - +7.7 (estimate)
     - 0
     - 0
     - 9,396
     - `r4/record.rst`
   * - h2
     - 07f8ea6 and working tree (release 1.1.2's hand-off)
     - none new: release 1.1.1's layout rebuilt at 8 threads, final report equal to r4's; hand-off constraints of releases 1.1.1 and 1.1.2 timed against our own, port by port
     - +67.2 (r4)
     - 0
     - +7.7 (r4)
     - 0
     - 0
     - 9,396 (r4)
     - `h2/record.rst`
   * - g1
     - 07f8ea6 and the trial's change (833 ps, route stage's threshold lifted)
     - final, not signed off: the present RTL and flow at 833 ps; deficit by class
     - +52.8 (flow; +59.6 at SS alone)
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - 9,387
     - `g1/record.rst`
   * - r5
     - d65c69c
     - release 1.1.2, SIGNOFF PASS with ``--release``
     - +67.2 (est.)
     - 0
     - +7.7 (est.)
     - 0
     - 0
     - 9,396
     - `r5/record.rst`
   * - c4
     - 543f676
     - 1.2 GHz grade: hand-off, then stopped by the clock tree check (insertion 360.0 ps)
     - +52.8 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - 9,387
     - `c4/record.rst`
   * - c5
     - 33ea5be
     - 1.2 GHz grade, sign-off with ``--record``: every check passed but one planted fault
     - +54.2
     - 0
     - +7.4 (est.)
     - 0
     - 0
     - 9,430
     - `c5/record.rst`
   * - r6
     - b7977c6
     - release 1.2, 1.1 GHz grade, SIGNOFF PASS with ``--release``
     - +67.2 (est.)
     - 0
     - +7.7 (est.)
     - 0
     - 0
     - 9,396
     - `r6/record.rst`
   * - r7
     - b7977c6
     - release 1.2, 1.2 GHz grade, SIGNOFF PASS with ``--release``
     - +54.2
     - 0
     - +7.4 (est.)
     - 0
     - 0
     - 9,430
     - `r7/record.rst`
   * - m1
     - 1a50443
     - SRAM corner margin on release 1.2's layouts (no layout run)
     - -34.9 and -58.3 under the SRAM-threshold scale (est.)
     - not run
     - +8.1 and +7.6 (est.)
     - not run
     - not run
     - 9,396 and 9,430
     - `m1/record.rst`
   * - c6
     - e675785 and changes
     - both grades to the final layout with the SRAM scales in the constraints (flow timing)
     - +63.2 and +29.4 (flow)
     - 0
     - +8.1 and +8.2 (flow)
     - 0
     - 0
     - 9,478 and 9,546
     - `c6/record.rst`
   * - c7
     - 6252ca9
     - both grades, sign-off with ``--record`` (whole run at 1.1 GHz: every check passed but one planted fault; figure checks at 1.2 GHz)
     - +69.9 and +15.3 (est.)
     - 0
     - +8.1 and +7.6 (est.)
     - 0
     - 0
     - 9,521 and 9,516
     - `c7/record.rst`
   * - r8
     - dc9854a
     - release 1.3, 1.1 GHz grade, SIGNOFF PASS with ``--release``
     - +69.9 (est.)
     - 0
     - +8.1
     - 0
     - 0
     - 9,521
     - `r8/record.rst`
   * - r9
     - dc9854a
     - release 1.3, 1.2 GHz grade, SIGNOFF PASS with ``--release``
     - +15.3 (est.)
     - 0
     - +7.6 (est.)
     - 0
     - 0
     - 9,516
     - `r9/record.rst`
   * - c8
     - c3a2e42
     - release 1.4's ECO of both grades, sign-off with ``--record``, SIGNOFF PASS
     - +69.9 and +15.3 (est.)
     - 0
     - +8.1 and +7.6 (est.)
     - 0
     - 0
     - 9,521 and 9,516
     - `c8/record.rst`
   * - r10
     - 80fc442
     - release 1.4, 1.1 GHz grade, the ECO layout, SIGNOFF PASS with ``--release``
     - +69.9 (est.)
     - 0
     - +8.1
     - 0
     - 0
     - 9,521
     - `r10/record.rst`
   * - r11
     - 80fc442
     - release 1.4, 1.2 GHz grade, the ECO layout, SIGNOFF PASS with ``--release``
     - +15.3 (est.)
     - 0
     - +7.6 (est.)
     - 0
     - 0
     - 9,516
     - `r11/record.rst`
   * - c9
     - b2950d8
     - release 2.0's layouts of both grades and their trials; record runs, SIGNOFF PASS in each grade (1.1 GHz; 1.2 GHz)
     - +76.3; +15.2 (est.)
     - 0
     - +7.4; +8.1
     - 0
     - 0
     - 9,496; 9,509
     - `c9/record.rst`
   * - r12
     - c445b38
     - release 2.0, 1.1 GHz grade, SIGNOFF PASS with ``--release``
     - +76.3
     - 0
     - +7.4
     - 0
     - 0
     - 9,496
     - `r12/record.rst`
   * - r13
     - c445b38
     - release 2.0, 1.2 GHz grade, SIGNOFF PASS with ``--release``
     - +15.2 (est.)
     - 0
     - +8.1
     - 0
     - 0
     - 9,509
     - `r13/record.rst`
   * - c10
     - 1b391fb
     - release 2.0's layouts rebuilt and release 1.4's rebuilt, under the corrected clock tree check; trials t1 to t3
       of both grades (not released); power and IR drop of the 1.2 GHz grade
     - t3: +76.7; +34.4 (flow's figures)
     - t3: 0
     - t3: +8.1; +8.1 (flow's figures)
     - not recorded
     - 0 router markers in every trial
     - t3: 9,471; 9,496
     - `c10/record.rst`
   * - c11
     - 8d490a3, c6f5ba3
     - release 2.1's layouts of both grades, record runs of the sign-off command (``--record`` with the groups that
       give the recorded figures); release 2.0's layouts rebuilt for the decap count
     - +77.4 (est.); +31.1 (est.)
     - 0
     - +7.8; +7.7
     - 0
     - 0
     - 9,443; 9,448
     - `c11/record.rst`
   * - r14
     - 8d490a3
     - release 2.1, 1.1 GHz grade, SIGNOFF FAIL with ``--release`` (clock slew at TT, fault check)
     - +78.0 (est.)
     - 0
     - +8.1
     - 0
     - 0
     - 9,433
     - `c11/record.rst`
   * - r15
     - 8d490a3
     - release 2.1, 1.2 GHz grade, SIGNOFF PASS with ``--release``
     - +31.1 (est.)
     - 0
     - +7.7
     - 0
     - 0
     - 9,448
     - `c11/record.rst`
   * - r16
     - cebe7f5
     - release 2.1, 1.1 GHz grade, SIGNOFF PASS with ``--release``
     - +77.4 (est.)
     - 0
     - +7.8
     - 0
     - 0
     - 9,443
     - `r16/record.rst`
   * - r17
     - cebe7f5
     - release 2.1, 1.2 GHz grade, SIGNOFF PASS with ``--release`` (its first attempt killed for memory)
     - +31.1 (est.)
     - 0
     - +7.7
     - 0
     - 0
     - 9,448
     - `r17/record.rst`
