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
     - insertion delay at most 350 ps (release 2.0: at most 330 ps), to balance with the scheduler and the MAC; the timing model carries it
   * - ``ring_clk``
     - 4.0 ns
     - beside the ring pins
     - asynchronous to ``core_clk``; its own small tree

Port budgets count from the mean clock arrival at the block's registers: 360 ps for every ``core_clk`` input, 450 ps for every ``core_clk`` output, 1.6 ns for the ring ports, and 4.0 ns for every port in scan shift. The scheduler and the MAC must meet the other side of these budgets with the block's insertion delay added to their own trees.

The port registers' clock arrival is a boundary figure: the scheduler and the MAC balance their trees against it. Every new layout moves it, so the chip must balance its trees to the figures of the release it takes, which its timing models carry. The figures are the clock tree check's, on the final layout extracted as sign-off extracts it, for the 1,132 registers and the one SRAM (the action table's) that the west and east ports reach through logic alone, or that drive them.

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - Release 1.4: earliest to latest (mean)
     - Release 2.0: earliest to latest (mean)
     - Release 2.1: earliest to latest (mean)
   * - 1.1 GHz, SS
     - 271.7 to 309.8 ps (287.5)
     - 267.2 to 292.3 ps (279.6)
     - 257.1 to 292.6 ps (268.4)
   * - 1.1 GHz, FF
     - 141.9 to 165.7 ps (151.3)
     - 138.9 to 158.3 ps (150.3)
     - 133.8 to 151.2 ps (141.2)
   * - 1.2 GHz, SS
     - 272.0 to 320.9 ps (297.1)
     - 255.7 to 282.3 ps (265.4)
     - 258.0 to 283.6 ps (271.0)
   * - 1.2 GHz, FF
     - 150.7 to 176.0 ps (162.8)
     - 132.4 to 153.9 ps (141.3)
     - 133.8 to 153.1 ps (142.8)

Release 2.1's column is record c11's, on the layouts that its release runs rebuilt byte for byte. The other two are record c10's, on release 2.0's and release 1.4's layouts rebuilt from their commits. Figures that these notes gave before record c10 counted a wrong set of registers and are withdrawn: 266.1 to 291.3 ps (275.6) and 137.2 to 159.1 ps (145.9) at 1.1 GHz, 258.3 to 277.5 ps (269.1) and 132.4 to 149.0 ps (143.1) at 1.2 GHz for release 2.0, and 273.9 to 314.8 ps (292.2), 143.9 to 172.5 ps (153.6), 286.9 to 322.5 ps (302.4) and 155.5 to 180.1 ps (165.1) for release 1.4.

Hold inside the block at FF is +8.1 ps at 1.1 GHz and +7.6 ps at 1.2 GHz (an estimate, on a table write into the template SRAM) in release 1.3 (runs r8 and r9), against +7.7 and +7.4 ps in release 1.2; release 2.0's figures are in the README. Flat timing at the chip can read hold inside a block a few picoseconds worse than the block alone, so the chip's flat timing must check this block's inside at FF.

SRAM corner margin
------------------

The SRAM macros' Liberty has a typical view only. From release 1.3 the constraints time them with the corner
scales of the kit's SRAM-threshold cells, which their periphery is built of: at SS 1.623 times typical on clock
to output (with the 5% late derate on top) and on setup checks, at FF 0.674 times typical on clock to output
(with the 5% early derate), with hold and setup checks kept typical at FF. The scales are the largest SS ratio
and the smallest FF ratio of the SRAM-threshold BUFx4 and DFFHQNx1 over their TT delay at a slew of 9 ps and a
load of 5 fF (``scripts/sram_scales.py``). Sign-off judges both grades under them. ``make sram-margin`` repeats
the timing on sign-off's parasitics and finds how far each grade could go, on the final layouts of release 1.3
(record c7, the same layouts as release runs r8 and r9). Every figure here is an estimate until the vendor's
corner views replace the typical one.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS out of SRAMs
     - +69.8 ps, action SRAM ``rd_out[11]`` to ``u_ingress.owed[6]``
     - +47.9 ps, FIFO ``u_even_hi`` ``rd_out[118]`` to ``u_fifo.g_buffer[2].entry[374]``
   * - setup at SS into SRAMs
     - +131.7 ps, ``in_action[1]`` to the action SRAM's ``addr_in[1]``
     - +15.3 ps, ``in_action[2]`` to the action SRAM's ``addr_in[2]``
   * - largest SS scale absorbed (the constraints take 1.623)
     - 1.926
     - 1.832
   * - hold at FF out of SRAMs
     - +103.0 ps, pool ``g_bank[0].u_lo`` ``rd_out[41]`` to ``u_pool.g_bank[0].entry2_q[41]``
     - +107.3 ps, template SRAM ``rd_out[185]`` to ``u_lookup.template_locator[57]``
   * - hold at FF into SRAMs
     - +8.4 ps, ``u_access.staging_copy[98]`` to a pool SRAM's ``wd_in[98]``
     - +8.3 ps, ``u_access.staging_copy[120]`` to the template SRAM's ``wd_in[120]``
   * - smallest FF scale absorbed (the constraints take 0.674)
     - 0.177
     - 0.156

Port budgets count from the clock arrival at a register near the mean, which sign-off's SDC library (sourced by
the constraints) picks from the timer's own arrivals. In release 1.3 the router's timer picked another register than
sign-off's at 1.2 GHz (303.3 against 304.4 ps of late arrival), so the analysis read the ``in_action`` path 1.2 ps
above sign-off and failed its own check against sign-off's worst slack. The analysis now takes each clock's
reference pin from the constraints that sign-off's session of the same mode and corner wrote beside its report,
and lists the pin that the SDC library would have taken. On release 1.3's layouts its worst slack then agrees with
sign-off's as follows.

