c9: release 2.0's layouts of both grades, with the trials that led to them
==========================================================================

The layout commit is b85b6be, with the ECO stage's slew round of 79457d2; b2950d8 changes a comment only. The
trials below ran in build folders of their own at ``THREADS=8``, which were not kept.

The record runs took a fresh clone of b2950d8 with ``build/`` linked to an empty cache folder and the lock beside
it. Both grades' flows ran side by side and rebuilt trial b6: ``make base`` found the ECO base hashes that b6 had
written into ``flow/base_1100.sha256`` and ``flow/base_1200.sha256``. A first ``make signoff
SIGNOFF_FLAGS="--release --record"`` stopped at the sign-off command, which refuses the two together (a release
compares its figures with the record, so the record comes from a run of its own). ``make signoff
SIGNOFF_FLAGS=--record`` then ran in the same clone for each grade, the 1.2 GHz one starting while the 1.1 GHz
one ran its planted faults; nothing of the layout was rebuilt. These runs wrote both grades' rows of
``runs/signoff.csv``; their verdicts, own checks and planted faults are in ``signoff_verdicts_GRADE.txt``,
``own_checks_GRADE.txt`` and ``faults_GRADE.txt``. Release runs r12 and r13 then repeated everything with
``--release`` from a fresh clone of the commit that holds these rows.

Trials
------

Each trial ran the whole flow of both grades, or of the grade named, in a build folder of its own. Figures are
the flow's own, on the final stage's extraction, and the clock tree check's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - b0
     - release 1.4's flow on the folded RTL
     - 1.1 GHz: insertion 293.4 to 350.1 ps at SS, over 350; the tree builder read 282.1 to 302.2 ps. The latest
       sink, ``u_header_queue.g_group[0].select_q[2]``, sat behind three buffer levels that the builder added to
       meet the gated branches, on a path from the root at the north edge down to y 75.7 um, back up to y 127.8 um
       and down again. 1.2 GHz: 272.0 to 333.3 ps
   * - e1
     - the kit's extraction rules for the tree builder's estimates
     - 256.7 to 317.7 ps (skew 61.1) and 278.5 to 324.0 ps (45.5); setup +67.2 and +17.5 ps
   * - e2
     - e1 and clock gate copies
     - 255.2 to 294.3 ps (39.1) and 256.9 to 298.9 ps (42.0); setup +72.8 and +33.9 ps; ``out_ready`` into the
       egress gates +97.1 and +33.9 ps; logic instances 49,550 and 50,035
   * - e3
     - e2 and a placement region for the whole egress unit east of x 300 um
     - 1.2 GHz: global route -112.4 ps, overflow 10,236 beside the pool SRAMs; the route stage stopped
   * - e4
     - e2 and a region for the four egress gates beside ``out_ready``
     - 1.2 GHz: the enable path four cells and +81.6 ps, but insertion 328.3 to 376.4 ps, over 350; setup +16.4 ps
   * - e5
     - e4's gates and a region for the 512 output registers, overlapping
     - detailed placement failed on the two gates (DPL-0036)
   * - e6
     - e2 and a region for the 512 output registers alone, east of x 318 um
     - 1.1 GHz: global route -134.0 ps; the route stage stopped
   * - b1
     - e2, inverter pairs removed before placement, the setup repair's plain hold padding removed
     - 1.1 GHz setup +63.6 ps. 1.2 GHz: +41.8 ps routed, -46.1 ps after the ECO round, on a FIFO read-data net that
       the round's reroute detoured (a BUFx3 at 229 ps)
   * - b2
     - b1, a second ECO round on a setup miss, ECO margin 75 ps at 1.1 GHz
     - 1.1 GHz: +75.0 ps, 49,484 logic instances, 7 plain buffers left as hold padding, HB cells that the setup
       repair had resized. 1.2 GHz: the first round at a 60 ps margin changed 777 cells and rerouted 3,299 nets,
       -55.6 ps before the second round and -12.5 ps after it
   * - b3
     - plain buffers barred in hold repair, all plain hold padding removed behind the setup repair, ECO margin
       40 ps at 1.2 GHz, the kit count independent of placement
     - 1.1 GHz: +75.4 ps, 297.9 ps, no plain hold padding, 50,440 logic instances
   * - b4
     - b3 without the bar in hold repair
     - 1.1 GHz: +75.6 ps, 259.6 to 298.0 ps, 50,375 logic instances, no plain hold padding. 1.2 GHz: +20.8 ps,
       249.7 to 286.4 ps, 50,251, no plain hold padding
   * - b5
     - b4, removing only the padding that the setup repair added
     - 1.1 GHz: +74.7 ps, 50,422, 3 plain buffers; 1.2 GHz: +20.5 ps, 50,274, 43 plain buffers. Not taken
   * - b6 (this layout)
     - b4, the ECO stage's scan shift round also repairing slew with ``scan_en`` free (79457d2)
     - 1.1 GHz: b4's layout unchanged. 1.2 GHz: the two SE pins of clock gate copies that had read 355.9 ps of
       slew against 320 ps at 1.2 GHz repaired; setup +20.8 ps at SS on the
       final stage's extraction, 50,252 logic instances

Section items, cause and fix
----------------------------

Core clock insertion. The clock paths of the latest sinks (``make clock-sinks``) and the arrival at every clock
gate, on the clock tree check's extraction, gave two causes. The tree builder timed wires with the clock wire value
of M5 alone and read the 1.1 GHz tree of b0 48 ps short of the extraction at the latest sink: the branches that it
had lengthened on purpose to meet the gated ones came out latest. And the gated branches set the latency, since a
header queue entry's gate clocks 1,123 registers spread over 200 by 150 um, and the tree reaches such a gate 130 to
180 ps ahead of its registers. The builder now takes the kit's extraction rules for its estimates and may copy clock
gates (the ``clock_tree_estimates`` and ``clock_tree_options`` hooks). The clock tree pictures
(``clock_tree_1100.png``, ``clock_tree_1200.png``) mark the sinks within 5 ps of the latest.

``out_ready`` into the egress clock gates. The pin is at the north-east corner, the output registers that the gates
clock spread from x 117 to 334 um, and the tree reaches the gates 130 to 170 ps ahead of their registers, so the
enable path has the least time of any input. The gate copies put a copy of each output gate among its registers,
which shortens the 1.2 GHz path to four cells. Trials e3, e4 and e6 tried to keep the gates by the pin or the
registers by their pins: each failed on routing or on insertion. The gates still sit high in the tree.

Setup at SS at 1.2 GHz. The worst path is ``in_action`` into the action SRAM's address: an input buffer, four HB3
cells (240 ps at SS) for the SRAM's 50 ps input hold, and the address mux. The shorter tree gives the input more of
the cycle; the figure moves with the hold cells that each layout needs, +33.9 ps in e2 and +20.8 ps in b4.

Hold padding. The setup repair pads its own hold misses with plain buffers, since the HB cells are barred during
it, and it resizes HB cells on its paths into plain buffers. The first are removed behind the setup repair and the
ends padded again with HB cells by the hold repair that follows; in b4 all plain padding was removed there, and no
plain buffer pads hold in either grade. Barring the plain buffers in hold repair as well (b3) changed nothing that
b4 did not. The hold repair with the HB cells freed still resizes a few buffers of other steps into HB cells (1 at
1.1 GHz, 3 at 1.2 GHz).

Logic instances. Inverter pairs go before placement (71 and 84 pairs). The plan's Instance ledger section gives
what else was measured. The count moves by several hundred between layouts that differ in little but the places
of the spare kits, and b6 holds 50,375 and 50,252.
