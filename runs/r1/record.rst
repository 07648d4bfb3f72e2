r1: release 1.0
===============

Commit d4a8d0b. A fresh clone with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 72 minutes: synthesis to GDS in 4 minutes, the hand-off views and own checks in 7, the sign-off run with ``--release`` in 55, then the ledger, the macro path report and the pictures.

Verdict
-------

SIGNOFF PASS, 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and nothing open: ``signoff/pending`` is empty (``signoff_verdicts.txt``). The record check compared the run with ``runs/signoff.csv`` (written by c1) and passed 18 of 18 items. Every figure equals the recorded one: setup +53.1 ps (estimate), hold +7.3 ps, power 123.88 mW (estimate), cell area 10,137 um2, die 70,628 um2, 1 beat per cycle, latency 8 cycles. The final DEF and the abstract are byte for byte those of c1, and the flow's stage reports, the ledger and the macro path report are the same files, so there is no finding to explain.

Every own check passed on the release layout (``own_checks.txt``): hand-off check, floorplan and scan, clock tree (insertion 258.3 to 315.6 ps at SS, skew 57.3 ps, port registers within 20.1 ps), SLVT 3.5% placed and 6.0% routed, equivalence, scan shift through 16 chains, four-state reset, and the rule report (0 padding intrusions in 32,409 padded cells, 0 of 1,885,338 shapes in a reserved stripe, 0 of 145 clock trunk nets off M5 to M7). Each of the nine planted faults made its check fail in the fault check of this run.

Hand-off views
--------------

``make handoff`` built the views from the release layout and its check passed:

::

    abstract: 1160 signal pins, 73 supply shapes, 1641 obstructions
    pin order: west edge 567 pins
    pin order: east edge 522 pins
    pin order: north edge 71 pins
    constraints: func 2316 port budgets
    constraints: scan_shift 2318 port budgets
    netlist: 59747 instances, 62734 nets; database 59747 instances (183611 physical-only left out), 62734 nets
    parasitics: ss 62729 nets; database 62729 routed nets (5 single-pin nets without wires left out)
    PASS: abstract, pin order, constraints, netlist and parasitics of tredegar_sre

The TT and FF parasitics match the database in the same way. The abstract's obstructions per layer (``abstract.rpt``, areas in um2, die 70,627.9 um2):

.. list-table::
   :header-rows: 1

   * - Layer
     - Rectangles
     - Closed
     - Open
     - Open for stripes
     - Open for signal pins
     - Open for supply pins
   * - M1, M2, M3
     - 1 each
     - 70,627.9
     - 0
     - 0
     - 0
     - 0
   * - M4
     - 1,092
     - 70,619.4
     - 8.5
     - 0
     - 8.5
     - 0
   * - M5
     - 143
     - 70,627.3
     - 0.6
     - 0
     - 0.6
     - 0
   * - M6
     - 37
     - 63,507.9
     - 7,119.9
     - 7,119.9
     - 0
     - 0
   * - M7
     - 366
     - 49,192.4
     - 21,435.4
     - 14,143.6
     - 0
     - 7,291.8

Nothing lies on M8 or M9. ``abstract_corner.png`` shows the south-west 8 um of the abstract: the M7 stripes open between the obstructions, the M7 supply strap as a pin, and the first west pins on M4.

The timing models carry the ``core_clk`` insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (``model_clock_ss.rpt``, ``_tt``, ``_ff``). At an ideal input transition, beside the clock tree check on the same layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model, min to max rise
     - Timer in the model's session, derated
     - Clock tree check
   * - SS
     - 225.2 to 290.5 ps
     - 213.9 to 305.1 ps
     - 258.3 to 315.6 ps
   * - TT
     - 173.5 to 226.8 ps
     - 164.8 to 238.1 ps
     - not run
   * - FF
     - 140.9 to 191.2 ps
     - 133.9 to 200.7 ps
     - skew 39.1 ps

The model's figures are the timer's without the 5% derate. The clock tree check takes the late arrival at every sink, SRAM clock pins included, with the functional constraints, which put a ``BUFx4_ASAP7_75t_L`` on ``core_clk``; the model leaves that driver to the chip, and its minimum is the early arrival. The constraints go out as one file per mode with plain port budgets, headed by the clock arrivals used (``handoff_func_sdc_head.txt``): ``core_clk`` late 277.2 ps at SS for ``-max`` and early 148.6 ps at FF for ``-min``, so a west input's 360 ps budget is written as 637.2 ps.
