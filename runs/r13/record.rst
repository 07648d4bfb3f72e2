r13: release 2.0, the 1.2 GHz grade
===================================

Commit c445b38, the release commit of release 2.0. In the clone of run r12, whose ``build/`` was linked to an
empty cache folder, the grade's flow ran beside r12's, and ``make signoff GRADE=1200 THREADS=8
SIGNOFF_FLAGS=--release`` followed once r12 had ended; it rebuilt nothing of the layout.

Layout
------

``make base GRADE=1200`` found both hashes of ``flow/base_1200.sha256``: the layout is record c9's trial b6 byte
for byte. ``layout.png`` is the GDS and ``units.png`` the routed block coloured by unit; ``final.rpt`` is the
finish stage's summary.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and
nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 against the figures of record c9, the goals
4 of 4 and the planted faults 18 of 18 (``faults.txt``). The own checks are in ``own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 (r11)
     - release 2.0 (r13)
   * - setup at SS (func)
     - +15.3 ps (est.)
     - +15.2 ps (est.), ``in_action[9]`` into the action SRAM address
   * - hold at FF (func)
     - +7.6 ps (est.)
     - +8.1 ps
   * - ring clock: setup of ring registers at SS; hold of ring registers and ring inputs at FF
     - +532.5 ps; +8.7 and +10.8 ps
     - +576.7 ps; +10.3 and +9.9 ps
   * - core clock insertion at SS, skew, port register window
     - 272.0 to 333.2 ps, 61.3 ps, 20.0 ps
     - 249.7 to 286.4 ps, 36.7 ps, 10.9 ps
   * - output setup at SS, output hold at FF
     - +71.3 ps, +41.1 ps
     - +108.9 ps, +39.8 ps
   * - workload power, IR drop (est.)
     - 129.2 mW, 1.89%
     - 129.2 mW, 2.28% (VSS; VDD 2.09%)
   * - logic instances, spares
     - 50,080; 793 (12 used)
     - 50,252; 1,072 in 67 kits, a kit within 29.3 um of every logic cell
   * - SLVT share
     - 8.3%
     - 8.3%

The README gives the trades against release 1.4 and their causes.
