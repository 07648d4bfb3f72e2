r12: release 2.0, the 1.1 GHz grade
===================================

Commit c445b38, the release commit of release 2.0. One fresh clone, with ``build/`` linked to an empty cache
folder and the lock beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for this grade in 1 h 36 min;
the 1.2 GHz grade's flow ran beside it in the same clone (run r13). CI (``.ci/run`` with an empty HOME, in a second fresh
clone of c445b38) passed beside them in 19 min 51 s.

Layout
------

The flow rebuilt the grade from synthesis, and ``make base`` found both hashes of ``flow/base_1100.sha256``: the
layout is record c9's trial b6 byte for byte. ``layout.png`` is the GDS and ``units.png`` the routed block
coloured by unit; ``final.rpt`` is the finish stage's summary.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and
nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 against the figures of record c9, the
goals 4 of 4 and the planted faults 18 of 18 (``faults.txt``). Every own check passed (``own_checks.txt``): the
hand-off views, the boundary against release 1.4's abstract, the floorplan and scan chains, the clock tree, the
ring leaves, equivalence, scan shift, reset, the ECO base, the rules, the spares and the SLVT share, and behind
the sign-off run the ring timing, SRAM margin, ledger, macro paths, parasitics, power split and pictures.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 (r10)
     - release 2.0 (r12)
   * - setup at SS, TT, FF (func)
     - +69.9 ps (est.), +199.4 ps, +264.3 ps
     - +76.3 ps, +203.9 ps (outputs), +247.6 ps (outputs)
   * - hold at FF, TT, SS (func)
     - +8.1 ps, +10.5 ps, +10.7 ps
     - +7.4 ps, +12.4 ps, +20.0 ps
   * - ring clock: setup of ring registers at SS; hold of ring registers and ring inputs at FF
     - +616.2 ps; +10.8 and +9.0 ps
     - +646.9 ps; +11.6 and +8.8 ps
   * - ring clock leaves, SS and FF
     - 671 registers on 29 leaves, 183.4 to 193.6 ps; 99.6 to 108.0 ps
     - 675 registers (4 spare flops) on 23 leaves, 192.2 to 197.7 ps; 101.3 to 106.0 ps
   * - core clock insertion at SS, skew, port register window
     - 271.7 to 342.2 ps, 70.4 ps, 22.7 ps
     - 259.6 to 298.0 ps, 38.4 ps, 15.7 ps
   * - output setup at SS, output hold at FF
     - +152.0 ps, +32.6 ps
     - +128.9 ps, +41.4 ps
   * - workload power, IR drop (est.)
     - 118.5 mW, 1.69%
     - 118.1 mW, 1.66%
   * - cell area, signal wire (finish stage)
     - 9,521 um2, 1,095,446 um
     - 9,496 um2, 1,074,923 um
   * - logic instances, spares
     - 50,295; 793 (12 used)
     - 50,375; 1,072 in 67 kits, a kit within 29.3 um of every logic cell
   * - SLVT share
     - 5.9%
     - 5.3%

The setup figures at TT and FF are the worst of the sign-off slack check's items, outputs included. The README
gives the trades against release 1.4 and their causes.
