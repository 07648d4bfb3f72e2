c10: the clock tree check's port registers, and three attempts at the 1.2 GHz setup and instance targets
=========================================================================================================

Release 2.0's layouts are unchanged: ``make base`` at ``THREADS=8`` rebuilt both grades from 692b217 and found the
hashes of ``flow/base_1100.sha256`` and ``flow/base_1200.sha256``. Everything below was measured on those
rebuilds, on a rebuild of release 1.4 and on three trials, each in a build folder of its own at ``THREADS=8``. No
layout and no flow file of release 2.0 changed; the trials' flow changes are kept here as ``trial_t1.patch`` to
``trial_t3.patch`` (``git diff`` against 692b217, which 1b391fb leaves as it is in ``flow/``).

The clock tree check's port registers
-------------------------------------

Reading why trial t1 gave every SRAM the port register target found a defect in the check's search for port
registers, and the same one in the clock tree stage. Both walk the layout's nets from each west and east port and
stop at registers, which they look up by name. The names of the registers came from the timer, which writes a bus
index as ``staging_copy[101]``, while the layout escapes the brackets (``staging_copy\[101\]``). No register of a
bus matched, so the search walked through them into later stages, and the check measured the window over 85 cells
in each grade, those with no bracket in their names: six SRAMs (the FIFO's four and the two tables) and 79
registers. Only 20 of the 85 are port registers; the rest, synchronizers, counters and the reset controllers among
them, lie behind a register (the old check, 692b217, run again on the 1.2 GHz layout of release 2.0, and its set
compared with the corrected one). The clock tree stage, which adds the SRAMs by the layout's names, worked on 93
cells with all fourteen SRAMs among them. The figures that the records and the integration notes gave for the
window and for the port registers' insertion, release 1.4's and release 2.0's, come from the check's set.

The old check read a largest offset of 15.7 ps (1.1 GHz) and 10.9 ps (1.2 GHz) at SS on that set. The check
(1b391fb) now takes the timer's registers through the layout's names, stops at every register of either clock, at
the SRAMs and at clock nets, and finds 1,132 port registers in each grade, of which one SRAM, the action table's,
as the plan says. A planted fault (``port_register_window.patch``) hangs the ``in_ready`` register behind four
clock buffers at the clock tree stage; ``make check-clock-tree CLOCK_STAGE=cts`` then reports it 107.3 ps from the
mean at SS and fails, and passes on the stage without the patch (largest offset 18.6 ps on the placement
estimate). Both configurations list the fault. ``signoff run ... --only faults`` on each grade first failed it,
since its copy of the project had no clock tree stage DEF for the run without the fault; with the stage's files
among the fault's needs (7c00ad3) both grades caught 19 of 19 planted faults (``faults_1100.txt``,
``faults_1200.txt``). Sign-off's own ``clocks`` check, which finds port registers by itself, passed in release
2.0's record and release runs (c9, r12 and r13: 16 of 16 items).

.. list-table:: Port registers' clock arrival, corrected check, on the extraction that sign-off uses
   :header-rows: 1

   * - Grade, corner
     - Release 1.4: earliest to latest (mean), largest offset
     - Release 2.0: earliest to latest (mean), largest offset
   * - 1.1 GHz, SS
     - 271.7 to 309.8 ps (287.5), 22.2 ps
     - 267.2 to 292.3 ps (279.6), 12.7 ps
   * - 1.1 GHz, FF
     - 141.9 to 165.7 ps (151.3), 14.5 ps
     - 138.9 to 158.3 ps (150.3), 11.4 ps
   * - 1.2 GHz, SS
     - 272.0 to 320.9 ps (297.1), 25.1 ps
     - 255.7 to 282.3 ps (265.4), 16.9 ps
   * - 1.2 GHz, FF
     - 150.7 to 176.0 ps (162.8), 13.2 ps
     - 132.4 to 153.9 ps (141.3), 12.6 ps

Release 1.4's figures are from a rebuild of its commit 80fc442 (``make eco-layout`` per grade at ``THREADS=8``),
whose release 1.3 base matched ``flow/base_GRADE.sha256`` of that commit byte for byte, with the corrected check
of 1b391fb run on the ECO's final layout. That rebuild also read release 1.4's core insertion as recorded (271.7
to 342.2 ps at 1.1 GHz and 272.0 to 333.2 ps at 1.2 GHz, skew 70.4 and 61.3 ps). The integration notes now give
these tables.

The clock tree stage (``flow/cts.tcl``) has the same lookup. Its step that pulls port registers towards their mean
acted on the wrong set in every release since the step came in (release 1.3), and it took all fourteen SRAMs for
port registers. Release 2.0's layouts are within the window anyway (table above), so the step stays as it is in
release 2.0, whose layouts a fix would change; the fix is in trial t2 and is open for the next all-layer revision.

Attempts at the 1.2 GHz setup target and the instance target
------------------------------------------------------------

Release 2.0's 1.2 GHz grade reads +15.2 ps at SS in sign-off, against +30 ps, and the grades hold 50,375 and
50,252 logic instances, against 50,000. Before these trials, the paths and the hold padding of both layouts were
read on the flow's extraction, one corner to a session:

- The worst path, ``in_action[9]`` into the action SRAM's address, carries four HB3 cells, 242 ps at SS. At FF
  its hold reads +27.0 ps, so one of the four is more than the hold needs. Three of them came at the clock tree
  stage, on the placement estimate, and the fourth at the route stage, on the global route's.
