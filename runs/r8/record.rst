r8: release 1.3, the 1.1 GHz grade
==================================

Commit dc9854a, the release commit of release 1.3. One fresh clone, with ``build/`` linked to an empty cache
folder and the lock beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for this grade, side by
side with r9 for the 1.2 GHz grade.

Layout
------

The flow rebuilt the grade from synthesis. The final DEF and the final database equal record run c7's byte for
byte: ``make base`` found both hashes of ``flow/base_1100.sha256`` (final DEF ``b48e04a7cdc70776``, the first 16
hex digits of its SHA-256). The routed block, coloured by unit, is ``units.png``, and the layout of the GDS is
``layout.png``.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and
nothing open (``signoff_verdicts.txt``). The lock check passed 3 of 3 items, the record check 18 of 18 against
c7's rows in ``runs/signoff.csv``, and the planted faults 13 of 13, among them the new ``spare_kit`` (caught by
the spare check) and ``base_hash`` (caught by ``make base``). The SRAMs are timed under the kit's SRAM-threshold
corner scales, which the constraints carry from this release on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r8
   * - setup at SS, TT, FF (func)
     - +69.9 ps (est., action SRAM ``rd_out[11]`` into ``u_ingress.owed[6]``), +199.2 ps, +264.2 ps
   * - hold at FF, TT, SS
     - +8.1 ps (a FIFO read-buffer entry into an insertion lane), +10.5 ps, +10.3 ps
   * - ring clock, setup at SS and hold at FF
     - +616.3 ps, +9.2 ps
   * - scan shift setup at SS
     - +5,021 ps
   * - output setup at SS, output hold at FF, port skew at SS
     - +152.4 ps, +32.7 ps, 25.2 ps of 45.45 ps allowed
   * - workload power, leakage at TT (est.)
     - 118.5 mW, 1.92 mW (0.116 mW in cells, 0.036 mW of it SLVT); spares 0.169 mW, 0.0009 mW of it leakage
   * - static IR drop, VDD and VSS (est.)
     - 1.69%, 1.65%
   * - cell area, signal wire, logic instances, spares
     - 9,521 um2, 1,095,134 um, 50,295, 793
   * - SRAM margin (``sram_margin.txt``): largest SS and smallest FF scale absorbed
     - 1.926 and 0.177 (est.); setup out of and into the SRAMs +69.8 and +131.7 ps

Own checks
----------

Every own check passed (``own_checks.txt``):

- Spare cells: 61 complete kits, 1,586 inputs tied, 793 outputs open, 122 flop clocks ungated from ``core_clk``,
  183 padded spares with no intrusion, every logic cell within 29.0 um of a kit (12.5 um on average).
- ECO base: both products equal to ``flow/base_1100.sha256``.
- Clock tree: insertion 271.7 to 342.2 ps at SS, skew 70.4 ps, port register window 22.7 ps.
- Hand-off: every model value within 1.99 ps of flat timing, every judged port slack within 0.001 ps of our own
  constraints (``budgets.txt``), SPEF equal to sign-off's parasitics after the run.
- SLVT 5.9% of the final cells, the rule report, equivalence of the placed netlist with the RTL, the scan shift
  through all 16 chains and the four-state reset simulation.

The worst paths through SRAMs are in ``macro_paths.txt``.