.. list-table::
   :header-rows: 1

   * - Worst slack
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS, analysis and sign-off
     - +69.8 and +69.9 ps
     - +15.3 and +15.3 ps
   * - hold at FF, analysis and sign-off
     - +8.1 and +8.1 ps
     - +8.1 and +7.6 ps

The check allows 0.5 ps. At FF at 1.2 GHz the two are 0.48 ps apart although they count from the same pin,
because sign-off's worst path is the table write into the template SRAM (``u_access.staging_copy[120]``), which
the router's timer reads at +8.3 ps. It gives the buffer that drives that SRAM's clock pin 0.6 ps less delay
than sign-off does, at the same load. The worst path of the analysis, in the counters, is within 0.1 ps of
sign-off's figure for it.

When the vendor's corner views arrive, the SRAMs' derates in the functional constraints go back to the usual 5%
and the scales come out. A macro whose SS clock to output exceeds 1.926 (1.1 GHz) or 1.832 (1.2 GHz) times the
typical 218 ps, or whose setup at SS exceeds 1.623 times 50 ps by more than the into-SRAM margins above, misses
setup on the paths named. Hold into the SRAMs rests on the 50 ps typical hold requirement at every corner. A
fast view with a larger hold requirement takes that excess off the +8.3 ps, so the chip must check it.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes a two-flop synchronizer in its own domain. A pin must be low at one rising edge of its clock to be seen. Both clocks must run during reset. A domain enters reset at the second edge after its synchronizer first sees the pin low and leaves it at most 8 cycles of its own clock and 6 of the other's after its synchronizer first sees the pin high (12 ``ring_clk`` cycles at the rated clocks), once the other domain has cleared its side of the request handshake. The two resets may be applied in any order and any overlap.

A core reset cuts off an output packet that is in progress without ``out_eop``. The MAC must drop such a packet. After reset the ingress discards beats until ``in_sop``, so the scheduler may also cut a packet short at reset.

Latency
-------

With ``out_ready`` high the first output beat of every packet leaves exactly 8 ``core_clk`` cycles after its sop beat, and the MAC's one-step timestamp correction uses this figure. After backpressure the figure returns with the first packet taken while ``out_ready`` has been high for a cycle. The block never offers a first beat (``out_valid``) earlier than 8 cycles after its sop.

Physical
--------

- Outline: a rectangle twice as wide as tall, sized from the cell area at 46% starting utilization. The die size is printed by the floorplan stage and recorded in runs/.
- Pins: west and east signal pins on M4 in the interface note's pin order, north pins on M5. Nothing of the block's is on M8 or M9.
- Reserved stripes for chip wires crossing the block: on M7 0.512 um every 2.56 um and on M6 0.512 um every 5.12 um, counted from the die origin, free of block metal.
- Supply: VDD and VSS straps on M7 are the block's supply pins. The chip's M8 straps are assumed to run east to west at 10.8 um per net, and the block's IR-drop figure is taken with feed points at their crossings with the M7 straps. The block's share of the 3% drop budget is what the chip's grid leaves it.

