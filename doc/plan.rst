Tredegar-SRE design plan
========================

Tredegar-SRE is the SRv6 encapsulation engine in the transmit path of an 800G DPU. It sits between the transmit scheduler and one 400 GbE MAC, and the chip holds two copies, one per port. For every packet it reads an action entry, fetches a segment list and a header template, builds an outer IPv6 header with a Segment Routing Header, and sends it in front of the packet, realigned by bytes. It is one flat block, ``tredegar_sre``, on ASAP7 with ``core_clk`` at 1.1 GHz (909 ps) and ``ring_clk`` at 250 MHz. The ports, registers and packet formats are in the interface note. This plan is the specification of the inside: pipeline, memories, clocks, floorplan and the numbers behind them.

Sizes
-----

``LIST_MAX`` is the longest segment list, 6. It sets everything else:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - SRH entries n
     - 1 to 6
     - L, or ``ceil(L/4)`` when compressed
   * - header length H
     - 64 to 144 bytes
     - ``48 + 16n``
   * - payload shift r
     - 0, 16, 32 or 48 bytes
     - ``H mod 64``
   * - pool reads per packet
     - 1 or 2
     - four entries a read
   * - header queue entry
     - 1152 bits
     - 144 bytes
   * - latency LAT
     - 8 cycles
     - pipeline below
   * - header queue depth
     - 5
     - ``ceil(loop/2)`` for a credit loop of 9 to 10 cycles

Nine or ten segments would need a third pool read and break the two-cycle lookup, so ``LIST_MAX`` stays within 6 to 8. The RTL is sized from ``LIST_MAX``, and the trial netlist was placed at 6, 7 and 8. The plan's ledger of 50,000 placed instances is met by none of them, and 6 comes nearest (run l1), so 6 it is. Lists of 7 and 8 segments are action errors.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - action table
     - ``fakeram7_2048x39``
     - 1
     - read by every sop; address straight from ``in_action``
   * - templates
     - ``fakeram7_64x256``
     - 1
     - read in cycle 2 of every lookup
   * - segment pool
     - ``fakeram_256x128``
     - 8
     - four banks of two; entry e in bank ``e mod 4``, row ``e div 4``, macro ``row div 256``
   * - payload FIFO
     - ``fakeram7_64x256``
     - 4
     - two banks (even and odd beats) of two macros (bits 255:0 and 511:256)

Every macro is single-ported, with its read data one cycle after the access. Each sits behind a wrapper (``sre_sram_2048x39``, ``sre_sram_64x256``, ``sre_sram_256x128``) so that the macro can change without touching the units. The kit's behavioural model of ``fakeram7_64x256`` is an empty stub and its ``fakeram`` models OR a write into the old word, so simulation uses our own models of the three macros, which write the whole word.

The macros' Liberty has a typical view only (218 ps from clock to output, 50 ps of setup and hold). Their periphery is built of the kit's SRAM-threshold devices, which move further between corners than the logic's LVT cells, so from release 1.3 the constraints time the macros at SS and FF with the corner scales of the kit's SRAM-threshold cells (``scripts/sram_scales.py``, record m1):

- at SS, clock to output and the setup checks are 1.623 times typical, with the usual 5% of late derate on top of the delay;
- at FF, clock to output is 0.674 times typical, with 5% of early derate, and the hold and setup checks stay typical, since a smaller hold requirement cannot be relied on without a fast model;
- at TT, and for the delays that a corner's scale does not cover, the macros keep 10% of derate either way.

The layout stages time both corners in one session and take both scales there. Every slack through a macro pin, the macro power and the IR drop built on it stay estimates until the vendor's corner views replace the typical one.

Pipeline
--------

Cycle 0 is the cycle in which a packet's sop beat transfers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Header path
     - Payload path
   * - 0
     - action table addressed from ``in_action``
     - beat 0 at the port
   * - 1
     - action entry out; n, the drop decision and T computed; entry registered
     - beat 0 in the ingress register
   * - 2
     - pool read 1 (entries p to p+3), template read
     - beats gathered in pairs for the next write slot
   * - 3
     - pool read 2 (p+4 to p+7, when L > 4); read 1 and template registered
     - write slot, read slot, one every other cycle
   * - 4
     - read 2 registered
     - read buffer
   * - 5
     - rotate by ``p mod 4`` and reverse by L
     -
   * - 6
     - pack C-SIDs, assemble the header, write the header queue
     -
   * - 7
     - insertion: header beat or realigned payload beat
     -
   * - 8
     - first beat at the east port (egress register)
     -

LAT is therefore 8 cycles, 5 inside the bound of 13. The MAC's timestamp correction takes this one figure.

The action table is the only memory addressed from a port. ``in_action`` has 549 ps after its input delay to reach the macro's address pins, less the setup and uncertainty, and the action table is placed beside the west pins for that reason.

Pacing
~~~~~~

Every packet leaves more beats than it brings (``T >= B + 1``), so the ingress must hold back a sop or the latency of later packets would grow. It keeps a count of the output beats it still owes: it adds T in cycle 1 of every packet that is not dropped, subtracts the beats that transferred at the east port one cycle late (from a register beside the egress), and subtracts one more for a beat offered in the current cycle. A sop may be taken in the next cycle only if the count is at most LAT and at least T cycles have passed since the previous sop. The second condition alone is the steady-state rule, and it keeps a packet taken after an idle spell from overtaking the departure slots of the one before it (a count of three owed beats says nothing about when they leave). The first brings latency back to LAT after a stall, when the owed beats leave back to back. ``T = ceil((P + 48 + 16n)/64)`` is formed in cycle 1 from ``P + 111``, registered from the port in cycle 0, and 16n from the action entry. A dropped packet adds nothing.

``in_ready`` is a register. Its next value is the AND of the pacing rule, payload FIFO room for the beats in flight, a free header queue credit (only where the next beat would be a sop), no zero fill in progress, no table hold, and no core reset in the next cycle.

Header queue credits
~~~~~~~~~~~~~~~~~~~~

A lookup takes a credit at issue (cycle 0) and returns it when the insertion unit has sent the packet's last header beat into the egress, or in cycle 2 for a dropped packet. From issue to the earliest reuse of an entry is 9 to 10 cycles: the header is written at cycle 6, read from cycle 7, and the credit returns to the ingress one cycle after the last header beat (up to two header beats for H of 128 and more). At one lookup every second cycle that needs ``ceil(10/2) = 5`` entries. A timing stage added inside this loop costs another entry every two cycles, so stages that timing needs go after the queue (insertion, egress).

Payload FIFO
~~~~~~~~~~~~

The FIFO holds 128 beats in two banks, even beats in one and odd beats in the other, counted over the whole beat stream and not per packet. Each bank is two 64x256 macros with their own address. A free-running slot bit alternates write slots and read slots. In a write slot up to two gathered beats are written, one into each bank, in stream order. In a read slot up to two beats are read, one from each bank, into a read buffer of four beats from which the insertion unit takes one per cycle. A beat that arrives at the port in cycle c reaches the read buffer by cycle c + 5, while the insertion unit needs payload beat m of a packet no earlier than cycle ``7 + h + m`` with ``h = floor(H/64) >= 1``, so a packet whose beats arrive back to back never waits on the FIFO.

Segment pool and reversal
~~~~~~~~~~~~~~~~~~~~~~~~~

