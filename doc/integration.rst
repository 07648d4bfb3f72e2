Integration notes
=================

Tredegar-SRE is placed twice on the chip, once per 400 GbE port, with no instance-specific straps. Each copy sits between its transmit scheduler on the west and its MAC on the east, and joins the control ring on the north edge. The ports and registers are in the interface note.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Notes
   * - ``core_clk``
     - 909 ps
     - middle of the north edge
     - insertion delay at most 350 ps, to balance with the scheduler and the MAC; the timing model carries it
   * - ``ring_clk``
     - 4.0 ns
     - beside the ring pins
     - asynchronous to ``core_clk``; its own small tree

Port budgets count from the mean clock arrival at the block's registers: 360 ps for every ``core_clk`` input, 450 ps for every ``core_clk`` output, 1.6 ns for the ring ports, and 4.0 ns for every port in scan shift. The scheduler and the MAC must meet the other side of these budgets with the block's insertion delay added to their own trees.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes a two-flop synchronizer in its own domain. A pin must be low at one rising edge of its clock to be seen. Both clocks must run during reset. A domain enters reset at the second edge after its synchronizer first sees the pin low and leaves it at most 12 ``ring_clk`` cycles after the pin is seen high, once the other domain has cleared its side of the request handshake. The two resets may be applied in any order and any overlap.

A core reset cuts off an output packet that is in progress without ``out_eop``. The MAC must drop such a packet. After reset the ingress discards beats until ``in_sop``, so the scheduler may also cut a packet short at reset.

Latency
-------

With ``out_ready`` high the first output beat of every packet leaves exactly 8 ``core_clk`` cycles after its sop beat, and the MAC's one-step timestamp correction uses this figure. After backpressure the figure returns with the first packet taken while ``out_ready`` has been high for a cycle. The block never sends a first beat earlier than 8 cycles after its sop.

Physical
--------

- Outline: a rectangle twice as wide as tall, sized from the cell area at 46% starting utilization. The die size is printed by the floorplan stage and recorded in runs/.
- Pins: west and east signal pins on M4 in the interface note's pin order, north pins on M5. Nothing of the block's is on M8 or M9.
- Reserved stripes for chip wires crossing the block: on M7 0.512 um every 2.56 um and on M6 0.512 um every 5.12 um, counted from the die origin, free of block metal.
- Supply: VDD and VSS straps on M7 are the block's supply pins. The chip's M8 straps are assumed to run east to west at 10.8 um per net, and the block's IR-drop figure is taken with feed points at their crossings with the M7 straps. The block's share of the 3% drop budget is what the chip's grid leaves it.

Scan
----

Sixteen chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``. The chain lengths are in the stitch report of each run. ASAP7's scan flop has only an inverted output, so a chain with an odd number of flops inverts. ``scan_en`` must be low in functional operation.

Hand-off views
--------------

``make handoff`` builds the GDS, an abstract LEF with the pin order and the reserved stripes, Liberty timing models at the slow and fast corners (each written in a session of its own, with the insertion delay in the clock arcs), the netlist, SPEF and the SDC, from the routed database.