Scan
----

Sixteen chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``. ASAP7's scan flop has only an inverted output, so a chain with an odd number of flops inverts. ``scan_en`` must be low in functional operation.

Placement stitches the chains by place, and the clock tree stage orders the flops between each chain's ends by clock leaf. The chain report and the flop order of the final layout (``make check-scan-chains``, in ``scan/`` of the build) are what a test program takes, and the scan shift simulation of the final netlist takes its lengths from the same report. The overrun register lies on chain 15. Release 2.1's chains are the same length in both grades:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Inverts
   * - 0, 2, 4, 6, 8, 10, 12
     - ``core_clk``
     - 985
     - yes
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``core_clk``
     - 986
     - no
   * - 15
     - ``ring_clk``
     - 663
     - yes

Release 2.0 had 985 flops on chains 0, 1, 3, 4, 6, 7, 9, 10, 12 and 13 and 986 on chains 2, 5, 8, 11 and 14, three fewer in all, and release 1.3 had 662 on chain 15. The order differs between releases and grades. A test program for release 1.3's chain 15 shifts one bit short and reads it inverted.

Hand-off views
--------------

The views come from each grade's final layout, and ``make check-boundary`` compares the abstract's pins (name, layer, place and size), outline and reserved-stripe obstructions with a table of release 2.0's abstract (``flow/boundary_2_0.tsv``, written by ``scripts/boundary_table.py``), which both grades must equal. Release 2.0's abstract is the same file as release 1.4's. ``make handoff`` writes the views from the routed database into the ``handoff`` folder of the build and then checks them. Any failed check stops the step with a ``FAIL`` line and the faults found. Each speed grade hands off its own set, made and checked the same way from its own layout: ``make handoff`` gives the 1.1 GHz grade's in ``build/flow/handoff``, and ``make handoff GRADE=1200`` the 1.2 GHz grade's in ``build/1200/flow/handoff``. The two grades share the abstract's pins and obstructions, since outline, pins and stripes are the same, but not the netlist, parasitics, models or constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Made by
     - Checked by
   * - ``tredegar_sre.gds``
     - the layout, cells merged
     - copy of the final stage's GDS
     - sign-off (DRC, LVS)
   * - ``tredegar_sre.lef``
     - abstract: pins in table order, M1 to M7 obstructed except the pins, the reserved stripes and the supply straps
     - the layout session of the hand-off script, which draws the obstructions itself
     - hand-off check: open area, stripes, pin access, M8 and M9, pin shapes and pin order
   * - ``tredegar_sre_abstract.rpt``
     - obstructions of each layer and what its open area is
     - hand-off check
     -
   * - ``tredegar_sre_{ss,tt,ff}.lib``
     - timing model of one corner, with the insertion delay of each clock
     - one timer session for each corner, on the hand-off SPEF
     - the same session: every arc against flat timing of the block, within 3 ps
   * - ``tredegar_sre_{ss,tt,ff}.spef``
     - extracted parasitics (the kit has one set of rules, so the three are equal)
     - copy of the final stage's extraction, made as sign-off makes its own
     - hand-off check: every routed net of the database, and no other; after sign-off, every net against sign-off's parasitics
   * - ``tredegar_sre.v``
     - netlist without fillers, decaps and taps
     - the layout session
     - hand-off check: instances and nets against the database
   * - ``tredegar_sre_func.sdc``, ``tredegar_sre_scan_shift.sdc``
     - constraints of each mode, self-contained
     - two sessions for each mode on the hand-off SPEF, one at SS for the ``-max`` budgets and one at FF for the ``-min`` budgets
     - hand-off check: no ``source``, procedure or reference pin, every port budget a number against a clock; the port budget check: every port's setup slack at SS and hold slack at FF against the mode's own constraints, within 0.2 ps

A picture of the abstract's south-west corner goes to ``reports/abstract_corner.png`` of the build, the comparison of each timing model to ``reports/handoff_CORNER_model.rpt``, and the port budget check of each mode to ``reports/handoff_MODE_budgets.rpt``.