Entries p to p+3 lie in four different banks, so one read gives four entries. Bank b reads row ``(p + ((b - p) mod 4)) div 4`` for read 1 and that plus one for read 2. A pool read uses one macro of each bank, so a table write to the other macro of a bank proceeds in the same cycle. The bank registers then hold eight entries in bank order, and the reversal unit rotates them by ``p mod 4`` into list order ``E[0..7]`` and reverses by L: SRH entry j is ``E[L-1-j]``, or for a compressed list the packing of the interface note. Eight macro outputs converge on this unit, so the bank registers sit in the pool's channels and the rotate follows one register stage later.

Insertion and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~

Output beat k of a packet holds header bytes for ``k < h``. For ``k >= h`` it holds, in bytes ``r`` to 63, bytes 0 to ``63-r`` of payload beat ``k-h``, and in bytes 0 to ``r-1`` the residue: the top r bytes of payload beat ``k-h-1``, or the header tail for ``k = h``. A 512-bit residue register keeps the previous payload beat. Every output byte is thus a choice among four payload positions, the residue and the header, selected by r and the beat's place in the packet. r is fixed for the whole packet, so it is registered once per packet in the header queue entry and copied into several registers near the byte lanes: the shift select drives 512 multiplexers and must not wait on the list length in the same cycle. The last beat is masked to zero above the packet's end.

Egress
~~~~~~

