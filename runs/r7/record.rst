r7: release 1.2, the 1.2 GHz grade
==================================

Commit b7977c6, the release commit of release 1.2. In the clone of run r6, with ``build/`` linked to an empty cache folder and the lock beside it, ``make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release`` built the 1.2 GHz grade into ``build/1200`` side by side with r6.

The first attempt built the whole layout and passed every own check. Its sign-off run was then killed by the kernel for lack of memory, about four minutes in, after 14 of its checks had passed and none had failed, while r6's sign-off and a CI run shared the machine (47 GB). ``make signoff`` was started again in the same clone and build. It rebuilt nothing of the layout, since every stage was up to date, and ran the own checks and the whole sign-off run again. The log of the killed attempt was not kept in the project.

Layout
------

The layout equals record run c5's. The synthesis netlist and the final DEF are byte for byte c5's (final DEF ``eef08e21c77a8a85``, the first 16 hex digits of its SHA-256), and every figure of the sign-off report equals c5's. The routed block, coloured by unit, is ``units.png``.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and nothing open (``signoff_verdicts.txt``). The lock check passed 3 of 3 items, the record check 18 of 18 against c5's rows in ``runs/signoff.csv``, and the planted faults 11 of 11. Among them, ``clock_insertion_1200`` was caught with insertion at 409.3 ps, as in its trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
   * - setup at SS, TT, FF (func)
     - +54.2 ps (``out_ready`` into the egress clock gate enable), +153.0 ps, +179.1 ps
   * - hold at FF, TT, SS
     - +7.4 ps (est., into a pool SRAM's write data), +10.2 ps, +12.2 ps
   * - ring clock, setup at SS and hold at FF
     - +529.9 ps, +7.6 ps
   * - scan shift setup at SS
     - +4,908 ps
   * - port skew at SS (sign-off)
     - 37.5 ps of 41.65 ps allowed
   * - workload power, leakage at TT (est.)
     - 128.8 mW, 1.94 mW (0.132 mW in cells, 0.056 mW of it SLVT)
   * - static IR drop, VDD and VSS (est.)
     - 2.27%, 2.14%
   * - cell area, signal wire, logic instances
     - 9,430 um2, 1,107,759 um, 50,800

Own checks
----------

Every own check passed (``own_checks.txt``), as listed below.

- Hand-off: every model value within 1.99 ps of flat timing, every judged port slack within 0.001 ps of our own constraints (``budgets.txt``), and after sign-off the SPEF equal to sign-off's parasitics in all 53,784 nets.
- Clock tree: insertion 272.3 to 334.4 ps at SS, skew 62.1 ps, port register window 22.9 ps.
- SLVT: 8.8% of the final cells.
- Rule report, equivalence, the scan shift through all 16 chains and the four-state reset simulation.

The worst paths through SRAMs are in ``macro_paths.txt``.
