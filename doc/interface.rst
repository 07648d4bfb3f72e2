Tredegar-SRE interface
======================

Tredegar-SRE takes packets from the transmit scheduler on its west edge, prepends an outer IPv6 header and a Segment Routing Header (SRH), and hands the result to the MAC on its east edge. A control ring on the north edge loads its tables and reads its counters. This note gives everything that can be seen at the ports and registers, with the outcome wherever two requests meet on one address or resource. The pipeline behind it is in the design plan.

Ports
-----

Every port except the ring ports and ``ring_clk`` is timed by ``core_clk``. Buses are little-endian: byte ``j`` of a 512-bit beat lies in bits ``8j+7:8j``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 909 ps
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous to ``core_clk``
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - west
     - the beat is taken; a register output
   * - ``in_data``
     - in
     - 512
     - west
     - packet bytes, byte 0 in bits 7:0
   * - ``in_sop``
     - in
     - 1
     - west
     - first beat of a packet
   * - ``in_eop``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``in_empty``
     - in
     - 6
     - west
     - unused bytes at the top of the eop beat
   * - ``in_action``
     - in
     - 11
     - west
     - action index, sampled with the sop beat
   * - ``in_length``
     - in
     - 14
     - west
     - packet length P in bytes, sampled with the sop beat
   * - ``in_hash``
     - in
     - 20
     - west
     - flow hash, sampled with the sop beat
   * - ``out_valid``
     - out
     - 1
     - east
     - a beat is offered; a register output
   * - ``out_ready``
     - in
     - 1
     - east
     - the MAC takes the beat
   * - ``out_data``
     - out
     - 512
     - east
     - packet bytes, byte 0 in bits 7:0
   * - ``out_sop``, ``out_eop``
     - out
     - 1, 1
     - east
     - first and last beat
   * - ``out_empty``
     - out
     - 6
     - east
     - unused bytes at the top of the eop beat, 0 on other beats
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - north
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - north
     - ring word to the next node; register outputs
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs, chain ``k`` on bit ``k``
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs; low in the RTL, driven once the chains are stitched

A beat transfers on a rising edge of ``core_clk`` at which both valid and ready are high. ``in_ready`` may be high while ``in_valid`` is low. ``out_valid`` never falls while ``out_ready`` is low, except at a core reset, and the beat offered does not change until it transfers. Unused bytes above the end of a packet in an output eop beat are zero. ``in_empty`` and the data bytes above the packet's end are not used, except that ``in_empty`` is checked (see framing).

Pin order
---------

The pin script and the abstract read this table. Order counts from the south end of the west and east edges and from the west end of the north edge. A bus lists its bits from bit 0 upward. ``core_clk`` sits at the middle of the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Port
   * - west
     - 1
     - ``in_data``
   * - west
     - 2
     - ``in_valid``
   * - west
     - 3
     - ``in_ready``
   * - west
     - 4
     - ``in_sop``
   * - west
     - 5
     - ``in_eop``
   * - west
     - 6
     - ``in_empty``
   * - west
     - 7
     - ``in_length``
   * - west
     - 8
     - ``in_hash``
   * - west
     - 9
     - ``in_action``
   * - east
     - 1
     - ``out_data``
   * - east
     - 2
     - ``out_valid``
   * - east
     - 3
     - ``out_ready``
   * - east
     - 4
     - ``out_sop``
   * - east
     - 5
     - ``out_eop``
   * - east
     - 6
     - ``out_empty``
   * - north
     - 1
     - ``ring_clk``
   * - north
     - 2
     - ``ring_rst_n``
   * - north
     - 3
     - ``ring_in_valid``
   * - north
     - 4
     - ``ring_in_data``
   * - north
     - 5
     - ``ring_out_valid``
   * - north
     - 6
     - ``ring_out_data``
   * - north
     - 7
     - ``core_rst_n``
   * - north
     - 8
     - ``core_clk``
   * - north
     - 9
     - ``scan_en``
   * - north
     - 10
     - ``scan_in``
   * - north
     - 11
     - ``scan_out``

Packets
-------