The egress is a two-entry skid buffer. ``out_ready`` moves the output register in the same cycle, and everything upstream sees it through one register (the skid entry's state), so that ``out_ready`` loads a handful of gates before its register and the second entry absorbs the beat already on its way.

Table access
~~~~~~~~~~~~

Ring requests use SRAM cycles that no accepted packet needs. The action table is free in every cycle in which the ingress cannot take a sop (``in_ready`` low or a packet open). The template memory is free in every cycle but a lookup's cycle 2. A pool macro is free when no pool read uses it. A request that has not found a free cycle within four cycles asks the ingress for a one-cycle gap in ``in_ready`` before the next sop, which frees the action table at once and the pool two cycles later. A request is performed in one cycle, and never delays a packet already taken.

Clocks and resets
-----------------

``core_clk`` clocks every register but the ring node's. ``ring_clk`` clocks the ring stage, the register file, the staging words and the snapshot copy. The two are asynchronous.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ring
     - core
     - request toggle
     - two-flop synchronizer
   * - ring
     - core
     - table, index, command, staging words
     - held while the toggle crosses; copied on its synchronized edge
   * - core
     - ring
     - acknowledge toggle
     - two-flop synchronizer
   * - core
     - ring
     - read data, counter snapshot
     - held while the acknowledge crosses; copied on its synchronized edge
   * - core
     - ring
     - core reset request
     - two-flop synchronizer
   * - ring
     - core
     - ring reset request
     - two-flop synchronizer
   * - pins
     - either
     - ``core_rst_n``, ``ring_rst_n``
     - two-flop synchronizer in its own domain

The crossing paths are bounded at one core period, so held data settles well before the synchronized toggle (two edges of the slower receiving clock at least) allows it to be copied.

Reset sequence
~~~~~~~~~~~~~~

Each domain has a reset controller with four states. The synchronized pin forces HOLD, in which the domain is in reset and raises its reset request to the other domain. When the pin is high again the controller moves to WAIT_LOW, drops the request and waits for the other domain's answer to fall, then to WAIT_HIGH, raises the request again and waits for the answer to rise, and then to RUN. The answer is the other domain's synchronized copy of the request, registered once after that domain has cleared its handshake registers. So every reset, however short, ends only after the other domain has cleared its side while this domain was in reset, and a stale answer from an earlier reset cannot end it. The forced HOLD state gives the controller a known state from the first synchronized pin sample, which the four-state reset simulation needs.

The registers behind a domain's ports see its reset one edge earlier than the rest through the controller's next state, so that ``in_ready``, ``out_valid`` and ``ring_out_valid`` are low in exactly the cycles in which the logic behind them is in reset.

Both sides detect edges of the other's toggle rather than comparing levels. While the ring sees the core's request, it clears its request toggle, ends an open command with dropped set, and completes every new table or snapshot command at once with dropped set. The core's own reset clears its copy of the request toggle and abandons a copied request, but leaves its acknowledge toggle alone, because the ring may not yet see that reset and would take a flip as a completion. While the core sees the ring's request, and for one cycle after, it clears its acknowledge toggle and its copy of the request toggle and abandons a copied request. The extra cycle covers the two synchronizers resolving a cycle apart.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``tredegar_sre``
     - top: instances and wiring only
   * - ``sre_reset_ctrl``
     - pin synchronizer and the reset controller of one domain
   * - ``sre_ingress``
     - west port register, framing, zero fill, pacing, ``in_ready``, FIFO write side
   * - ``sre_lookup``
     - action table and templates, the cycle-1 decode, pool read issue
   * - ``sre_segment_pool``
     - eight 256x128 macros, bank addressing, bank registers
   * - ``sre_reversal``
     - rotate by ``p mod 4``, reverse by L, pack C-SIDs
   * - ``sre_header_builder``
     - IPv6 header and SRH aligned to byte 0, metadata for insertion
   * - ``sre_header_queue``
     - five entries of ``48 + 16 LIST_MAX`` bytes, one clock gate each, credit return
   * - ``sre_payload_fifo``
     - four 64x256 macros, write and read slots, read buffer
   * - ``sre_insertion``
     - header beats, realigned payload beats, residue, eop, empty, end mask
   * - ``sre_egress``
     - two-entry skid buffer, ``out_ready`` register, transfer events
   * - ``sre_ring_node``
     - ring stage, frame parser, register file, staging words, snapshot copy
   * - ``sre_table_access``
     - copies ring requests, performs them in free SRAM cycles, takes snapshots
   * - ``sre_counters``
     - seven 48-bit counters
   * - ``sre_sync``
     - two-flop synchronizer
   * - ``sre_clock_gate``
     - the kit's ICG, with ``scan_en`` on its test enable
   * - ``sre_sram_*``
     - macro wrappers

Signals between units
---------------------

``clk`` is ``core_clk`` and ``rst`` the core logic reset, a register of ``sre_reset_ctrl``. ``rst_next`` is its next state and drives only the port registers (``in_ready``, ``out_valid``, and ``ring_out_valid`` on the ring side), which are then low in exactly the cycles in which the logic behind them is in reset. Every reset is synchronous, because ASAP7 has no scan flop with an asynchronous reset. Registers that hold beats or headers have no reset.

Ingress and lookup
~~~~~~~~~~~~~~~~~~

- ``lookup_issue`` is high in cycle 0, when a sop beat that opens a packet transfers. The action table takes its address straight from ``in_action`` in that cycle.
- ``action_free`` is high, from registered state alone, in every cycle in which ``lookup_issue`` cannot rise.
- ``sop_length`` and ``sop_hash`` are registered at the end of cycle 0 and held until the next issue.
- In cycle 1 the lookup returns ``entry_valid``, ``entry_error`` (an action error) and ``entry_n`` (n, 1 to ``LIST_MAX``), straight from the macro output. The ingress forms the drop decision (``entry_error`` or a length of 0) and ``T = (P + 111 + 16n) >> 6`` from a register that holds ``P + 111``. The lookup treats a length of 0 as a drop too and issues no pool or template read for it.

Header queue and ingress
~~~~~~~~~~~~~~~~~~~~~~~~

``credit_return`` pulses when a header queue entry is free again, after the packet's last header beat has entered the egress. The ingress keeps the count of five credits, takes one at issue and returns one itself for a dropped packet.

Payload FIFO and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO shows the head of its read buffer on ``pay_valid`` and ``pay_data``, and the insertion unit takes it with ``pay_take``. Beats are in stream order, and every packet that is not dropped has exactly ``B = ceil(P/64)`` beats in the FIFO, zero fill included.

Egress and ingress
~~~~~~~~~~~~~~~~~~

The ingress reads ``out_valid`` and ``out_fire_q``, a register that is high in cycle c when a beat transferred at the east port in cycle c-1. With the owed count O held in a register, ``O' = O + T_added - out_fire_q`` is its next value, and ``in_ready`` may rise for a sop only if ``O' - out_valid <= LAT``.

Counter events
~~~~~~~~~~~~~~

One-cycle pulses, a few cycles behind the ports: ``ev_packet_in`` with ``ev_bytes_in``, ``ev_action_error`` and ``ev_framing_error`` from the ingress, ``ev_packet_out`` with ``ev_bytes_out`` (P+H, carried along with the eop beat) and ``ev_stall`` from the egress.

Table access and the SRAM owners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are three request ports, ``action_``, ``template_`` and ``pool_``, 39, 256 and 128 bits wide. ``sre_lookup`` owns the first two and ``sre_segment_pool`` the third. The table access holds ``X_req`` with ``X_write``, ``X_index`` and ``X_wdata`` until ``X_ack``, which pulses in the cycle in which the read data is on ``X_rdata``, one cycle after the access, for writes too. The owner performs the request in a free cycle of its SRAM. ``table_hold`` asks the ingress for one cycle of ``in_ready`` low at the next point between packets, after a request has waited four cycles.

Resets and clock gates
~~~~~~~~~~~~~~~~~~~~~~

One ``sre_reset_ctrl`` per domain gives ``rst`` and ``rst_next`` and exchanges the reset request and answer with the other domain. The table access clears its side of the handshake while ``ring_reset_seen`` is high, and the ring node its side while ``core_reset_seen`` is high.

Every data or field register group of 32 bits or more that loads under one enable is clocked through an ``sre_clock_gate`` with that enable, and loads on every edge of its gated clock. Valid and handshake flags, counters and the port registers ``in_ready``, ``out_valid`` and ``ring_out_valid`` stay on the ungated clock, so every synchronous clear acts in the cycle it is meant for. A group with a synchronous reset is gated with the enable or the reset, and the reset stays in the register's own logic. Gates added for release 1.1 serve at most about 256 bits each, so wider groups are split by bank, entry or half word. The header queue entries (1,152 bits), the FIFO staging buffers and the ingress gather register (512 bits each) keep one gate each, as in release 1.0, with the tree builder's buffers behind the gate. Every gate takes ``scan_en`` on its test enable, so the chains shift through gated flops. The block has 49 gates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Enable
     - Registers
   * - header queue
     - 5
     - entry write
     - one entry each
   * - payload FIFO
     - 4
     - buffer write
     - one staging buffer each
   * - ingress, table access, ring node, counters
     - 1, 2, 2, 1
     - gather, copy and read, staging and snapshot, snapshot
     - as named
   * - pool
     - 8
     - ``first_q``, ``second_q``
     - ``entry1_q``, ``entry2_q`` of each bank
   * - reversal
     - 7
     - ``packet_valid``
     - each reversed entry, the first segment
   * - lookup
     - 5
     - stage valids, ``sop_valid``
     - stage fields, rows, template fields
   * - header builder
     - 2
     - ``packet_valid``
     - packet and template fields
   * - insertion
     - 8
     - first emit, ``payload_take``, emit or reset
     - packet fields, residue lanes, byte selects
   * - egress
     - 4
     - ``beat_valid``, output load
     - skid register, output register, in halves

Two enables start at a port: the lookup's ``sop_valid`` follows ``in_valid`` and the egress output load follows ``out_ready``. Such an enable must settle before the gate's own clock edge, which leads its flops by the gate and the buffers behind it. At SS it has the period less the input delay of 360 ps, the 30 ps uncertainty, the gate's setup, that lead and the 5% derate, about 390 ps for a lead of 100 ps, against some 100 ps of logic from the west pins to the lookup gate and less from the east pins to the egress gates. Sign-off times both as clock gating checks.

Floorplan
---------

The outline is a rectangle twice as wide as tall. At the starting utilization of 46% (cells and macros over the core) and the ledger below, the core is about 67,000 um2, about 370 x 185 um. Release 1.0's netlist set the outline at 375.84 x 187.92 um (70,628 um2, core 371.52 x 183.60 um), and it stays fixed, with pins, stripes and supply straps placed against it.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - ingress
     - x 0 to 35, full height
     - west pins, ingress registers, pacing, lookup issue
   * - action table
     - x 35 to 56, y 9 to 176
     - 2048x39, pins facing west; buses cross it on M6 only
   * - control
     - x 56 to 150, north half
     - ring node, table access, counters, template 64x256; ring and scan pins above
   * - pool row
     - x 150 to 345, north half
     - eight 256x128 in four facing pairs, bank registers in each pair's channel
   * - FIFO row
     - x 60 to 255, south edge
     - four 64x256 in two facing pairs, 30 um channels
   * - corridor
     - between the rows
     - payload bus, reversal, header builder, header queue
   * - egress
     - x 340 to 370, full height
     - insertion, skid buffer, east pins

Pins follow the interface note's pin order. Signals route on M1 to M7. M8 and M9 are the chip's grid.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

- Clock nets above the leaf level route on M5 to M7.
- Scan flops, clock gates, full adders and gates of four or more inputs get one empty site on each side. The cells are found from the Liberty: scan and clock-gating attributes, the full adder's function and the input pin count.
- Reserved stripes for chip wires, counted from the die origin, hold no block metal, supply straps included: on M7 8 tracks of every 40 (0.512 um every 2.56 um), on M6 8 tracks of every 80 (0.512 um every 5.12 um).

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the north edge. Its trunk and every clock net above the leaf level route on M5 to M7 outside the reserved stripes. The budget is 350 ps of insertion delay and 80 ps of skew, SRAM clock pins included, and the port registers on the west and east edges lie within 30 ps of their mean arrival, fed from the same trunk level. The SRAM clock pins hang on the register tree. Each SRAM has a buffer of its own beside its clock pin, fed from one of the twelve nearest ungated nets that feed leaf buffers or clock gates. Once the tree is timed, the flow picks the feed whose arrival at the pin comes nearest to 5 ps ahead of the registers' mean at the slow corner, and no feed that leads by more than 10 ps, by the placement estimate. Extraction reads a long clock feed about 15 ps earlier than the estimate, so the pins lead by up to about 25 ps once routed (about half that at FF), which takes part of the SRAM's 50 ps input hold off the hold buffers. Six SRAMs are port registers, because the ports reach their pins through logic alone (the four FIFO SRAMs, the action SRAM and the template SRAM), so the lead must also keep them within the 30 ps port register window. The tree builder balances gated branches against free ones only coarsely, so a port register behind a deep clock gate tree can land late. Once the tree is timed, each port register more than 15 ps from the port registers' mean, by the placement estimate at SS, moves to the leaf net of its own clock gate, or of the ungated tree, that brings its arrival nearest the mean, and a leaf buffer left without a load is removed. Where no leaf of its gate serves, the gate itself moves: its clock input goes to the nearby ungated net, among those that feed leaf buffers or clock gates, that brings the gate's port registers nearest the mean, as the SRAM feeds are chosen. Registers are never hung on a gate's own output, which loaded the gate and took its whole branch 70 ps late once routed (record c7). The clock tree check measures all 14 pins against both budgets on the routed layout, extracted as sign-off extracts it. ``ring_clk`` enters beside the ring pins and has its own small tree.

Release 2.0's tree
^^^^^^^^^^^^^^^^^^

Release 1.4's tree reached 342.2 ps of insertion at SS at 1.1 GHz and 333.2 ps at 1.2 GHz, and the first layout of
release 2.0 (the overrun register folded in, the flow unchanged, trial b0 of record c9) reached 350.1 ps at
1.1 GHz. We read the clock paths of the latest sinks (``make clock-sinks``) and the arrival at every clock gate
on the clock tree check's extraction, and found two causes:

- The gated branches set the latency. A header queue entry's gate clocks 1,123 registers spread over 200 by 150
  um, and the egress unit's output gates 256 to 279 registers from x 117 to 334 um, so each gate needs a deep
  branch of its own, and the tree reaches it 130 to 180 ps ahead of its registers. The tree builder balances
  every other branch against these.
- The tree builder timed wires with the clock wire value of M5 alone and read the tree 48 ps short of the
  extraction at the latest sink (302.2 against 350.1 ps, skew 20.1 against 56.7 ps). The branches that it had
  lengthened on purpose to meet the gated ones, with three more buffer levels and a detour from the south half
  back to y 128 um, came out latest, under a header queue select register at 350.1 ps.

The clock tree stage now gives the builder the kit's extraction rules for its estimates, so that it balances on
the figures that the extraction will give, and lets it copy clock gates, each copy placed among the registers that
it clocks, so that no gate's branch spans half the core (the ``clock_tree_estimates`` and ``clock_tree_options``
hooks of ``tools/layout_hooks.tcl``). With the rules alone (trial e1) the 1.1 GHz tree read 256.7 to 317.7 ps with
61.1 ps of skew and the 1.2 GHz tree 278.5 to 324.0 ps; with the gate copies as well (trial e2) 255.2 to 294.3 ps
and 256.9 to 298.9 ps, with 39.1 and 42.0 ps of skew. The port registers' mean arrival at SS, 292.2 ps (1.1 GHz)
and 302.4 ps (1.2 GHz) in release 1.4, came to 276.8 and 275.1 ps in e2; the integration notes give the final
layouts' figures as a boundary figure.

