r4: release 1.1.1
=================

Commit 061bfe6, release 1.1's RTL, testbench, outline and flow, with every extraction through one script and the hand-off views checked against flat timing and sign-off's parasitics. A fresh clone with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in 84 minutes.

Layout
------

The layout is byte for byte release 1.1's. Synthesis netlist, floorplan, placed, clock tree, routed and final DEFs equal run r3's, and the final GDS differs from r3's only in the time stamps of its library and cell headers (the two streams hash the same with those zeroed). Every figure of the README's table is therefore both releases' figure, except the clock tree check's and the hand-off views', which are now taken on sign-off's extraction. The timing models, constraints, abstract and netlist equal those of record h1 byte for byte.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 items against ``runs/signoff.csv`` from run c3, every figure equal. The planted faults were caught 10 of 10, the new one (``handoff_model``) with "differ by more than 3 ps", and every own check passed (``own_checks.txt``).

Hand-off views
--------------

After the sign-off run, ``make parasitics-compare`` found the hand-off SPEF of each corner equal to sign-off's parasitics in all 53,654 nets, 187,692.8 fF and 34,424,421 ohm in all (``spef_compare.txt``). Each corner's model agreed with flat timing of its session in all 9,264 values, within 1.99 ps for setup at a 20 ps transition, 1.00 ps for clock to output and 0.25 ps or less otherwise (``model_compare.txt``).

.. list-table::
   :header-rows: 1

   * - Figure (own check)
     - r4, sign-off's extraction
     - r3, router's extraction
   * - insertion at SS, late arrivals
     - 253.9 to 319.2 ps
     - 252.5 to 316.5 ps
   * - insertion at FF, early arrivals
     - 130.8 to 168.6 ps
     - 129.9 to 167.2 ps
   * - skew at SS and FF
     - 65.3 and 37.8 ps
     - 64.0 and 37.3 ps
   * - port registers, largest offset at SS and FF
     - 29.1 and 20.4 ps
     - 27.2 and 18.9 ps
   * - model insertion, ``core_clk`` rise at SS
     - 216.3 to 293.9 ps
     - 214.8 to 291.3 ps

The port register furthest from the mean is the clock pin of the FIFO SRAM ``u_fifo.u_odd_hi.u_macro``, 29.1 ps ahead at SS, 0.9 ps inside the limit. Sign-off's port skew is 24.0 ps at SS, against 45.45 ps allowed.

Not repeated here: the worst paths, which equal r3's (``runs/r3/worst_paths.txt``), since the layout and sign-off's figures are the same.