A packet is P bytes (``in_length``, 1 to 16383) in ``B = ceil(P/64)`` beats. Its sop beat carries ``in_action``, ``in_length`` and ``in_hash``. The action entry that ``in_action`` selects gives the segment list and the template, and the engine sends the packet with an H-byte header in front of it, in ``ceil((P+H)/64)`` beats. The header is written below as bytes in wire order, and a multi-byte field goes most significant byte first.

Action entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``pointer``
     - first pool entry of the list, p
   * - 14:11
     - ``length``
     - segments in the list, L
   * - 15
     - ``compressed``
     - 1 for a list of 32-bit REPLACE-C-SIDs
   * - 21:16
     - ``template``
     - template index
   * - 38:22
     - reserved
     - stored and read back, not used

The entry is an action error when ``L = 0``, ``L > LIST_MAX`` (6) or ``p + L > 2048``. A packet with an action error is dropped whole and counted. Its beats are taken and discarded up to and including the first beat with ``in_eop``.

Template entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - source address
   * - 191:128
     - locator block (compressed lists)
   * - 199:192
     - traffic class
   * - 207:200
     - hop limit
   * - 215:208
     - next header of the SRH (the inner protocol)
   * - 255:216
     - reserved, stored and read back

Segment pool
~~~~~~~~~~~~

The pool holds 2048 entries of 128 bits. An uncompressed list of L segments takes entries p to p+L-1, one segment ``s_i`` (i = 1 to L, in the order the packet visits them) in each, ``s_1`` at entry p. A compressed list takes the same entries with one C-SID in bits 31:0 of each entry. Bits 127:32 of such an entry are not used.

Header
~~~~~~

The list gives ``n = L`` entries in the SRH, or ``n = ceil(L/4)`` when compressed, and ``H = 48 + 16n`` bytes (64 to 144).

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - version, traffic class 7:4
     - ``0x6`` and the template's traffic class
   * - 1
     - traffic class 3:0, flow label 19:16
     - template, ``in_hash``
   * - 2 to 3
     - flow label 15:0
     - ``in_hash``
   * - 4 to 5
     - payload length
     - ``8 + 16n + P``
   * - 6
     - next header
     - 43 (routing)
   * - 7
     - hop limit
     - template
   * - 8 to 23
     - source address
     - template
   * - 24 to 39
     - destination address
     - ``s_1``, or for a compressed list the locator block, ``c_1``, 30 zero bits and index 3 (bits 1:0 = 11)
   * - 40
     - SRH next header
     - template
   * - 41
     - SRH header extension length
     - ``2n``
   * - 42
     - routing type
     - 4
   * - 43
     - segments left
     - ``n - 1``
   * - 44
     - last entry
     - ``n - 1``
   * - 45
     - flags
     - 0
   * - 46 to 47
     - tag
     - 0
   * - 48 + 16j to 63 + 16j
     - segment list entry j (j = 0 to n-1)
     - see below

An uncompressed list puts ``s_{L-j}`` in entry j, so entry 0 holds the last segment and entry n-1 the first. A compressed list follows End with REPLACE-C-SID of the Compressed SRv6 Segment List Encoding (RFC 9800, section "REPLACE-C-SID Flavor"), with 32-bit C-SIDs, so the index is the two least significant bits of the destination's argument and slot ``i`` of an entry is its bits ``127-32i`` to ``96-32i``. Entry ``n-1-m`` holds ``c_{4m+i+1}`` in bits ``32i+31:32i`` (i = 0 to 3), with zeros where ``4m+i+1`` exceeds L. The first C-SID is then in slot 3 of entry n-1, as the destination's index says, and an endpoint reads ``c_1`` to ``c_L`` in order. For L = 2 the destination ends ``10000001 00000003`` for ``c_1 = 0x10000001``, and entry 0 is ``00000000 00000000 20000002 10000001`` in the order of the wire. Every entry is sent most significant byte first, as every 128-bit field is.

Output
~~~~~~

The output is the H header bytes followed by the P payload bytes, 64 to a beat, in ``T = ceil((P+H)/64)`` beats. ``out_sop`` marks the first, ``out_eop`` and ``out_empty = 64T - (P+H)`` the last.