The egress unit's output gates still sit 146 ps ahead of the registers' mean, because their registers stay
spread towards the insertion unit, and ``out_ready`` reaches their enables through ten cells, from its pin at the
north-east corner. Three further attempts, each described in record c9, did not close it:

- a placement region that kept the whole egress unit east of x 300 um (trial e3): global route read -112.4 ps at
  1.2 GHz, since the 512-bit beat bus then crowds the channels beside the pool SRAMs, and the route stage stopped;
- a region that kept the four egress gates beside the pin (trial e4): the enable path fell to four cells and
  +81.6 ps at 1.2 GHz, but the gates' branches then had to cross the core, and insertion rose to 376.4 ps, over the
  350 ps limit;
- a region that kept only the 512 output registers by their east pins (trial e6): global route read -134.0 ps at
  1.1 GHz, for the same crowding as e3.

The port registers are found by walking the layout's nets from the west and east ports to the first register or
SRAM. Up to release 2.0 the clock tree check and the clock tree stage looked the registers up by the timer's
names, in which a bus index is not escaped as in the layout, so the walk passed every register of a bus and the
window was judged on 85 cells, most of them deeper in the block. The check now finds 1,132 port registers and one
SRAM, the action table's, and reads the window at 12.7 ps (1.1 GHz) and 16.9 ps (1.2 GHz) at SS on release 2.0's
layouts (record c10). The clock tree stage still pulls the wrong set towards the mean; its fix changes the layouts
and waits for the next all-layer revision.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 straps (which also reach the SRAMs' M4 rails), M6 straps, and M7 straps that are the block's supply pins. The chip's M8 straps are taken to run east to west at 10.8 um per net, and the sign-off feed points are their crossings with the block's M7 straps. Static drop is at most 3% per rail at the typical corner, with 4 mW per 256x128, 3 mW per 64x256 and 2.5 mW for the 2048x39. The chip's grid above adds its own drop, so this block's share is the whole 3% only as long as the chip budget gives it that.

Speed grades
------------

The block has two speed grades, built from the same RTL, floorplan and flow: the 1.1 GHz grade (909 ps, the default product) and the 1.2 GHz grade (833 ps) for parts that run the DPU faster. Ports, function, the 8-cycle latency, macros, outline and pin order are the same in both, because the MAC corrects its timestamps by a count of cycles. The port budgets stay in picoseconds (360 ps on the west, 450 ps on the east, 1.6 ns on the ring), so the block's share of the cycle shrinks by 76 ps at 1.2 GHz, as do the setup margins. Each grade has a settings file of its own (``flow/grade_1100.tcl``, ``flow/grade_1200.tcl``) with its period and the settings it changes, each with its reason, and its own sign-off configuration and build folder.

Before any change, trial g1 ran the 1.1 GHz grade's RTL and flow at 833 ps through routing and the ECO, with the route stage's stop threshold lifted. The deficit by class at each stage was:

.. list-table::
   :header-rows: 1

   * - Class
     - Placement estimate
     - Global route, after repair
     - Routed and after the ECO
   * - SRAM address and data
     - 27 ends, -109.4 ps (est.)
     - 4 ends, -64.2 ps (est.), FIFO write data on a detoured net
     - none below 0; worst +70.8 ps (est.)
   * - input ports
     - 8 ends, -52.2 ps
     - none
     - none; ``in_length`` +73.1 ps, ``out_ready`` into the egress clock gate enables +59.6 ps
   * - realignment shift select
     - none
     - none (28 ends at -39.1 ps before repair)
     - none; +151.5 ps
   * - reversal unit's macro outputs
     - none
     - none
     - none; +88.5 ps into the reversal unit
   * - output ports
     - none
     - none
     - none; +59.9 ps
   * - hold buffers at a path's front
     - none
     - 1 end (the FIFO net above)
     - none; +70.8 ps (est.) on ``in_action`` into the action SRAM's address

No class misses once routed and extracted: setup read +36.5 ps routed and +52.8 ps after the ECO, hold +8.1 ps at FF, and SLVT 8.8% of the logic cells. Synthesis against 833 ps put SLVT cells on the input adders, which took the ``in_length`` path from the expected -6 ps to +73.1 ps. What stopped the trial was a setting. Global route read -64.2 ps, under the 1.1 GHz grade's threshold of -18 ps, because one FIFO write-data net was detoured around the congestion at the FIFO pin edge (421 ps of wire delay on its global route, 46 ps routed).

The grade changes two settings, each in ``flow/grade_1200.tcl`` with its reason:

- The route stage starts detailed routing down to -83 ps at global route, a tenth of the period, since global route read 47 ps (909 ps) and 101 ps (833 ps) pessimistic against the routed layout.
- The clock tree is built from BUFx12 and BUFx16f alone. With the full buffer list the grade's placement gave the tree one more level than at 1.1 GHz, and the clock tree check read 360.0 ps of insertion at SS, over the 350 ps limit (record c4). With the two strongest buffers it reads 272.3 to 334.4 ps, and global route then reads +21.2 ps, so the threshold no longer binds (record c5).

The other settings of the flow were read again against the measured figures at 833 ps and kept:

- the ECO's margins of 60 ps for setup and 8 ps for hold, which g1's ECO reached or nearly (+52.8 ps and +8.1 ps, from +36.5 ps and -19.6 ps routed);
- no setup margin at the clock tree stage, which read +1.3 ps in g1 on a layout that then closed after routing;
- the route stage's margins of 5 ps setup and 2 ps hold, under which neither g1 nor c5 left a miss after routing;
- the SRAM clock lead of 5 ps and its 10 ps limit, with which the port register window reads 22.9 ps at SS (c5), within its 30 ps;
- the tree's skew limit of 30 ps, which is the port register window, a limit of both grades.

Nothing in the RTL or the floorplan needed a change, and no macro moved. Signed off in release 1.2, the grade read +54.2 ps of setup at SS, limited by ``out_ready`` into the egress clock gates' enables, and +7.4 ps of hold at FF (est.). In release 1.3, under the SRAM corner scales, it reads +15.3 ps at SS on ``in_action`` into the action SRAM's address (est.) and +7.6 ps of hold at FF (run r9).

Release 1.2 left two weaknesses that g1 found, because the grade closed with them and either change would have moved the 1.1 GHz layout. Release 1.3 moves both layouts anyway, and fixes both at their cause in the flow, for both grades:

- Setup and slew repair used the hold buffers (HB cells) as plain buffers, since the flow freed them before one repair call that took slew, setup and hold together. In g1, 961 of the 3,686 HB cells were such buffers, at 80 to 130 ps each, and in release 1.2's final layouts 1,236 (1.1 GHz) and 1,080 (1.2 GHz) were (record m1). Every stage now repairs hold with the HB cells freed, then slew and setup with them barred, then hold again with them freed. The first hold repair is needed because the router's setup repair also mends the hold misses it finds, and takes its own repair back when hold ends worse, which it did at the 1.1 GHz route stage with plain buffers alone (record c7).
- ``out_ready`` reached the egress clock gates' enables through nine cells, into a clock gate of the DC series whose enable setup is 1.6 to 1.8 times that of a plain gate (90.7 ps against about 52 ps at that path's slews). The gates also sit high in the tree (clock at 144 ps against the registers' mean of 325 ps in g1), so this path set the input ports' margin. The layout now bars the DC series, which takes the gate's enable setup to 42.9 ps. The tree then feeds the weaker plain gate 60 ps higher, so at 1.2 GHz the path runs through six cells with +46.0 ps at SS, against nine cells and +54.2 ps in release 1.2, and is no longer the grade's worst path at any corner. At 1.1 GHz it runs through a buffer and the enable gate, +116.9 ps (record c7). Feeding these two gates lower in the tree is the next step, and is left open.

Release 2.0 leaves the 1.2 GHz grade at +15.2 ps of setup in sign-off, against the target of +30 ps. Record c10
read the cause on both layouts and made three attempts, none released. ``in_action[9]`` carries four HB3 cells
into the action SRAM's address, and its hold at FF has 27.0 ps to spare on the extraction, since the route stage
padded it on the global route's estimate; removing or resizing such surplus padding on the extraction (trial t3)
takes that path to +52.6 ps. The next path, ``in_length[0]`` into the ``in_ready`` register, then reads +27.5 ps
with the slow corner alone and +34.4 ps in the flow: the flow times with both corners loaded, and its input delays
then count from a reference arrival 6.9 ps earlier than a session with the slow corner alone, as sign-off times,
so its repair stops short on every input path. Earlier SRAM clocks met the target on the flow's figures only at
the route stage (t2, +30.8 ps, lost in the ECO round) or not at all (t1, +29.5 ps), since against the registers'
mean the extraction put the pool SRAMs up to 27 ps later than the placement estimate that chose their feeds. The
next all-layer revision would time the repair's input paths with the slow corner alone and keep t3's surplus step.

Instance ledger
---------------

The requirement estimated about 50,000 placed instances, and the first plan split that into 16,000 flops, 26,000 other synthesized cells, 2,500 hold buffers, 600 clock buffers and 5 to 10% repair. Release 1.0 held 59,733 logic instances at ``LIST_MAX = 6``, the allowed setting nearest the estimate (run l1). Release 1.1 gates the clocks of the enabled register groups, keeps no buffers from the placer's trial repairs, pads hold only where it misses, and times the SRAM clock feeds (records a1 to a4). The table is the composition of the routed block of run r3 (release 1.1), counted from the final database by ``make ledger`` (``scripts/instance_ledger.tcl``), which puts every instance into exactly one class, beside that of run c1 (release 1.0).

.. list-table::
   :header-rows: 1

   * - Class
     - Instances (r3)
     - Share
     - Release 1.0 (c1)
     - First plan
   * - synthesized logic
     - 19,842
     - 39.2%
     - 23,729
     - 26,000 (other synthesized cells)
   * - inverters on the QN outputs of scan flops
     - 6,464
     - 12.8%
     - 6,650
     - none
   * - scan flops, other flops, clock gates
     - 15,507
     - 30.6%
     - 15,473
     - 16,000
   * - setup repair buffers and gates
     - 1,604
     - 3.2%
     - 6,594
     - 5 to 10% (repair)
   * - electrical repair buffers
     - 2,896
     - 5.7%
     - 313
     -
   * - clock tree buffers and inverters
     - 854
     - 1.7%
     - 637
     - 600
   * - hold buffers to SRAM inputs
     - 676
     - 1.3%
     - 968
     - 2,500
   * - hold buffers to scan flop SI pins (shift hops)
     - 696
     - 1.4%
     - 957
     - none
   * - hold buffers to flop data pins (flop to flop)
     - 1,128
     - 2.2%
     - 3,320
     - none
   * - input and output port buffers
     - 995
     - 2.0%
     - 1,092
     - none
   * - logic instances
     - 50,662
     - 100%
     - 59,733
     - about 50,000
   * - taps and end caps
     - 2,397 and 6,902
     -
     - 2,397 and 6,902
     -
   * - fillers and decaps
     - 46,798 and 120,110
     -
     - 53,528 and 120,784
     -
   * - SRAM macros
     - 14
     -
     - 14
     - 14

Synthesized logic includes 13 tie cells. Ten hold buffers that reach both a data pin and an SI pin are counted with the data pins.

The block is 662 instances over release 1.1's target of at most 50,000 logic instances, after three attempts (records a2 to a4). Most of the rest is structural. ASAP7's scan flop has only an inverted output, and synthesis keeps every register's polarity so that the equivalence proof can match registers by name, which leaves an inverter behind most flops. The scan enable needs 476 buffers to reach 15,491 SE pins within the slew limit, and the 512-bit data selects of the FIFO, insertion and egress need buffer trees as well. The west inputs' minimum delay of 0 ps at the mean clock arrival, and the 50 ps hold of the table SRAMs' write pins, which the port register window keeps from leading, set most of the hold buffers.

Release 1.3 holds 50,295 logic instances at 1.1 GHz and 50,080 at 1.2 GHz, 295 and 80 over the target, with its 793 spare cells counted apart as the ledger's own class (runs r8 and r9). The spares are not logic of the function, so the target is judged without them. The per-class counts of both grades, beside release 1.2's, are in record c7.

Release 2.0 removes cells that serve no function and keeps the rest. Before placement, an inverter whose only load is a second inverter goes with it, and the second one's loads take the first one's input (71 pairs at 1.1 GHz, 84 at 1.2 GHz). The structure of the first layout of release 2.0 showed few others (record c9): 348 inverter pairs in all, of which the setup repair makes and keeps 204 as repeaters, 678 buffers whose only load is a buffer, mostly chains of hold cells, and almost no duplicated logic. The 6,434 inverters behind the scan flops' QN outputs stay: synthesis already folds the inversion into the next gate where the kit has a cell for it, and the rest sit between registers, before port buffers and on mux selects, where only registers stored in complement would remove them, which sign-off's RTL check cannot pair. The 555 output port buffers could go, since the QN inverter behind each port register can drive its pin, but at 1.2 GHz that cost about 40 ps on ``out_ready`` into the egress gates, and sign-off asks for a buffer at each port that switches, so they stay. The hold cells set the rest. Across the layouts of record c9 the 1.1 GHz grade held 49,308 to 50,440 logic instances, with 341 to 1,031 hold cells at the SRAM inputs, between layouts that differed in little but the places of the spare kits. Release 2.0 holds 50,375 logic instances at 1.1 GHz and 50,252 at 1.2 GHz, 375 and 252 over the target, with 1,072 spare cells apart. The target stays open. Record c10 made three more attempts. Hold padding into SRAM inputs is 735 of the 3,042 padding cells at 1.1 GHz and 445 of 2,657 at 1.2 GHz, because most SRAMs' clock pins arrive after the registers' mean, by up to 20 ps at SS, where the plan asks for 5 ps ahead; clocking them earlier from the levels above the leaf feeds (t1, t2) gave 50,610 and 49,776, then 50,114 at 1.1 GHz, with the 1.2 GHz layout of t2 lost to a detour in the ECO round's reroute. Removing padding that the extraction shows to be surplus (t3) removed 57 and 81 cells, which the hold repair behind it partly took back: 50,329 and 50,230. Release 2.1 holds 49,571 logic instances at 1.1 GHz and 49,719 at 1.2 GHz, under the target in both grades (record c11). Nothing was changed for the count: the new layouts have fewer hold cells at flop data pins (676 and 827 against 1,366 and 1,391), where the padding moves with each layout's clock tree.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is used freely. SLVT is kept to at most 25% of instances, counted by our own script.

Scan
----

Sixteen chains: 15 in the core domain, balanced within one flop, and one in the ring domain. No chain crosses a clock domain or ends on a synchronizer stage. Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement. ASAP7's scan flop has only an inverted output, so the chains invert, and it has no asynchronous reset, which is why every reset here is synchronous. Clock gates take ``scan_en`` on their test enable.

Spare cells
-----------

The block carries spare cells so that a small change of the control logic can be made in the metal layers
alone, on the base layers of a release. Release 1.4 made such a change, the overrun bit, and its lessons size the
kits of release 2.0:

- One state bit took one flop and eleven gates: three AND2, two OA21, two AO22, two inverters, an OR2 and a
  NAND2. The kits ran out of AND2 and of the and-or cells first, and the choice by distance spread the change
  over three kits (1.1 GHz) and five (1.2 GHz).
- Every spare flop hung on ``core_clk``. The new register belonged to the ring domain, so its clock pin had to move
  onto a ``ring_clk`` leaf, which worked only because an ungated ring leaf passed close by.
- The read path ended at a port register by the ring pins, 23 um from the nearest kit.
- Once five kits were used, a counter register of the 1.2 GHz grade lay 33.6 um from the nearest kit left, over
  the 30 um rule.

A kit is now fifteen cells and its tie cell, all LVT, the flavour of most of the logic. A metal-only change
cannot change a cell's flavour, and LVT spares leave the SLVT share alone. Two AND2 and two of each and-or cell
hold a change of release 1.4's size in two kits: two kits give four AND2, four OA21, four AO22 and four
inverters against three, two, two and two. Two kits stand by the ring node, so such a change of a ring register
fits beside it, and any two kits of the control region hold it there.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Per kit
     - Use
   * - ``flop0``, ``flop1``
     - SDFHx1
     - 2
     - a state bit, with the registers' own scan flop; resets are synchronous and built from gates here
   * - ``inv0``, ``inv1``
     - INVx1
     - 2
     - polarity, the flops' inverted output, a mux select
   * - ``nand2``, ``nor2``, ``or2``
     - NAND2x1, NOR2x1, OR2x2
     - 3
     - enables, decodes and the synchronous reset term
   * - ``and2a``, ``and2b``
     - AND2x2
     - 2
     - decodes and enables, the cell that release 1.4 used most
   * - ``ao22a``, ``ao22b``
     - AO22x1
     - 2
     - a two-way mux with one inverter, or an and-or term
   * - ``oa21a``, ``oa21b``
     - OA21x2
     - 2
     - an or-and term, a hold or load condition
   * - ``xor2``
     - XOR2x1
     - 1
     - compares and counter bits
   * - ``buf``
     - BUFx2
     - 1
     - a repeater on a long new net
   * - ``tie``
     - TIELOx1
     - 1
     - holds every input of the kit low

The kits are placed after the first global placement, from the placed registers, the floorplan's regions and
the macros (``flow/spares.tcl``), and the legalizer moves them with the rest:

- two kits at the mean place of the ring flops, one above the other, whose flops take ``ring_clk``: four spare
  flops of the ring domain, balanced by the ring tree as ungated leaves like any ring register;
- four kits by the port registers, at the mean place of the flops that the west (``in_*``) and east (``out_*``)
  ports reach through logic alone, one for each edge's northern and southern half;
- kits on a grid of 36 um pitch over the core and on a second grid, of 36 um over the square root of two, over the
  plan's regions that hold control logic: ingress, action table (the lookup), control (ring node, table access,
  counters, header builder) and egress.