Abstract
^^^^^^^^

The abstract closes every layer of the block from M1 to M7 over the whole die, so that the chip's router never uses a gap between the block's own wires. Three kinds of opening are left:

- the reserved stripes on M6 and M7, over the full die, counted from the die origin,
- each signal pin on its own layer (M4 west and east, M5 north) with the layer's minimum spacing around it, which reaches the die edge,
- the M7 supply straps, which stand as ``VDD`` and ``VSS`` pin shapes.

Nothing is written on M8, M9 or a cut layer. The abstract has no symmetry, because a flipped block would move its stripes off the chip's grid.

The check reads the abstract as text and the pin order table of the interface note through the flow's own parser. It fails when any part of M1 to M7 outside these openings is left open, when an obstruction covers a stripe, a pin's spacing or a supply strap, when a shape lies on any layer other than M1 to M7, when a pin shape differs from the routed database, and when the pins along an edge or in the file differ from the table's order.

Parasitics
^^^^^^^^^^

Every extraction of the flow runs OpenROAD's extractor on a DEF of the layout with the kit's rules and the kit's via resistances on the cut layers, as sign-off does. This covers the route, ECO and final stages, the clock tree check and the hand-off. The hand-off SPEF is the final stage's extraction, so the models, the constraints and the final stage's timing read the same parasitics. The router's own extractor gives vias no resistance, and release 1.1's hand-off SPEF came from it.

After the sign-off run, ``make parasitics-compare`` sets each corner's hand-off SPEF against sign-off's parasitics of the same layout, net by net in total capacitance and total resistance, and fails when a net differs by more than 1% (differences under 0.01 fF or 0.1 ohm count as rounding) or is missing on either side. On release 1.1's layout, which release 1.1.1 keeps, every one of the 53,654 nets has equal totals in both files (record h1 and run r4). Release 1.1's hand-off SPEF had 6.4% more capacitance in all (199,663 fF against 187,693 fF), 1.4% less resistance, and 50,640 nets more than 1% off in capacitance (up to 66%, on nets of a few hundredths of a femtofarad) and 44,525 in resistance (up to 7.4%).

Timing models
^^^^^^^^^^^^^

Each corner's model is written in a session that has loaded only that corner, because with several corners loaded the fast model took the slow corner's clock-to-output, which hides hold at the top. The model's constraints are the functional ones without ``set_driving_cell``, so that the chip's own drive counts.

The model carries the insertion delay of ``core_clk`` and ``ring_clk`` as a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on the clock pin, with rise and fall tables over the input transition. Setup and hold arcs of the inputs hold the margins with the 5% derates in them, since the chip's timer does not derate a check. Clock tree paths and clock-to-output arcs are cell delays to the chip's timer, which derates them itself, so they are written without derate.

In the same session, after the model is written, the timer times every arc again on the flat block:

- setup and hold of each input against its clock: data arrival from the port, less the capture clock's arrival at the register, plus the register's setup or hold time (the other way round for hold), the largest over the input's registers, at the constraints' derates;
- clock-to-output of each output: its latest and earliest arrival from the clock edge, at the constraints' load (4 fF on the east outputs and ``in_ready``, 8 fF on the ring and scan outputs) and a derate of 1;
- insertion of each clock: the earliest and latest arrival at its registers and SRAM clock pins, at a derate of 1.

Each is taken at an ideal input transition, which is what the model's constraints give the ports, and again at 20 ps, a point of the model's tables above the 13 ps median transition that the functional constraints' ``BUFx4_ASAP7_75t_L`` gives the inputs at SS (10.9 to 78.0 ps over the 605 inputs, record h1). ``scripts/compare_model.py`` reads the model's tables at the same transitions and, for an output, at the model's pin capacitance plus the load. The step fails when any value differs by more than 3 ps, or when an arc of these kinds is on one side only. The tolerance covers two effects that were measured on release 1.1's layout (record h1). Setup tables read at a 20 ps clock and data transition together lie up to 2.0 ps above flat timing, since the model's tables do not hold the joint effect of both transitions exactly. Output tables read between their load points lie within 1.0 ps. Every other value agrees within 0.25 ps, and the insertion exactly. The faults that the check is there for are larger. Release 1.1's models, on the router's own extraction, differ by up to 18 ps at SS and 14 ps at FF, and a model written before the parasitics are read is off by up to 288 ps (the planted fault).

