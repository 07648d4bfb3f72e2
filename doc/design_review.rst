Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part in it, and they worked concrete cases through it by reading. A second review of the same kind followed. Every fault they could show is below with its fix and the test or run that covers it. Runs are the testbench's ``+test`` names. Severity is high where packets or table writes are lost or the latency bound breaks, medium where a rule or budget is missed, low where a corner case misbehaves.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Without pacing, 64-byte packets with two-segment lists (H = 80, three output beats) taken every second cycle leave at 9, 12, 15 cycles and so on, so the sixth packet sees 14 cycles and latency grows until the queues fill.
     - high
     - The action table is addressed from the port, T is known in cycle 1, and the ingress holds a sop back until the owed beats allow it. LAT is 8.
     - every run with ``out_ready`` high asserts LAT on every packet (workload, lists, errors, tables); under backpressure no sop is taken while more than LAT beats are owed (random); the spread goal
   * - R2
     - Four header queue entries against a credit loop of 8 to 9 cycles give 0.89 beats per cycle for H = 80 and P = 40.
     - high
     - Five entries, ``ceil(loop/2)``; timing stages go after the queue.
     - workload reaches ``beats_per_cycle`` 1.0 with 400 two-beat packets (H = 80, P up to 48), beats exactly T apart
   * - R3
     - Compressed lists of 5 to 8 with P up to 48 keep the pool reading every cycle, and a ring write that held the next lookup made an accepted packet late.
     - medium
     - A table request uses free SRAM cycles and, failing that, a gap in ``in_ready`` before a sop. A pool write goes to the macro that the read leaves idle.
     - tables (compressed lists of 5 and 6 with P up to 48, writes to every table in traffic), with LAT asserted on every packet and one output beat every cycle across template and action writes
   * - R4
     - p = 2045 with L = 4 needs entry 2048, which a 9-bit row turns into entry 0.
     - low
     - ``p + L > 2048`` is an action error.
     - errors (p = 2045, L = 4 dropped and counted; p = 2044, L = 4 sent)
   * - R5
     - The timing table put the FIFO read in a write slot.
     - low
     - Write and read slots alternate on a free-running slot bit; the read buffer absorbs the phase.
     - workload and lists (every packet on time)
   * - R6
     - A core reset with a request open cleared the acknowledge, so the ring took the write as done; a ring reset while the core answered flipped the request toggle and made the core perform a write nobody issued.
     - high
     - Each reset is passed to the other domain and clears the handshake on both sides; the core copies a request on its toggle; the ring sets dropped for an open request.
     - core_reset, ring_reset and mix (pending write, read-back, status bits)
   * - R7
     - A ring reset released between a command word and its data word made the node take the data word as a command, and every later frame one word out of step.
     - high
     - Frames are separated by an idle cycle, a command is taken only after one, a command without its data word is dropped, and a node waits for an idle cycle after reset.
     - ring_reset (release mid-frame, then a frame at once)
   * - R8
     - With asynchronous assertion and synchronous action, a beat could be taken by logic already in reset.
     - medium
     - Both reset edges are synchronized, and the port registers see the reset one edge ahead, so they are low in exactly the reset cycles.
     - assertion in every run that no port transfers in a reset cycle; core_reset, ring_reset, pulses and mix
   * - R9
     - After a core reset in mid-packet the ingress opened a packet on a middle beat with a random action and length.
     - medium
     - After reset the ingress discards beats until ``in_sop``; an open output packet is cut without ``out_eop``.
     - core_reset (on an input and on an output packet)
   * - R10
     - 46,000 synthesized cells with hold and clock buffers leave no room for repair within 50,000 placed instances.
     - high
     - An instance ledger in the plan; ``LIST_MAX`` is set from the first placement's count.
     - trial netlist run record with the ledger
   * - R11
     - A FIFO row of 175 um leaves 21 um channels at 68% density.
     - medium
     - The FIFO row runs from x 60 to 255 with 30 um channels.
     - first placement and its congestion map
   * - R12
     - 80 ps of skew lets the east port registers sit 42 ps from the mean, outside the 30 ps window.
     - medium
     - Port registers within 30 ps of their mean, fed from one trunk level.
     - own skew script and sign-off's clocks check
   * - R13
     - Buses were said to cross the action table on M5 to M7, but M5 and M7 are vertical.
     - low
     - M6 alone crosses it, with narrow M6 straps over it.
     - global route congestion over the action table
   * - R14
     - Clock gates and full adders have three inputs, so a pin count cannot find them for the padding rule.
     - low
     - Cells are found from the Liberty's scan and clock-gating attributes, the adder function and the input count.
     - rule script, seen to fail on a layout with one padding removed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - H = 64 and P = 640 (T = 11) offered back to back, ``out_ready`` low in cycles 20 to 29: the "T after the previous sop" rule keeps every later packet at 18 cycles of latency for as long as traffic is continuous, and each stall adds more.
     - high
     - A sop waits until at most LAT output beats of earlier packets are owed, counted from the transfers at the east port.
     - stall (latency back at 8 after the burst)
   * - S2
     - A core reset of four cycles between two ring edges, with the ring's request toggle at 1: the core clears its copy to 0, then takes the toggle as a new request and writes half-loaded staging words.
     - high
     - A domain leaves reset only after the other domain has answered its reset request twice, low and then high, having cleared its handshake registers.
     - pulses (one-cycle core reset pulses with the toggle at 1)
   * - S3
     - A table command during a core reset, or just after it while the ring's copy of the reset is still high, had no defined outcome.
     - medium
     - While the ring sees the core in reset, every table or snapshot command completes at once with dropped set and busy clear.
     - pulses and core_reset (commands issued in reset)