A grid point on a macro moves to the nearest side of it that lies in the core, and a grid point within 12 um of
a grid kit already taken is dropped. The kits by the ring node and the port registers are kept apart from that
rule, so that the count does not hang on where the registers were placed. The layout holds 67 kits, 1,072 cells
and 135 um2 of cell area, against release 1.4's 61 kits, 793 cells and 103 um2: 1.4% of the cell area, and 2.1%
against the logic instances. The growth is the three cells that release 1.4's change showed short in every kit,
and the six kits by the ring node and the port registers. A logic cell lies at most 29.3 um from the centre of its
nearest kit in both grades' routed layouts (an input port buffer), 12.3 um on average (record c9),
against the limit of 30 um that the spare check judges on every layout.

Every input goes to the kit's tie cell and every output stays open. The flops' clock pins join ``core_clk``, or
``ring_clk`` in the two ring kits, before the clock tree is built, so the tree balances them as ungated leaves
like any register of their domain, and a changed register can use one without a new clock connection. Their
data, scan input and scan enable are tied low, and they are on no scan chain. The other cells and the tie cells
are marked don't-touch, so that repair never removes or resizes them. The flops are left free, because a
don't-touch flop stops the tree builder.

Sign-off's checks need no listed case for the spares:

- structure: the open outputs drive no net, and the inputs are driven by tie cells;
- constrained: a spare flop's data pin is held constant, so its ends are not timed, and nothing else of the kit
  has a timed path;