.. list-table::
   :header-rows: 1

   * - Corner
     - Values
     - Setup
     - Hold
     - Clock to output
     - Insertion, ``core_clk`` rise, min to max
   * - SS
     - 9,264
     - 0.25 ps (2.0 at 20 ps)
     - 0.01 ps
     - 1.0 ps
     - 216.3 to 293.9 ps (release 1.1: 214.8 to 291.3)
   * - TT
     - 9,264
     - 0.12 ps (2.0 at 20 ps)
     - 0.01 ps
     - 0.5 ps
     - 163.0 to 221.7 ps (release 1.1: 161.9 to 220.6)
   * - FF
     - 9,264
     - 0.12 ps (2.0 at 20 ps)
     - 0.01 ps
     - 0.5 ps
     - 133.4 to 182.6 ps (release 1.1: 132.4 to 181.5)

The largest difference between model and flat timing in each group is given, from record h1, and the release run r4 repeated every figure. Arcs whose paths start or end at an SRAM pin rest on the SRAM Liberty, which has a typical view only and carries the corner scales of the SRAM corner margin section below, so they are estimates.

The insertion that ``make check-clock-tree`` reports is larger by the delay of the ``BUFx4_ASAP7_75t_L`` that the functional constraints put on ``core_clk``, and is derated.

Constraints
^^^^^^^^^^^

Our constraints set each port budget against the clock arrival at a reference pin, a register clock pin near the mean arrival of the block's registers that the sign-off procedures pick for each clock. The timer reads that pin's arrival as the outside register's clock, in the pessimistic sense for each check:

.. list-table::
   :header-rows: 1

   * - Budget
     - The outside register's edge is
     - Written on the ideal clock as
     - Taken at
   * - input ``-max``
     - the launch, at the pin's late arrival
     - budget + late arrival
     - SS
   * - input ``-min``
     - the launch, at the pin's early arrival
     - budget + early arrival
     - FF
   * - output ``-max``
     - the capture, at the pin's early arrival
     - budget - early arrival
     - SS
   * - output ``-min``
     - the capture, at the pin's late arrival
     - budget - late arrival
     - FF

An input launched later arrives later, so its budget grows by the arrival. An output captured later may arrive later, so its budget shrinks by it. Each corner is timed in a session of its own on the routed database with the hand-off SPEF, as sign-off times it, and its own reference pin is used. The first lines of each file name every reference pin and arrival taken. The clocks stay propagated in the file, since a delay at a port counts from the clock's ideal edge either way. ``set_driving_cell`` is written without its library, so that the same file serves every corner.

Worked at 909 ps on release 1.1.1's layout (record h2). The SS reference for ``core_clk`` is ``u_lookup.packet_compressed`` (early 246.76 ps, late 286.51 ps), and the FF reference is a header queue bit (early 160.63 ps, late 185.48 ps).

- West input ``in_length[0]``: ``-max`` 360 + 286.51 = 646.51 ps, so the data must arrive 646.51 ps after the ideal edge at SS. ``-min`` 0 + 160.63 = 160.63 ps at FF.
- East output ``out_valid``: ``-max`` 450 - 246.76 = 203.24 ps, so the output is due at 909 - 30 - 203.24 = 675.76 ps after the ideal edge at SS. ``-min`` 0 - 185.48 = -185.48 ps, so at FF it must not change before 185.48 + 10 = 195.48 ps.

.. list-table::
   :header-rows: 1

   * - Port, budget
     - Release 1.1.1
     - Release 1.1.2
   * - ``in_length[0]``, 360 ps / 0
     - 651.40 / 154.50
     - 646.51 / 160.63
   * - ``out_valid``, 450 ps / 0
     - 741.40 / 154.50
     - 203.24 / -185.48
   * - ``ring_in_valid``, 1.6 ns / 0
     - 1,776.28 / 93.25
     - 1,772.71 / 91.77
   * - ``ring_out_valid``, 1.6 ns / 0
     - 1,776.28 / 93.25
     - 1,453.67 / -107.36

Release 1.1.1 added the mean register arrival to every budget, outputs included. Its east outputs were due 137.6 ps after the ideal edge, before any register of the block is clocked, and its output hold budgets hid up to 340 ps of a miss.