Release 1.1 review
------------------

Release 1.1 gates the clocks of the enabled register groups, moves each SRAM's clock feed to a timed choice and fixes the outline. The changed plan went, with the requirements alone, to one reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A core reset arrives while ``out_valid`` is high and ``out_ready`` low. If ``out_valid`` sat behind the output register's gate, whose enable has no reset term, it would stay high into the reset cycles and a beat could transfer in reset.
     - high
     - The plan now states that valid and handshake flags, counters and the port registers ``in_ready``, ``out_valid`` and ``ring_out_valid`` stay on the ungated clock. In the RTL only the egress data and field registers are gated; ``out_valid`` keeps its ``rst_next`` clear on ``clk``.
     - the RTL (``sre_egress``); every bench run that asserts no transfer in a reset cycle, core_reset and pulses; four-state reset simulation
   * - G2
     - The rule of at most about 256 bits behind a gate does not hold for the header queue entries (1,152 bits), the FIFO staging buffers and the ingress gather register (512 bits), so the gate count read from the rule is wrong.
     - medium
     - The plan limits the rule to the gates added for release 1.1 and names the release 1.0 gates that keep one gate each, with the tree builder's buffers behind them.
     - clock tree check on the routed layout (insertion, skew, port registers)
   * - G3
     - A gate puts one more stage in front of its flops, which raises insertion and can move the gated east output registers away from the ungated west port registers by more than the 30 ps window.
     - medium
     - No change to the plan's budgets; the tree builder balances the gated branches, and the routed layout is measured against the 350 ps cap, the 80 ps skew and the port register window.
     - clock tree check on the routed layout of each run
   * - G4
     - The SRAM lead was given as 20 ps in one place and 5 ps in another, and a choice among nets cannot set it exactly. A lead taken from a net that feeds clock gates can reach a whole gate stage and break the port register window of the SRAMs that the ports reach.
     - medium
     - One rule: the feed nearest to 5 ps ahead of the registers' mean at SS, never more than 10 ps ahead by the placement estimate, among the twelve nearest feeds. The plan names the six SRAMs that are port registers and gives the extracted lead and its FF share.
     - clock tree check on the routed layout, which includes all 14 SRAM clock pins in skew and the six port SRAMs in the window
   * - G5
     - The budget of a gate enable that starts at a port was named as the 360 ps input delay, which is the external part only.
     - low
     - The plan derives the internal budget at SS (period less input delay, uncertainty, gate setup, the gate's lead and derate).
     - sign-off's clock gating checks in both modes at SS, TT and FF

Hand-off review
---------------

Cases found in the hand-off views after their release, with the run that showed them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.1.1's hand-off constraints added the mean register arrival to every port budget, outputs included. With ``-reference_pin`` the outside register captures an output at the reference pin's arrival, so on the ideal clock that arrival must come off the budget. The file asked every east output and ``in_ready`` to arrive 137.6 ps after the ideal edge at SS (741.4 ps written for a 450 ps budget), and 537 of the 555 outputs read below 0 under it, down to -456.7 ps, against +81.5 ps under our own constraints. At FF the output hold budgets were up to 340.0 ps optimistic (record h2).
     - medium
     - Outputs subtract the reference arrival that captures them (early at SS for ``-max``, late at FF for ``-min``) and inputs add the one that launches them (late at SS, early at FF), from the reference pin itself rather than the mean, each corner in a session of its own. Release 1.1.2.
     - the port budget check of ``make handoff`` (every port's setup slack at SS and hold slack at FF within 0.2 ps of the mode's own constraints) and the planted fault ``handoff_budgets``

1.2 GHz grade review
--------------------

The 1.2 GHz grade builds the same RTL at 833 ps with the same flow. Its review looked for what a second grade breaks in the flow and the release, and the trial g1 ran the present RTL and flow at 833 ps before any change. No RTL was changed for the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Settings chosen at 909 ps stop a sound attempt at 833 ps. The route stage starts detailed routing only when global route reads at least -18 ps (2% of 909 ps). At 833 ps global route read -64.2 ps, set by one FIFO write-data net that global route detoured to 465 um around the congestion at the FIFO pin edge, and the same layout read +36.5 ps routed and +52.8 ps after the ECO (record g1).
     - medium
     - The grade's settings file sets the threshold to -83 ps, a tenth of its period, below the 47 ps (909 ps) and 101 ps (833 ps) by which global route read pessimistic. The ECO margins were read again against g1's figures and kept, each with its reason in the file.
     - the route stage of every 1.2 GHz run (records g1, c4 and c5, release run r7)
   * - F2
     - A grade with rows on ``signoff/pending`` cannot pass with ``--release``, and a release that ran one grade only would leave the other unsigned.
     - medium
     - Release 1.2 runs both grades from one clone. A grade with pending rows would run ``make signoff`` without ``--release``, end SIGNOFF OPEN with only its own rows open, and be marked in the README as not signed off. Neither grade has a pending row.
     - release runs r6 (1.1 GHz) and r7 (1.2 GHz), both with ``--release``
   * - F3
     - The lock holds the grade's limits, so the lock check fails for every configuration until the project has an equal copy, and release 1.1.1's commit passes it only with the lock as it stood before.
     - low
     - ``signoff/tredegar_sre_1200.limits.toml`` is copied from the lock, and ``signoff/tredegar_sre_1200.toml`` includes it. ``doc/releases.rst`` says which lock each release passes.
     - the lock check of both configurations, in CI and in every sign-off run
   * - F4
     - One flow for two grades must not move the 1.1 GHz layout. The core period now comes from the grade into the functional constraints, and every stage key hashes the grade's settings.
     - medium
     - The 1.1 GHz grade's settings file holds its period alone. Its layout rebuilt with the grades in place hashes as release 1.1.1's final DEF.
     - release run r6, whose final DEF equals release 1.1.1's
   * - F5
     - The 1.1 GHz grade's clock tree settings give the 1.2 GHz grade's placement one more level of buffers, and its latest register reads 360.0 ps of insertion at SS, over the 350 ps limit (record c4).
     - medium
     - The grade's tree is built from BUFx12 and BUFx16f alone: 272.3 to 334.4 ps (record c5).
     - the clock tree check of every 1.2 GHz run and its planted fault
   * - F6
     - A planted fault written for one grade may stop the other grade's flow before the check it is meant for. The six root buffers of ``clock_insertion`` made the 1.2 GHz route stage stop at -100.2 ps, so the clock tree check never ran and sign-off counted no catch (record c5).
     - low
     - The 1.2 GHz configuration plants three root buffers (``clock_insertion_1200``), which reach the check and still take insertion over 350 ps.
     - the faults check of every 1.2 GHz sign-off run (release run r7)

Release 1.3 review
------------------

Release 1.3 is the tape-out base of both grades: spare cells for metal-only changes, the SRAMs' corner scales in
the constraints, the order of hold and setup repair, and the path from ``out_ready`` into the egress clock gates.
Its review looked for what these break in the flow, in sign-off's checks and in a later ECO. The rows name the
test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An SRAM scale at FF that eased a check would hide hold misses into the SRAMs: a scale of 0.674 on the 50 ps hold requirement would leave 33.7 ps, which no fast model supports.
     - high
     - The FF scale goes on the SRAMs' early cell delays alone (clock to output). Their hold and setup checks keep the typical values, and the SS scale goes on late delays and setup checks only, so no check is eased at any corner.
     - ``make sram-margin``, which prints the SRAM's library hold time at each FF scale and fails if it moves (records m1 and c7), and sign-off's timing at FF
   * - T2
     - Barring the HB cells in setup repair alone pushed hold repair onto plain buffers. The router's setup repair mends the hold misses it finds, and with plain buffers only it left hold at -7.5 ps, took its own repair back and left the 1.1 GHz route stage at -58.7 ps (record c7).
     - medium
     - Each stage repairs hold with the HB cells freed, then slew and setup with them barred, then hold again with them freed (``repair_setup_and_hold`` in ``flow/setup_corners.tcl``). Setup and slew repair place no HB cell, and the setup repair's own hold padding uses few plain buffers.
     - the instance ledger of every run, which names the step of each buffer (records m1 and c7)
   * - T3
     - Sign-off's frozen check takes a DEF, and an ECO starts from a database. If the two drifted apart, or a rebuild of the release differed from the taped-out base, the ECO's frozen check would compare against the wrong start.
     - medium
     - Each grade keeps the final database and the final DEF as named products, and ``flow/base_GRADE.sha256`` holds both hashes for the release. ``make signoff`` rebuilds them and compares.
     - ``make base`` in every sign-off run (release runs r8 and r9)
   * - T4
     - Spares could trip sign-off's structure check (constant or open outputs), the constrained check (flops with a constant data pin), equivalence and the RTL check (registers that the synthesized netlist lacks), and our scan checks (scan flops on no chain).
     - medium
     - Spare outputs drive no net and their inputs are tied, so structure, constrained, equiv and rtl pass with no listed case. The floorplan check exempts scan flops named ``spare_k*`` from the chain rule and fails on any spare that is on a chain.
     - sign-off's structure, constrained, equiv and rtl checks (record c7, release runs r8 and r9), ``make check-floorplan`` and ``make check-spares``
   * - T5
     - A grade that misses a target after three attempts could not be released with ``--release``, and its ECO would have no base.
     - medium
     - The grade runs ``make signoff`` without ``--release`` with its rows in ``signoff/pending``, is marked not signed off in the README, and ``make base`` still gives its best routed database and DEF as the base of the next release's ECO.
     - the plan's ECO base section. Both grades passed in this release, so the case was not run.
   * - T6
     - The spares moved the 1.1 GHz placement, and the clock tree check then read a port register 31.0 ps from the mean at SS, over the 30 ps window. Gated port registers behind a deep gate tree arrive late, and the tree builder does not balance gated branches against free ones.
     - medium
     - After the tree the clock tree stage moves each port register that lies more than 15 ps from the mean, by the placement estimate, to the leaf net of its own gate (or of no gate) that brings it nearest the mean. Where no leaf of its gate serves, the gate's clock input moves to the nearby ungated feed net that brings the gate's port registers nearest the mean. Hanging the register on the gate's own output was tried first and took the gate's whole branch to 396.9 ps of insertion once routed.
     - ``make check-clock-tree`` on every routed layout (record c7)
   * - T7
     - ``out_ready`` reached the egress gate enables through nine cells, and the DC clock gate that the layout picked needs 90.7 ps of enable setup at that slew, where a plain ICG of the same drive needs about 52 ps (record m1).
     - low
     - The DC series of clock gates is barred in the layout (``PNR_DONT_USE``): the enable setup is 42.9 ps. The tree now feeds the plain gate 60 ps higher, so at 1.2 GHz the path has six cells and +46.0 ps at SS (nine cells and +54.2 ps before); feeding the gate lower is open (record c7).
     - sign-off's clock gating checks at SS

Release 1.4 review
------------------

Release 1.4 adds ``STATUS.overrun`` to release 1.3's layout of each grade in the metal layers alone, with the
base's spare cells. Its review looked for what the function, the spares and a metal-only change break. The rows
name the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The set term could miss one of the four address classes (``TABLE``, ``INDEX``, ``COMMAND``, ``DATA0`` to ``DATA15``) or take in another (``STATUS``, ``SCRATCH``, ``ID``, ``SNAP``, unused addresses, reads), and in the layout the decode is rebuilt from the base's nets by spare gates.
     - high
     - The interface states the classes, and the ring node's set term lists them. The ECO's taps are found by their truth tables over the ring node's registers, and equivalence compares the layout with the patched RTL.
     - the bench's tables run (each class written while busy and while idle, the other addresses and reads while busy), ``make eco-mutants`` (78 of 78 mutants of the new lines killed), sign-off's equiv and rtl checks on the ECO layout
   * - E2
     - A set and a ring reset in one cycle, or a set and a clear: the bit could come out of a ring reset set, or a clearing write could set it.
     - medium
     - The ring reset clears every ring register and the node performs no access while in reset, so the reset wins. A set and a clear cannot meet, because one access is performed per frame and a ``STATUS`` write is never ignored. The layout's next state takes the reset term from the write access itself.
     - the bench's ring reset run (resets timed onto the setting write and onto a set bit), the interface's "Requests that meet"
   * - E3
     - The bit across a core reset: it could be cleared with the core, or be set by writes that the core reset no longer holds off.
     - medium
     - Only the ring reset clears it. While the ring sees the core in reset the bit acts as in any other cycle, so a write is ignored, and sets it, only while busy is still set.
     - the bench's tables run (14 core resets around a command with a write behind it, at least one held and one performed), the four-state reset simulation of the patched RTL
   * - E4
     - The overrun register is a ring register, but every spare flop hangs on ``core_clk``. Moving its clock pin could put it on a gated leaf, on a net that also feeds buffers (a trunk held to M5 to M7), or load a leaf so that the ring registers on it lose hold.
     - high
     - The flop joins the ungated leaf that clocks ``busy``, and the stage refuses a leaf that is gated or feeds anything but register clock pins. The rule report now classes trunks with the flow's own procedure, so a leaf that also fed a buffer would be held to M5 to M7 there too.
     - ``make eco-check-spares`` (the used flop's clock is traced to ``ring_clk`` through buffers alone), ``make eco-check-clock-tree`` (the ring leaves' arrivals), ``make eco-ring-timing`` on sign-off's parasitics before and after, ``make eco-check-rules``, and the planted fault ``eco_trunk_layer``
   * - E5
     - A change of the flow or the RTL outside ``eco/`` would move the base, and the ECO would then start from a layout that was never taped out.
     - high
     - The RTL, bench and model changes are patches applied to copies; the stage checks the base's hashes before it starts and stops with a message that names the hash file.
     - ``make base`` in every ECO run (release runs r10 and r11), the planted faults ``eco_base_hash_1100`` and ``eco_base_hash_1200``
   * - E6
     - A metal-only change that added, moved or resized a cell, or touched pins or outline, would need new base masks.
     - high
     - Sign-off's frozen check keeps ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against the base DEF, and the configuration's goals hold cells added, removed, moved and resized at 0. No ``except`` is listed.
     - sign-off's frozen check and goals (record c8, release runs r10 and r11), the planted fault ``eco_frozen_resize`` (a spare swapped to its SLVT master)
   * - E7
     - The spare check of release 1.3 fails every used spare as untied, and a check that simply exempted them would pass a spare wired wrongly or an unlisted one taken off its tie net.
     - medium
     - The check reads the list of used spares: every listed pin must carry its listed net, and every unlisted spare must still be fully tied. The base's reach rule is not applied to the ECO; its reach over the unused kits is reported.
     - ``make eco-check-spares``, the planted faults ``eco_spare_pin`` (one pin of the list changed) and ``eco_spare_untied`` (an unlisted buffer connected)
   * - E8
     - The new register on no chain would leave its logic untested by scan; on a chain, a chain check or test program that assumes release 1.3's lengths would break, and the floorplan check fails any spare on a chain.
     - medium
     - The flop joins chain 15 at the link of its leaf that it lengthens least. The chains are traced in the ECO netlist and flushed, the floorplan check allows a spare on a chain only when the list names it, and the integration notes give chain 15's new length (663) and inversion.
     - ``make eco-scan-chains`` and ``make eco-scan-sim``, ``make eco-check-floorplan``, the planted faults ``eco_scan_join`` and ``eco_spare_chain``
   * - E9
     - Equivalence pairs registers by name, and the new register lives in a cell with a spare's name. Unpaired, the read data register that it feeds compared as different (sign-off) or undecided (our own check).
     - medium
     - The flop stores the complement, so that its QN net carries overrun, and that net bears the RTL register's name, by which sign-off pairs it. A first layout stored overrun with the complement on the named net: equiv passed and rtl failed on the register and the read data bit (record c8). Our own check compares a copy of the netlist in which the cell bears the synthesized register's name and two inverters turn the stored complement back, since the equivalence tool pairs no free register with its complement. A layout that took the read access without the command word's priority differed from the RTL in unreachable states, and the read term now takes the read data select.
     - sign-off's equiv and rtl checks, ``make eco-equiv``

Release 2.0 review
------------------

Release 2.0 is a new mask set of both grades. It folds release 1.4's overrun bit into the sources, builds the
spare plan that release 1.4 taught, and takes the open margins at their cause. Its review looked for what the new
base could break at the boundary, in the checks that release 1.4 ran on its ECO layout, and in the figures that
the chip balances to. The rows name the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Folding the overrun patches by hand could leave the RTL, model or bench different from what release 1.4 signed off, or from the lock.
     - high
     - The three patches were applied as they were, without fuzz or offset, in one commit (4694559), after which ``tb/`` and ``model/`` equal the lock. The register is ordinary RTL, reset and scanned like ``dropped`` and ``error``.
     - sign-off's lock, bench, coverage, mutants, equiv and rtl checks (record c9, release runs r12 and r13); ``make reset-x``; ``make scan-sim``
   * - N2
     - The bench reads ``STATUS`` in the frame right behind a command and expects busy, which the interface did not promise; a faster ring or a core reset could clear busy first.
     - medium
     - The RTL guarantees it: the acknowledge of a command passes a two-flop synchronizer on ``ring_clk``, so busy stays set through the next frame's data word at any clock ratio, except when the ring sees the core in reset in the two cycles behind the command, where the command completes with dropped set. The interface states both.
     - ``make ring-test`` (commands at five core periods from 0.113 to 6.71 ns, a ``STATUS`` read and an ignored ``INDEX`` write right behind), and ``make ring-control``, a copy that reads the acknowledge before its synchronizer, on which the test fails
   * - N3
     - One sign-off mutant survives (the ring's copy of the core's acknowledge toggle, inverted), which no bench run kills, so either a test is missing or the mutant is equivalent.
     - low
     - No port sequence can show it: the copy acts only through the compare that ends busy, which counts only while busy is set, and busy is never set in the cycle after a reset, so the copy always holds the inverted value of the cycle before. The ring test resets each domain alone in mid-handshake 64 times, and the mutant passes it. The design is not changed.
     - ``make ring-mutant-equiv``: the equivalence tool proves the mutated ring node equal to the RTL at its ports from one cycle of ring reset, with every input free; ``make ring-equiv-control`` inverts only the kept copy and must find a difference
   * - N4
     - Release 1.4's ECO showed the kits short of AND2 and and-or cells, no spare flop on ``ring_clk``, and kits far from the ring and port registers; once five kits were used, a counter register lay 33.6 um from the nearest kit left.
     - medium
     - Kits of fifteen cells with two AND2, AO22 and OA21, two kits by the ring node whose four flops hang on ``ring_clk``, four kits by the port registers, 67 kits in all (the plan's Spare cells section). The reach of 30 um is judged on every routed layout, with no spare used.
     - ``make check-spares SPARES_STAGE=final`` on both grades (kits, tie-off, four flops ungated from ``ring_clk``, padding, reach 29.3 um at 1.2 GHz), the planted faults ``spare_kit`` (cut again against the new kit) and ``spare_list`` (the used-spare mode)
   * - N5
     - Core clock insertion at SS reached 342.2 ps at 1.1 GHz in release 1.4 and 350.1 ps in the first layout of release 2.0: the tree builder read the tree 48 ps short of extraction, and the gated branches of gates spread over half the core set the latency.
     - medium
     - The tree builder takes the kit's extraction rules for its estimates and may copy clock gates; insertion 259.6 to 298.0 ps (1.1 GHz) and 249.7 to 286.4 ps (1.2 GHz), skew 38.4 and 36.7 ps, port register window 12.7 and 16.9 ps at SS (the corrected check of record c10; 15.7 and 10.9 ps on the old check's wrong set, row N16). The clock tree check now holds insertion to 330 ps.
     - ``make check-clock-tree``, ``make clock-sinks`` and the clock tree pictures of record c9; the planted faults ``clock_insertion`` and ``clock_insertion_1200``
   * - N6
     - ``out_ready`` reaches the egress clock gates' enables from the north-east corner, and the gates sit high in the tree, 146 ps ahead of the registers.
     - low
     - With the gate copies, a copy of each output gate sits among its registers and the 1.2 GHz path runs through four cells at +61.4 ps, against six cells and +46.0 ps (the final stage's extraction). Three attempts to keep the gates nearer the pin or the registers nearer their pins failed on routing or on insertion (the plan's Clock tree section); the gates still sit high.
     - record c9 (trials e3, e4, e6 and the final layout); sign-off's clock gating checks at SS
   * - N7
     - At 1.2 GHz, setup at SS under the SRAM scale was +15.3 ps, on ``in_action`` into the action SRAM address, whose SRAM needs 50 ps of input hold.
     - medium
     - Not fixed. The path still carries four HB3 cells for the SRAM's hold, 240 ps at SS, and the figure moves with the hold cells that each layout needs: trial e2 reached +33.9 ps on the flow's extraction, the final layout +20.8 ps there and +15.2 ps in sign-off, 0.1 ps under release 1.4. It stays open with its figure; row N17 gives three further attempts.
     - sign-off's slack check and ``make sram-margin`` (record c9, release run r13)
   * - N8
     - Hold padding made of plain buffers, and HB cells on slew repairs, hide delay cells among repair buffers (104 and 4 at 1.1 GHz in release 1.4).
     - low
     - The setup repair's own hold padding, made of plain buffers because the HB cells are barred during it, is removed and padded again by the hold repair with HB cells. No plain buffer pads hold in either grade. The hold repair still resizes a few buffers of other steps into HB cells (1 at 1.1 GHz, 3 at 1.2 GHz), which is its own choice of move.
     - the ledger and the DEF's cell names (record c9)
   * - N9
     - Removing cells to meet the instance target could cut function or margin.
     - medium
     - Only inverter pairs go, before placement, where the second inverter's loads take the first one's input (71 and 84 pairs). The target of 50,000 logic instances is missed by 375 and 251; the plan's Instance ledger section gives what else was measured and why it stays.
     - ``make equiv`` on the placed netlist; the ledger (record c9)
   * - N10
     - A new base can move a pin, a stripe opening or the outline, which the chip's floorplan and top-level routing take from release 1.4's abstract.
     - high
     - ``make check-boundary`` compares the hand-off abstract with a table generated from release 1.4's abstract as built at its commit: every pin's name, layer, place and size, the outline, and the reserved-stripe obstructions and openings.
     - ``make check-boundary`` in ``make signoff`` of both grades; the planted faults ``boundary_pin`` and ``boundary_stripe``
   * - N11
     - A checkout of release 1.4 no longer passes the lock check, because the lock now holds release 1.4's bench and model, which that checkout keeps as patches.
     - low
     - ``doc/releases.rst`` says that release 1.4 is signed off from its own commit only with the lock as it stood before release 2.0, as it already says for releases 1.0 to 1.1.1, and gives the commands that rebuild each grade.
     - ``doc/releases.rst``, Release 1.4
   * - N12
     - CI could fail on the commit that folds the patches, because the ECO targets apply them again.
     - medium
     - The same commit takes every ECO target out of ``make ci`` and the Makefile's includes and points ``make signoff`` at the base configurations.
     - CI on that commit and on the release commit
   * - N13
     - Dropping the ECO's files could drop the ring timing and ring leaf checks with them, which release 1.4 ran on its ECO layout only.
     - medium
     - Both run on each grade's final layout in ``make signoff``: ``make check-ring-leaves`` (every ring register on a ``ring_clk`` leaf, no other register but spare flops) and ``make ring-timing`` (setup at SS, hold at FF, on sign-off's parasitics).
     - the planted faults ``ring_leaf`` and ``ring_hold``; record c9 gives the figures beside release 1.4's
   * - N14
     - Release 1.4 judged the reach over the unused kits only as a report, so a base whose kits were already too sparse would pass.
     - medium
     - With no spare used, the spare check judges the reach against 30 um on every layout of release 2.0; the used-spare mode keeps its own planted fault.
     - ``make check-spares SPARES_STAGE=final`` in ``make signoff`` of both grades
   * - N15
     - A shorter tree moves the port registers' clock arrival, which the scheduler and the MAC balance their trees against; a chip balanced to release 1.4's figures would lose the difference at its ports.
     - high
     - The integration notes give release 2.0's earliest and latest port register arrival per grade at SS and FF beside release 1.4's, the timing models carry the new insertion, and the notes say that the chip balances to the new figures.
     - ``make check-clock-tree`` and the hand-off model checks (record c9, release runs r12 and r13)
   * - N16
     - The clock tree check looked port registers up by the timer's names, in which a bus index is not escaped as it is in the layout, so no register of a bus matched: the window and the port registers' insertion were measured over 85 cells, of which 20 are port registers at 1.2 GHz, and the integration notes gave figures of that set. The clock tree stage's step that pulls port registers to their mean has the same lookup.
     - high
     - The check takes the timer's registers through the layout's names and stops at every register, at the SRAMs and at clock nets: 1,132 port registers in each grade, the window 12.7 and 16.9 ps at SS on release 2.0, and 22.2 and 25.1 ps on a rebuild of release 1.4. The integration notes give the corrected figures of both releases and withdraw the old ones. The clock tree stage keeps the old lookup in release 2.0, whose layouts a fix would change; it is open for the next all-layer revision. Sign-off's own clocks check found the port registers itself and passed.
     - ``make check-clock-tree`` and the planted fault ``port_register_window``, caught with the other 18 by sign-off's fault check on both grades (record c10)
   * - N17
     - The 1.2 GHz setup target (+30 ps) and the instance target (50,000) stay missed, and the flow's figures read better than sign-off's.
     - medium
     - Three trials: SRAM clock feeds from the levels above (t1), the same with the port register search fixed (t2), and surplus hold padding removed or resized on the extraction (t3). t3 took ``in_action[9]`` from +13.9 to +52.6 ps, but ``in_length[0]`` into ``in_ready`` read +27.5 ps with the slow corner alone; the flow times input paths with both corners loaded against a reference arrival 6.9 ps earlier than a session with the slow corner alone, as sign-off times, so its repair stops short on them. The instance counts reached 49,776 to 50,610, never under the target in both grades. Not released; both targets stay open.
     - record c10 (trials t1 to t3, with their patches)
   * - N18
     - The 1.2 GHz IR drop (2.28% on VSS) is worse than release 1.4's 1.89%, with its cause not read out in release 2.0's records.
     - low
     - Read out: 224 buffers of the repair steps piled in the channel between the FIFO's even SRAMs on the south edge, the block's two highest-power tiles (0.385 and 0.370 mW in 10 by 5 um), beside the even SRAM's 7.4 mW. Under the 3% limit; spreading them is left to the next all-layer revision.
     - sign-off's power and ir checks, run alone on the rebuilt layout (record c10)