- equiv and rtl: the spare flops feed nothing that is compared, so the final netlist still equals the synthesized
  one and the RTL;
- our own scan checks: the scan shift simulation flushes the 16 chains of the final netlist, on which no spare
  lies. The floorplan check and the final chain check fail on a spare flop that is on a chain, and on any other
  scan flop that is on none.

Spares take the manufacturability padding of their cell type, as every cell does: the scan flops and the AO22,
a gate of four inputs, get an empty site on each side. Every spare is named ``spare_kNNN_ROLE`` and every tie net
``spare_kNNN_tie_lo``, so ``spare_k*`` names all of them, and a later ECO's frozen check can list them as
changed. The instance ledger counts them as a class of their own, and the target of at most 50,000 logic
instances is judged without them. ``make check-spares`` confirms the count per cell, the tie-off, each flop's
clock (ungated from ``core_clk`` or ``ring_clk``, with at least four on ``ring_clk``), the padding and the reach
on the routed layout of each grade. With ``SPARES_USED`` it holds the spares that a metal-only change used to
its list, and reports the reach of the kits left.

ECO base
~~~~~~~~

Each grade keeps two build products as the base of a later ECO:

- ``FLOW_BUILD/base/tredegar_sre_GRADE_base.odb``, the final routed database, where a metal-only ECO starts;
- ``FLOW_BUILD/base/tredegar_sre_GRADE_base.def``, the final DEF, which sign-off's frozen check takes as its
  start and by which a rebuild is judged.

