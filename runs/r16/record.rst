r16: release 2.1, the 1.1 GHz grade
===================================

Commit cebe7f5, the release commit of release 2.1. One fresh clone, with ``build/`` linked to an empty cache
folder and the lock beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for this grade in 57 min; the
1.2 GHz grade's run (r17) started beside it four minutes later in the same clone.

Layout
------

The flow rebuilt the grade from synthesis, and ``make base`` found both hashes of ``flow/base_1100.sha256``: the
layout is record c11's 1.1 GHz layout byte for byte. ``layout.png`` is the GDS and ``units.png`` the routed block
coloured by unit; ``final.rpt`` is the finish stage's summary.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and
nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 against the figures of record c11, the
goals 4 of 4 and the planted faults 21 of 21, the three new ones among them (``faults.txt``). Every own check
passed (``own_checks.txt``): the stage keys, the hand-off views, the boundary against release 2.0's abstract, the
floorplan and placed scan chains, the clock tree, the ring leaves, equivalence of the placed netlist, the final
scan chains and the shift of the final netlist, reset, the ECO base, the rules, the spares and the SLVT share, and
behind the sign-off run the ring timing, SRAM margin, ledger, macro paths, parasitics, power split and pictures.
The spare check of this commit still skipped decaps in its padding sites; its mend (bab525a) passes on this layout
(record c11).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 (r12)
     - release 2.1 (r16)
   * - setup at SS, TT, FF (func)
     - +76.3 ps, +203.9 ps (outputs), +247.6 ps (outputs)
     - +77.4 ps (est.), +210.8 ps, +256.0 ps (outputs)
   * - hold at FF, TT, SS (func)
     - +7.4 ps, +12.4 ps, +20.0 ps
     - +7.8 ps (est.), +12.7 ps, +9.6 ps
   * - ring clock: setup of ring registers at SS; hold of ring registers and ring inputs at FF
     - +646.9 ps; +11.6 and +8.8 ps
     - +620.4 ps; +10.3 and +9.4 ps
   * - core clock insertion at SS, skew, port register window
     - 259.6 to 298.0 ps, 38.4 ps, 12.7 ps
     - 253.6 to 299.5 ps, 45.9 ps, 24.2 ps
   * - clock slew at register clock pins, TT
     - not recorded
     - 30.4 ps
   * - output setup at SS, output hold at FF
     - +128.9 ps, +41.4 ps
     - +132.2 ps, +40.6 ps
   * - workload power, IR drop (est.)
     - 118.1 mW, 1.66%
     - 117.9 mW, 1.91%
   * - cell area, signal wire (finish stage)
     - 9,496 um2, 1,074,923 um
     - 9,443 um2, 1,091,932 um
   * - logic instances, spares
     - 50,375; 1,072 in 67 kits
     - 49,590; 1,072 in 67 kits, a kit within 29.3 um of every logic cell
   * - SLVT share
     - 5.3%
     - 6.5%

The hold at SS (+9.6 ps) is a scan shift hop (``scan_in[6]`` into a header queue flop's SI). The README gives the
trades against release 2.0 and their causes.