Framing
~~~~~~~

Framing follows ``in_length``. The ingress opens a packet on a taken beat with ``in_sop`` while no packet is open, and counts its beats. Beats taken while no packet is open and without ``in_sop`` are discarded and not counted; this is how the ingress waits for a packet start after a core reset. Inside an open packet ``in_sop`` is ignored.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``in_eop`` on beat B, ``in_empty = (64 - P mod 64) mod 64``
     - normal packet
   * - ``in_eop`` on beat B, other ``in_empty``
     - framing error; the packet is sent as it is
   * - ``in_eop`` on beat i < B
     - framing error; the engine adds B - i beats of zeros, holding ``in_ready`` low meanwhile
   * - no ``in_eop`` on beat B
     - framing error; later beats are taken and discarded up to and including the next beat with ``in_eop``
   * - ``in_length = 0``
     - framing error; the packet is dropped whole like an action error

A packet with a framing error is counted once. An action error takes precedence over a framing error: such a packet is counted as an action error alone, and its beats are discarded up to the first ``in_eop``. The output of every sent packet matches its header.

Timing at the ports
-------------------

With ``out_ready`` high, the first beat of every packet transfers exactly ``LAT = 8`` cycles after its sop beat, and each later beat transfers no later than the cycle after the one before it or LAT cycles after the input beat that holds its last payload byte, whichever is later. ``in_ready`` is low in the cycle after a taken sop beat that closes its packet, so at most one sop is taken every second cycle.

A sop beat is taken in cycle c only if c is at least T cycles after the previous sop beat, T being the previous packet's output length, and the engine still owes at most ``LAT`` output beats of earlier packets, counted as the output lengths of all packets taken before c, less the beats that transferred at the east port before cycle c-1, less one if ``out_valid`` was high in cycle c-1. With ``out_ready`` high in cycle c-1 this count is exact, so a packet taken then leaves exactly LAT cycles later as long as ``out_ready`` stays high and the earlier packets' beats came in consecutive cycles. After backpressure the engine therefore returns to LAT with the first packet taken with ``out_ready`` high in the cycle before its sop. When the scheduler offers packets without gaps, each sop is taken T cycles after the previous one and the output carries one beat every cycle.

The first rule keeps a packet taken after an idle spell from catching up with the one before it, and the second brings the engine back to LAT after a stall. A dropped packet sets no T, though ``in_ready`` can stay low for a cycle or two after it. ``in_ready`` is also low while the payload FIFO (128 beats) lacks room, while all five header queue entries are taken, while zeros are added after an early ``in_eop``, during a core reset, and for one cycle between packets when a table request has waited for a free SRAM cycle.

Control ring
------------

The ring carries 16-bit words with a valid bit on ``ring_clk``. Every node, this one included, passes each word it takes to its output one cycle later. A frame is a command word followed at once by a data word, and frames are separated by at least one cycle with valid low.

Command word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:10
     - hop count
   * - 9
     - 1 for a write, 0 for a read
   * - 8
     - reserved, passed on unchanged
   * - 7:0
     - register address

A node takes a word as a command only if valid was low in the cycle before and the node has seen such an idle cycle since its reset ended. If valid is low in the next cycle, the command is dropped. Words that are neither a command nor its data word are passed on unchanged. A node passes a command on with the hop count less one (modulo 64). The node that receives a hop count of zero performs the access: on a write it stores the data word and passes it on, on a read it replaces the data word with the register's value. So the node at position k of the ring is addressed with a hop count of k, and a ring may hold up to 64 nodes.