``make base`` (and ``make base GRADE=1200``) copies them from the final layout and compares both with the hashes
that ``flow/base_1100.sha256`` and ``flow/base_1200.sha256`` hold for this release. Release 1.3's final DEFs
have these SHA-256 hashes, and release runs r8 and r9 rebuilt both products to them:

.. list-table::
   :header-rows: 1

   * - Grade
     - Final DEF (SHA-256)
   * - 1.1 GHz
     - ``b48e04a7cdc707764c24d760b7e837c55cfeecd4747cca52e974f452bf256139``
   * - 1.2 GHz
     - ``7043e6f9a7a908012acaa5badda62e01dda8a8a813fd07d2c55c572baa6a0962``

Both are rebuilt byte for byte from the release commit with ``THREADS=8``: the thread count enters every stage's key and the placer's and
router's results, while the build folder's path enters neither product. ``make signoff`` runs ``make base``, so a
release run that does not rebuild the base fails.

Release 1.4 keeps these base layers and changes the metal layers only. A later metal-only change starts from
release 1.4's final layouts, whose DEFs have these SHA-256 hashes (release runs r10 and r11, equal to record c8's):

.. list-table::
   :header-rows: 1

   * - Grade
     - Final DEF of release 1.4 (SHA-256)
   * - 1.1 GHz
     - ``8034aa8f67696fbd80a0dfb42367713f2491bda15cf39b1f80749f3554d2726d``
   * - 1.2 GHz
     - ``8fd38ab4899d8a8f9681df3739020f2aa9c010faab76d784634d5bbeae04e1ea``

Release 1.4: the overrun bit as a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``STATUS`` bit 3, overrun (specified in the interface, Registers), to release 1.3's layout of
each grade in the metal layers alone. Release 1.3's RTL, bench, model and scripts stayed as they were, so that
``make base`` rebuilt each grade's base to the hashes above. The change lived in its own files, which release 2.0
removed from head once it folded the patches into ``rtl/``, ``model/`` and ``tb/``. They stay at the release
commit, 80fc442, from which ``doc/releases.rst`` says how each grade is rebuilt:

- ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``, which ``make eco-sources`` applied, without
  fuzz or offset, to copies under ``build/eco/src`` (``build/1200/eco/src``);
- ``eco/overrun.tcl``, the ECO stage on the base database, and ``eco/find_taps.py``, which finds the nets that it
  taps;