Release 2.1 review
------------------

Release 2.1 is a new mask set of both grades with release 2.0's boundary. It mends the encoding of compressed
lists and three faults of the flow and its own checks. Its review looked for what each mend could break, and for
the same cause elsewhere. The rows name the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A compressed list packed each container in the reverse of the order that a REPLACE-C-SID endpoint reads it, and the destination's index was 0, so the endpoint at ``c_1`` ended the list for L of 2 to 4 and visited the rest out of order for L of 5 and 6.
     - high
     - The reversal unit's selects put C-SID k into word k mod 4 of Segment List[n-1-k div 4], and the destination carries index 3. The model is the lock's, and the interface note states the encoding with the standard's title and section.
     - the bench with the lock's model, 16 of 16 runs (11 of 16 failed on release 2.0's RTL); lists covers every length at every ``p mod 4`` (record c11)
   * - P2
     - The new selects add the list length and the compressed bit to the cycle-4 logic of the reversal unit, one of the listed timing risks.
     - low
     - The pack step stays one AND-OR per word with registered selects, and the borrowed words add no register.
     - setup at SS on the final layouts: +403.8 ps (1.1 GHz) and +351.2 ps (1.2 GHz) into the select registers, +250.1 and +195.1 ps into the entry registers (record c11)
   * - P3
     - The scan shift simulation and the chain trace read the placed netlist, so a wrong regrouping in the clock tree stage, a clock gate copy whose SE missed ``scan_en`` or an ECO round that broke a hop would pass every check.
     - high
     - The chains of the final layout are traced (every chained flop's and clock gate's SE on ``scan_en``, each chain with the stitched domain, length and ends) and shifted in the netlist written from the final database, which is the hand-off netlist, in ``make signoff`` of both grades.
     - ``make check-scan-chains`` and ``make scan-sim-final``, and the planted fault ``final_scan_hop`` on the final layout
   * - P4
     - The rule check skipped every spacer, and the kit classes its decaps as spacers, so a decap, which holds devices, could stand in a padding site (24,654 and 25,007 padding sites on release 2.0's layouts).
     - medium
     - The filler step replaces every decap that covers a padding site by fillers, and the rule check skips only fillers.
     - ``make check-rules RULES_STAGE=final`` (no decap in a padding site in either grade) and the planted fault ``padding_decap``
   * - P5
     - The clock tree, route, ECO and final keys left out scripts that their stages source (``flow/scan_order.tcl``, ``flow/parasitics.tcl`` and the kit's RC and track scripts), so an edit of one left the stage and its reports standing in a kept build.
     - medium
     - Every sourced script is in its stage's key, and a check follows every source line of each stage.
     - ``make check-stage-keys`` in CI and ``make signoff``, and the planted fault ``stage_key``