A node in reset takes no word and sends none: ``ring_out_valid`` is low in every ring cycle in which the node is in reset. A word that arrives in a ring cycle in which the node is not in reset leaves one cycle later.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0x5352
   * - 0x01
     - ``SCRATCH``
     - R/W
     - 16 bits, no function
   * - 0x02
     - ``TABLE``
     - R/W
     - bits 1:0: 0 action table, 1 templates, 2 segment pool, 3 none
   * - 0x03
     - ``INDEX``
     - R/W
     - bits 10:0: entry (templates use bits 5:0)
   * - 0x04
     - ``COMMAND``
     - W
     - 1 table write, 2 table read, 3 counter snapshot; other values do nothing; reads 0
   * - 0x05
     - ``STATUS``
     - R, W1C
     - bit 0 busy, bit 1 dropped, bit 2 error, bit 3 overrun; writing 1 clears bits 1 to 3
   * - 0x10 to 0x1F
     - ``DATA0`` to ``DATA15``
     - R/W
     - staging words; ``DATAk`` is bits ``16k+15:16k`` of a table entry
   * - 0x20 to 0x34
     - ``SNAPk_w``
     - R
     - counter snapshot: counter k (0 to 6), word w (0 to 2) at ``0x20 + 3k + w``, bits ``16w+15:16w``

Other addresses read 0 and ignore writes. Unused register bits read 0.

A command sets busy, and busy clears when it completes. While busy is set, writes to ``TABLE``, ``INDEX``, ``DATA*`` and ``COMMAND`` are ignored, so the staged request stays as it was sent. Busy is taken as it stands in the ring cycle of the write's data word, so a write to ``COMMAND`` in the last cycle in which busy is set is ignored too.

A command that sets busy keeps it set at least through the data word of the next frame when a single idle cycle separates the two frames, at any ratio of the two clocks. If the command's data word is in ring cycle n, busy is set from cycle n+1 and reads 0 in cycle n+4 at the earliest. A command keeps busy set for at most 6 ``ring_clk`` cycles at the rated clocks (``core_clk`` at 1.1 or 1.2 GHz, ``ring_clk`` at 250 MHz), and busy then reads 0 in cycle n+7 at the latest. The request leaves for the core at the end of cycle n, and its acknowledge passes a two-flop synchronizer on ``ring_clk`` before busy clears, which takes three ring edges at least. The longest case is a segment pool access, which waits at most 8 core cycles for a macro cycle that no lookup reads. With one core period allowed for each crossing, its acknowledge then reaches the ring's synchronizer at most 15 core cycles (13.6 ns at 909 ps) after the end of cycle n, within four ring cycles. An acknowledge of an earlier command has always passed that synchronizer by cycle n, also after a reset of either domain, so it cannot end the new command. A core reset is the one exception: if the ring sees the core in reset in cycle n+1 or n+2, the command completes with dropped set and busy clears at the end of that cycle.

An ignored write sets overrun in the cycle of its data word, whatever the data word holds, and a ``STATUS`` read in any later frame returns it. Writes to ``STATUS`` and ``SCRATCH`` are performed while busy is set. Neither they nor writes to ``ID``, the ``SNAP`` registers or unused addresses set overrun, and no read does. Writing ``STATUS`` with bit 3 set clears it, and so does a ring reset.

A table command with ``TABLE = 3`` completes at once with error set, and with dropped set as well while the core is in reset. A table write stores the low bits of the staging words in the entry (39 bits of ``DATA0`` to ``DATA2``, 256 bits of ``DATA0`` to ``DATA15``, 128 bits of ``DATA0`` to ``DATA7``). A table read replaces all 16 staging words with the entry, zero above its width. A snapshot copies all seven counters at once into the ``SNAP`` registers.

Counters
~~~~~~~~

Counters are 48 bits wide and wrap. None can be cleared except by a core reset.

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counts
   * - 0
     - packets in
     - packets opened by a sop beat, dropped ones too
   * - 1
     - bytes in
     - ``in_length`` of those packets
   * - 2
     - packets out
     - packets whose eop beat transferred at the east port
   * - 3
     - bytes out
     - ``P + H`` of those packets
   * - 4
     - action errors
     - packets dropped for an action error
   * - 5
     - framing errors
     - packets with a framing error
   * - 6
     - output stall cycles
     - cycles with ``out_valid`` high and ``out_ready`` low