Port budget check
"""""""""""""""""

``make handoff`` times each mode on the hand-off netlist and SPEF under its written file and under its own constraints, in one session a corner at SS and at FF, with the same libraries and setup. ``scripts/compare_budgets.py`` then compares the worst setup and hold slack of every port, inputs and outputs, core and ring ports alike, and fails when a port is timed under one file only or when a judged slack differs by more than 0.2 ps.

- ``-max`` budgets are judged by setup slack at SS and ``-min`` budgets by hold slack at FF, the corners whose arrivals they took. The other two (hold at SS and setup at FF) are listed in the report and not judged. A file of plain numbers holds one arrival for each budget, and the reference arrival differs between the corners by 100 ps or so.
- An output path that the own constraints capture at the reference pin shares the top of the clock tree with its launch, and the timer gives the shared part's early-late difference back (clock reconvergence pessimism removal). The ideal clock of the written file shares nothing with the tree, so it gets no such credit. The check sets each written slack against the own slack less that credit, path by path, and the report lists both. The credit reaches 26.4 ps at SS and 12.1 ps at FF (``ring_out_data[0]`` and ``scan_out[15]``), by which the written file is the more pessimistic. A chip's own clock tree shares even less with the block's.
- Both sides read the same netlist, parasitics and libraries, and the written budgets carry four decimals, so the two agree to the timer's rounding. On release 1.1.1's layout the largest judged difference was 0.001 ps over 1,157 and 1,158 ports of the two modes (record h2). The tolerance of 0.2 ps leaves room for that rounding and is far below the smallest error of the kinds that the check is there for: the mean register arrival in place of the reference pin's moved inputs by 4.9 ps, and release 1.1.1's file was up to 538.2 ps off at SS and 340.0 ps at FF.

The planted fault ``handoff_budgets`` adds the reference arrival to every budget, as release 1.1.1 did, and the check fails on it in every sign-off run.

Rule script
-----------

The manufacturability rules are checked by ``scripts/check_rules.tcl`` on the routed DEF. The chip team runs it from a checkout of the block with its build in place::

    make check-rules RULES_STAGE=final

The build must sit at the same ``FLOW_BUILD`` path that wrote it (``build/flow`` by default), because the stage keys hold the paths of the files that they hash. From any other path make would rebuild the layout before the check.

Inputs are the final DEF (``final.def`` of the build), the kit's technology LEF, the L and SL cell LEFs, the SRAM LEFs, and the SS Liberty files of the cells. The rules take their settings from the flow's settings file (``padding_sites``, ``stripe_rules`` and ``clock_layers``) and the cell classes from the flow's Liberty classifier.

.. list-table::
   :header-rows: 1

   * - Rule
     - Checks
     - Reads from the kit
   * - padding
     - one free site on each side of every scan flop, clock gate, full adder and gate of four or more inputs, which holds nothing or a filler (``FILLER``, ``FILLERxp5``), never a decap, since decaps hold devices
     - cell classes from the Liberty (``clock_gating_integrated_cell``, an ``ff`` whose next state selects between two inputs, a sum and a carry function, the count of input pins), and the site width of the rows
   * - stripes
     - no supply wire or via, signal wire or pin shape on M6 or M7 inside a reserved stripe
     - pitch and direction of M6 and M7 from the technology LEF
   * - clock trunks
     - every clock net that reaches no register or SRAM clock pin runs on M5 to M7, except vias and stubs of at most 1.5 um
     - routing levels of M5 and M7 from the technology LEF, flops from the Liberty classes, SRAMs as block macros of the LEF

On the release 1.1 layout (run r3) it reports 29,378 padded cells with no intrusion, 1,808,025 shapes on M6 and M7 with none in a reserved stripe, and 218 clock trunk nets routed with no wire off M5 to M7. Release 1.0 (run r1) had 32,409, 1,885,338 and 145.

The step prints one summary line for each rule (``padding:``, ``stripes:``, ``clock trunks:``), then ``PASS`` or ``FAIL`` with up to ten faults of each rule. The whole log is ``logs/check_rules.log`` of the build. The exit status is 0 on a pass and 1 on any fault. A missing file or a script error also ends with a non-zero status.