- The next path, ``in_length[0]`` through eleven cells into the ``in_ready`` register, reads +25.9 ps.
- Most SRAMs' clock pins arrive after the registers' mean (10 of 14 at 1.1 GHz, 12 of 14 at 1.2 GHz), by up
  to 20 ps at SS and 15 ps at FF, against the stage's target of 5 ps ahead: for the pool SRAMs, none of the
  twelve feed nets nearest the pin reaches it by the target. Hold padding
  whose last cell drives an SRAM input makes 735 of the 3,042 padding cells at 1.1 GHz and 445 of 2,657 at
  1.2 GHz, most of them on the FIFO's even SRAMs and the template table, whose write data have over 190 ps of
  setup to spare. The FIFO's odd SRAMs, clocked 5 ps ahead of the mean at FF, need none on their write data.
- Only 80 to 87 padding cells in each grade have hold to spare for their whole delay at FF and SS in both modes.
- The flow's timer reads the input paths against a reference arrival of 258.9 ps at SS, where a session with
  the slow corner alone reads 265.8 ps (the ``in_ready`` path of t3: +34.4 ps against +27.5 ps). With both
  corners loaded, the reference register's arrival that the input delays count from is not the slow corner's
  alone, so every repair of the flow sees the input paths 6.9 ps better than a session with the slow corner alone,
  as sign-off times, does.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result, flow's figures (logic instances are the final count less the 1,072 spare cells)
   * - t1
     - SRAM clock feeds also from the nets above the feed level; SRAMs not at a port 20 ps ahead of the
       registers' mean, port SRAMs 10 ps ahead of the port registers' mean. The search above took all fourteen
       SRAMs for port registers, so all got the 10 ps target
     - 1.1 GHz: +77.4 ps, 50,610 logic instances (3,327 padding cells). 1.2 GHz: +29.5 ps, 49,776. Against the
       registers' mean, the extraction put the pool SRAMs, fed from 83 to 137 um away, up to 27 ps later than
       the placement estimate that chose their feeds, so they still arrived up to 17 ps after the mean at SS
   * - t2
     - t1 with the port register search fixed in the clock tree stage: only the action SRAM is a port
       register
     - 1.1 GHz: +78.9 ps, 50,114. 1.2 GHz: +30.8 ps routed, then the ECO round's reroute detoured FIFO
       read-data nets to -51.7 ps, with 50 slew misses left after the scan shift round; the action SRAM found no
       feed nearer its target than 266.5 ps against 250.2 ps
   * - t3
     - release 2.0's flow, and at the ECO stage, on the extraction, padding cells that fit their chain's surplus
       at the hold margin plus 2 ps are removed and the rest tried at smaller HB cells
     - 1.1 GHz: +76.7 ps, 50,329 (57 removed, 906 resized). 1.2 GHz: +34.4 ps, 50,230 (81 removed, 662
       resized); with the slow corner alone, ``in_action[9]`` +52.6 ps (from +13.9 ps, one HB3 cell resized
       to HB1) and ``in_ready`` +27.5 ps, the worst

None of the three meets both targets in both grades. t3 takes the action SRAM's path off the top and leaves the
``in_ready`` path, an input path that the flow's two-corner timing reads 6.9 ps better than the slow corner alone;
t1 and t2 leave the SRAM clocks where the estimate misplaces them; the hold repair pads again what t3 removes, so
the instance count moves by 46 and 22. What limits both targets, and what the next all-layer revision would take
up: timing the input paths with the slow corner alone in the flow's repair, the surplus padding step of t3, and an
SRAM clock feed chosen on an estimate that matches the extraction of long feeds. The targets stay open.

IR drop of the 1.2 GHz grade
----------------------------

``signoff run signoff/tredegar_sre_1200.toml --only power,ir`` on the rebuilt 1.2 GHz layout of release 2.0 read
129.2 mW and the same drops as the record run: 2.28% on VSS (16.0 mV at ``load_slew62321``, x 124.4 um, y 6.5 um)
and 2.09% on VDD (14.6 mV at ``load_slew62344``, x 122.2 um, y 2.4 um). Its voltage map and the instance powers
that it wrote give the cause. The worst nodes lie at the east end of the first two rows of the channel between the
FIFO's even SRAMs on the south edge, against ``u_fifo.u_even_hi`` at x 126.7 um, whose 7.4 mW enters the same grid
beside them. The region from x 100 to 126 um and y 0 to 10 um holds 224 buffers of the repair steps (117 slew
repair buffers, 64 setup rebuffers, 25 wire repeaters and 18 cells of the setup repair's remap step), and its two
10 by 5 um tiles draw 0.385 and 0.370 mW of logic power, the two highest in the block, against a mean of 0.021 mW
and a 99th percentile of 0.165 mW. The drop is local: the mean over that 20 by 10 um tile is 10.1 mV, and no other
tile's mean exceeds 6.2 mV. The grid there is the block's regular one (VSS straps on M5 every 5.12 um, at x 121.5
and 126.7 um, and M6 at y 2.7 and 12.9 um). The drop stays under the 3% limit; spreading that buffer pile, by a
placement blockage or padding in the channel, is left to the next all-layer revision.

CI
--

A fresh clone of 7c00ad3, with ``build/`` empty and an empty HOME, ran ``.ci/run`` to exit 0 in 13 minutes (the
ring control copy failing as it must). The commits after it change records and documents only.