- ``eco/spares_used_1100.txt`` and ``eco/spares_used_1200.txt``, the spares that the stage used;
- the make rules in ``eco/*.mk``, the scripts ``scripts/eco_*.py`` and ``scripts/scan_chains_traced.tcl``, and the
  planted faults ``tests/cases/faults/eco_*.patch``;
- the sign-off configurations ``signoff/tredegar_sre_eco.toml`` and ``signoff/tredegar_sre_1200_eco.toml``.

The patched RTL was synthesized by the unchanged synthesis script (``make eco-synth``). That netlist was never
laid out: it was the reference against which equivalence judged the ECO layout. The ring timing and ring leaf
checks stay and run on each grade's final layout in ``make signoff`` (``make ring-timing`` and
``make check-ring-leaves``), and so does the spare check's mode with a list of used spares (``SPARES_USED`` of
``make check-spares``), which a planted fault runs.

Taps
^^^^

The base's net names are the synthesis tool's own, and the two grades' netlists differ, so the stage names no
net. ``find_taps.py`` reads the base DEF and the cells' Liberty functions, takes the ring node's registers
(their stored value, the complement of QN) and ports as variables, and evaluates every net within eight cells of
them whose support lies among them. A tap is the net whose truth table equals the term below; of several, the
one whose driver lies nearest to ``busy``. Before that it confirms the variables' polarity: the data pin of
``command_open`` must be ``take_command``. The structural taps are pins of named registers.

.. list-table::
   :header-rows: 1

   * - Tap
     - Function
     - 1.1 GHz
     - 1.2 GHz
   * - write_access
     - a write performed at this node (valid, command open, out of reset, hop count zero, write)
     - ``_20999_``
     - ``_18329_``
   * - read_select
     - a read performed at this node while no command word is taken, the read data select
     - ``_23000_``
     - ``_22932_``
   * - busy
     - busy
     - ``_23134_``
     - ``_37743_``
   * - not_data_range
     - address not 0x10 to 0x1F
     - ``net63770``
     - ``net54062``
   * - low_range
     - address 0x00 to 0x0F
     - ``_21564_``
     - ``_18317_``
   * - low_nibble_2, 3, 4
     - address bits 3:0 equal 2, 3, 4
     - ``_21671_``, ``_21573_``, ``_21741_``
     - ``_21573_``, ``_21477_``, ``_21643_``
   * - address_status
     - address 0x05
     - ``_23143_``
     - ``_18324_``
   * - not_reset
     - the ring node out of reset
     - ``net62959``
     - ``net52901``
   * - data_3
     - ``ring_in_data[3]`` behind its input buffers
     - ``net62684``
     - ``net52646``
   * - read_data_3
     - data pin of ``u_ring.ring_out_data[3]``
     - ``_23247_``
     - ``_23083_``
   * - overrun_clock, scan_enable
     - clock and scan enable pins of ``u_ring.busy``
     - ``clknet_leaf_1_ring_clk``, ``net64342``
     - ``clknet_leaf_5_ring_clk``, ``net54371``

Logic
^^^^^

The kit's scan flop has only an inverted output, and the flop stores the complement of overrun, so that its QN
net carries overrun itself. That net bears the RTL register's name, ``u_ring.overrun``, by which sign-off's
equivalence pairs a register in a cell of another name. Eleven gates make the next state and the read path:

- class write: ``write_access & (!not_data_range | low_range & (low_nibble_4 | low_nibble_2 | low_nibble_3))``,
  on an OR2, two OA21 and an inverter;
- not clear: ``!(write_access & address_status & data_3)``, on an AND2 and a NAND2;
- keep: ``overrun & !clear``, an AND2;
- next state: ``busy & class_write | not_reset & keep``, an AO22, and its complement, an inverter, into the
  flop. A write access already holds the reset term, so a reset clears the register, and a set and a clear never
  meet;
- read: ``read_data_3 | read_select & address_status & overrun``, on an AND2 and an AO22 (both of whose second
  pair of inputs take ``read_data_3``) ahead of the ring output register of bit 3. The read select, not the read
  access, is tapped because a command word takes priority in the RTL: with the read access alone the layout
  differed from the RTL in states that the ring never reaches but equivalence compares.

A first layout stored overrun itself, with the complement on the named net. Sign-off's equiv check passed on
it, and its rtl check failed on ``overrun`` and on bit 3 of the read data, as if it paired the named net with
the RTL register (record c8).

Each gate takes the nearest unused spare of its role to the mean place of the cells that drive its inputs, and
the flop the nearest spare flop to ``busy``. Each grade uses 12 spares, from three kits at 1.1 GHz and five at
1.2 GHz. ``eco/spares_used_1100.txt`` and ``eco/spares_used_1200.txt`` at commit 80fc442 give every pin's net.

.. list-table::
   :header-rows: 1

   * - Output net
     - Cell
     - 1.1 GHz
     - 1.2 GHz
   * - ``u_ring.overrun`` (QN)
     - SDFHx1
     - ``spare_k018_flop1``
     - ``spare_k018_flop1``
   * - ``eco_overrun_low_23``
     - OR2x2
     - ``spare_k057_or2``
     - ``spare_k056_or2``
   * - ``eco_overrun_low_class``
     - OA21x2
     - ``spare_k057_oa21``
     - ``spare_k056_oa21``
   * - ``eco_overrun_data_range``
     - INVx1
     - ``spare_k057_inv0``
     - ``spare_k056_inv0``
   * - ``eco_overrun_class_write``
     - OA21x2
     - ``spare_k054_oa21``
     - ``spare_k012_oa21``
   * - ``eco_overrun_write_status``
     - AND2x2
     - ``spare_k057_and2``
     - ``spare_k056_and2``
   * - ``eco_overrun_clear_n``
     - NAND2x1
     - ``spare_k057_nand2``
     - ``spare_k057_nand2``
   * - ``eco_overrun_keep``
     - AND2x2
     - ``spare_k018_and2``
     - ``spare_k018_and2``
   * - ``eco_overrun_next``
     - AO22x1
     - ``spare_k018_ao22``
     - ``spare_k057_ao22``
   * - ``eco_overrun_next_n``
     - INVx1
     - ``spare_k018_inv1``
     - ``spare_k057_inv1``
   * - ``eco_overrun_read_status``
     - AND2x2
     - ``spare_k054_and2``
     - ``spare_k012_and2``
   * - ``eco_overrun_read_data_3``
     - AO22x1
     - ``spare_k057_ao22``
     - ``spare_k054_ao22``

Clock and scan
^^^^^^^^^^^^^^

The spare flop's clock pin moves from its ``core_clk`` leaf onto the leaf that clocks ``busy``
(``clknet_leaf_1_ring_clk`` at 1.1 GHz, ``clknet_leaf_5_ring_clk`` at 1.2 GHz). The stage checks that the net
is fed from ``ring_clk`` through buffers alone and loads nothing but register clock pins, so no trunk changes
class or layer. ``busy`` is the register that the set term reads most, and on its own leaf the two have no skew
between them. The staging and snapshot leaves lie behind clock gates and were not candidates.

The flop joins the ring chain, chain 15, at the link between two flops of the same leaf that it lengthens
least: ``acknowledge_seen`` to ``busy`` at 1.1 GHz, 21.5 um longer, and ``ring_out_data[13]`` to
``acknowledge_seen`` at 1.2 GHz, 8.6 um. Its scan enable is the later flop's. Chain 15 grows from 662 to 663
flops and, since every scan flop inverts, now inverts. Joining keeps the block's scan coverage: left tied, the
register would be neither set nor observed by scan, and the eleven gates' faults would be untestable.

Routing
^^^^^^^

Every net whose pins change loses its wires: the taps, the ECO's new nets, the two clock leaves, the chain link,
the scan enable net and the kits' tie nets (31 nets at 1.1 GHz, 33 at 1.2 GHz). An incremental global route and
a detailed route lay them again. Sign-off's frozen check counts 33 and 35 rerouted nets: the detailed router also
relaid two untouched nets beside them in each grade: ``_00264_`` and ``net62686`` at 1.1 GHz, ``_22854_`` and
the ring clock trunk ``clknet_leaf_0_ring_clk`` at 1.2 GHz, which the rule report still finds on M5 to M7. No cell is added, removed, moved or resized.
The stage, with the finish stage and the GDS, takes about three minutes a grade and repeats byte for byte at
``THREADS=8``.

What the ECO teaches the spare plan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Every spare flop hangs on ``core_clk``. A ring register needed its clock pin moved onto a ring leaf, which
  works only where an ungated ring leaf passes close by. The next base should place some spare flops on each
  clock's ungated leaves, in the control region at least.
- One state bit used three AND2, two OA21, two AO22, two inverters, an OR2 and a NAND2. The kits ran out of
  AND2 and of the and-or cells before anything else, and no XOR2, NOR2 or buffer was needed. A kit with two
  AND2 and two of each and-or cell would have held most of the change in one kit; the choice by distance spread it
  over three and five kits.
- The read path ends at a port register by the ring pins, 23 um from the nearest kit at 1.1 GHz. Kits beside
  the port registers of the ring and the egress would shorten such nets.
- Reach over the kits left unused: at most 29.0 um (1.1 GHz, 58 kits) and 33.6 um (1.2 GHz, 56 kits, at a
  counter register), 12.9 and 13.7 um on average (the spare check with the used-spare list, release runs r10 and
  r11). At 1.2 GHz the change took five kits, and a cell of the counters is now farther than 30 um from a kit
  that is left. The 30 um limit stays a rule of the base; the next base should keep it over the kits that a
  change of the ring node would leave.
- The synthesis tool's net names differ between the grades, so a change must find its taps by function; the
  ring node's decode offered every term needed, in both grades.

Verification
------------

The transaction model (``model/``) gives the expected output packets and counters from the input packets and the table contents. The self-checking testbench drives the ports only, and its runs cover:

- a sustained workload with ``out_ready`` high and short and long packets mixed, printing ``FIGURE beats_per_cycle`` over the window from the first to the last output beat and ``FIGURE latency_cycles`` (the largest over its packets);
- random traffic with backpressure, and latency back at LAT after a stall;
- compressed and uncompressed lists of every length at every ``p mod 4``, P from 1 to 16383;
- framing and action errors, ``p + L > 2048`` included;
- table updates in traffic and counter reads over the ring;
- each reset alone in mid-traffic and in mid-handshake, short pulses with the request toggle at 1, and an access in the first cycle after each reset ends.

Every run that holds ``out_ready`` high asserts LAT on every packet, and no port may transfer in a reset cycle. Our own scripts cover scan shift through every chain of the final netlist, a four-state reset simulation, and the targets that sign-off does not measure.
