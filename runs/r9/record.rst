r9: release 1.3, the 1.2 GHz grade
==================================

Commit dc9854a, the release commit of release 1.3. One fresh clone, with ``build/`` linked to an empty cache
folder and the lock beside it, ran ``make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release`` for this grade, side by
side with r8 for the 1.1 GHz grade.

The first attempt built the whole layout and passed every own check, the ECO base included. Its sign-off run was
then killed by the kernel for lack of memory, after 8 of its checks had passed and none had failed, while r8's
sign-off shared the machine and all of its 47 GB were in use. ``make signoff`` was started again in the same
clone and build once r8's sign-off had reached its planted faults. It rebuilt nothing of the layout, since every
stage was up to date, and ran the own checks and the whole sign-off run again. The log of the killed attempt
was not kept in the project.

Layout
------

The flow rebuilt the grade from synthesis. The final DEF and the final database equal record run c7's byte for
byte: ``make base`` found both hashes of ``flow/base_1200.sha256`` (final DEF ``7043e6f9a7a90801``, the first 16
hex digits of its SHA-256). The routed block, coloured by unit, is ``units.png``, and the layout of the GDS is
``layout.png``.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and
nothing open (``signoff_verdicts.txt``). The lock check passed 3 of 3 items, the record check 18 of 18 against
c7's rows in ``runs/signoff.csv``, and the planted faults 13 of 13, among them ``spare_kit`` and ``base_hash``.
The SRAMs are timed under the kit's SRAM-threshold corner scales.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
   * - setup at SS, TT, FF (func)
     - +15.3 ps (est., ``in_action[2]`` into the action SRAM's address), +148.0 ps, +205.1 ps (both ``out_ready``
       into the egress gate enable)
   * - hold at FF, TT, SS
     - +7.6 ps (est., into the template SRAM's write data), +13.5 ps, +15.1 ps
   * - ring clock, setup at SS and hold at FF
     - +532.5 ps, +8.5 ps
   * - scan shift setup at SS
     - +4,937 ps
   * - output setup at SS, output hold at FF, port skew at SS
     - +71.3 ps, +41.1 ps, 28.0 ps of 41.65 ps allowed
   * - workload power, leakage at TT (est.)
     - 129.2 mW, 1.93 mW (0.126 mW in cells, 0.047 mW of it SLVT); spares 0.184 mW, 0.0009 mW of it leakage
   * - static IR drop, VDD and VSS (est.)
     - 1.89%, 1.88%
   * - cell area, signal wire, logic instances, spares
     - 9,516 um2, 1,098,593 um, 50,080, 793
   * - SRAM margin (``sram_margin.txt``): largest SS and smallest FF scale absorbed
     - 1.832 and 0.156 (est.); setup out of the SRAMs +47.9 ps. The analysis's own agreement check fails at this
       grade by 1.2 ps, since it counts the port budgets from another reference register than sign-off.

Own checks
----------

Every own check passed (``own_checks.txt``):

- Spare cells: 61 complete kits, 1,586 inputs tied, 793 outputs open, 122 flop clocks ungated from ``core_clk``,
  183 padded spares with no intrusion, every logic cell within 28.7 um of a kit (12.4 um on average).
- ECO base: both products equal to ``flow/base_1200.sha256``.
- Clock tree: insertion 272.0 to 333.3 ps at SS, skew 61.3 ps, port register window 20.0 ps.
- Hand-off: every model value within 1.99 ps of flat timing, every judged port slack within 0.001 ps of our own
  constraints (``budgets.txt``), SPEF equal to sign-off's parasitics after the run.
- SLVT 8.3% of the final cells, the rule report, equivalence of the placed netlist with the RTL, the scan shift
  through all 16 chains and the four-state reset simulation.

The worst paths through SRAMs are in ``macro_paths.txt``.
