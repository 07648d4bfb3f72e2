r17: release 2.1, the 1.2 GHz grade
===================================

Commit cebe7f5, the release commit of release 2.1. In the clone of run r16, whose ``build/`` was linked to an
empty cache folder, ``make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release`` started four minutes after
r16's. It rebuilt the grade from synthesis and passed every own check before the sign-off run, which the kernel
killed for memory 27 minutes in, after 19 groups had passed, while r16 ran its planted faults. Once r16 had ended the same command ran
again in the same clone; it rebuilt nothing of the layout, ran the own checks again and the sign-off run whole
(32 minutes).

Layout
------

``make base GRADE=1200`` found both hashes of ``flow/base_1200.sha256`` in both attempts: the layout is record
c11's 1.2 GHz layout byte for byte, the same at 8d490a3 and cebe7f5. ``layout.png`` is the GDS and ``units.png`` the
routed block coloured by unit; ``final.rpt`` is the finish stage's summary.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and
nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 against the figures of record c11, the
goals 4 of 4 and the planted faults 21 of 21 (``faults.txt``). Every own check passed (``own_checks.txt``), as in
r16.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 (r13)
     - release 2.1 (r17)
   * - setup at SS, TT, FF (func)
     - +15.2 ps (est.), ``in_action[9]`` into the action SRAM address
     - +31.1 ps (est.), ``in_action[6]`` into the action SRAM address; +137.4 ps (outputs), +182.5 ps (outputs)
   * - hold at FF, TT, SS (func)
     - +8.1 ps (est.)
     - +7.7 ps (est.), +13.9 ps, +20.9 ps
   * - ring clock: setup of ring registers at SS; hold of ring registers and ring inputs at FF
     - +576.7 ps; +10.3 and +9.9 ps
     - +564.5 ps; +8.3 and +8.9 ps
   * - core clock insertion at SS, skew, port register window
     - 249.7 to 286.4 ps, 36.7 ps, 16.9 ps
     - 252.9 to 289.1 ps, 36.1 ps, 12.9 ps
   * - clock slew at register clock pins, TT
     - not recorded
     - 35.9 ps
   * - output setup at SS, output hold at FF
     - +108.9 ps, +39.8 ps
     - +61.7 ps, +40.1 ps
   * - workload power, IR drop (est.)
     - 129.2 mW, 2.28%
     - 128.6 mW, 2.02%
   * - cell area, signal wire (finish stage)
     - 9,509 um2, 1,095,592 um
     - 9,448 um2, 1,101,887 um
   * - logic instances, spares
     - 50,252; 1,072 in 67 kits
     - 49,719; 1,072 in 67 kits, a kit within 29.1 um of every logic cell
   * - SLVT share
     - 8.3%
     - 8.3%

The README gives the trades against release 2.0 and their causes.