A snapshot holds every event counted before the core cycle in which it is taken, and none after. The cycle is not visible at the ports, so a bench that checks counters keeps the traffic still around a snapshot.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lookup and table write on one entry
     - a table request uses only SRAM cycles that no accepted packet needs, so a packet taken before the write is performed reads the old word and one taken after reads the new. Packets taken between the command frame and the end of busy may see either; packets taken after busy clears see the new word
   * - lookup and table read on one entry
     - the read returns the word as it stood when performed, with the same window
   * - two writes to one entry
     - impossible at once, since one command is open at a time; the later command wins
   * - a list changed while in use
     - a packet sees whole entries, but may see some entries of its list before a change and others after. Software writes a new list elsewhere and then the action entry
   * - counter event and snapshot in one cycle
     - the event counts after the snapshot
   * - counter wrap
     - the counter continues from 0
   * - command while busy
     - ignored, busy and the staging words unchanged, overrun set
   * - overrun set and cleared in one cycle
     - impossible. A node performs one access per command frame and a frame addresses one register, so no cycle holds both an ignored write and a write to ``STATUS``. A write to ``STATUS`` is never ignored, so the clearing write cannot set the bit
   * - dropped set and cleared in one cycle
     - the set wins: a command that completes with dropped in the cycle of a ``STATUS`` write clearing bit 1 leaves dropped set
   * - overrun set and ring reset in one cycle
     - the reset wins. The node takes no word while in reset, so the write is not performed and overrun reads 0 after the reset like every other ring register
   * - overrun across a core reset
     - kept, since a core reset does not clear it. While the ring sees the core in reset the bit acts as in any other cycle: a write ignored because busy is still set sets it, and once the core reset has cleared busy, writes are performed and do not set it
   * - command completes in the cycle of an ignored write
     - busy is still set in that cycle and reads 0 in the next, and overrun is set. The write stays ignored, so a ``COMMAND`` write in that cycle launches nothing
   * - command frame with no data word
     - dropped, nothing changes
   * - ring word while the ring is in reset
     - not taken and not passed on

Resets
------

Each domain has its own reset pin, passed through a two-flop synchronizer, and every register acts on it synchronously. Both clocks run during reset. The datapath registers that hold no state for control (beats, headers) have no reset.

A domain enters reset at the second rising edge of its clock after the edge that first samples its pin low. From that edge the domain's port registers show reset: ``in_ready`` and ``out_valid`` low for the core, ``ring_out_valid`` low for the ring. A pin must be low at one rising edge of its clock to be seen.

Before a domain leaves reset it makes sure that the other domain has cleared the request handshake between them. It tells the other domain that it is in reset while its pin is low, withdraws that once the pin is high and the other domain has answered, and then signals again and waits for the answer. It leaves reset at the edge after the second answer arrives, at most 8 cycles of its own clock and 6 of the other's after its synchronizer first sees the pin high (12 ``ring_clk`` cycles at the rated clocks). A reset pulse of any length therefore has the same effect. The core's first cycle out of reset is the first cycle with ``in_ready`` high. The ring node's first cycle out of reset is the first in which a word it receives is passed on, and it takes no command in that cycle, since it has not yet seen an idle cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset
     - counters, the ingress, header queue, payload FIFO and egress are cleared. An output packet that was open is cut off without ``out_eop``. After reset the ingress discards beats until it sees ``in_sop``. Tables keep their contents, and overrun keeps its value
   * - core reset with a table request open
     - the ring completes the request with dropped set. A request that the core had copied may or may not have been performed, and one that it had not copied is never performed. While the ring sees the core in reset, every table or snapshot command completes at once with dropped set and busy clear
   * - ring reset
     - all ring registers are cleared, among them overrun, the staging words and the snapshot. A request that the core had copied but not yet performed is abandoned, and the table is unchanged. The datapath runs on
   * - ring reset with a table request being performed
     - a write that the core had performed stays; its acknowledge is discarded
   * - both resets
     - each behaves as above; neither waits on the other's pin

Scan
----

In scan shift (``scan_en`` high) the 16 chains shift on ``core_clk`` (chains 0 to 14) and ``ring_clk`` (chain 15), from ``scan_in[k]`` to ``scan_out[k]``. The chains are built after synthesis, and their length is given in the integration notes. Functional behaviour assumes ``scan_en`` low.
