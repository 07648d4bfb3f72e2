r3: release 1.1
===============

Commit c20b49b, c2's flow with the layout stages extracting in OpenROAD with the kit's via resistances. A fresh clone with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in about 91 minutes, most of it beside run r2. The final DEF is byte for byte the trial layout of record c2.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 items against ``runs/signoff.csv`` from c2. Cell area is 9,395.9 um2 against 9,381.8, hold +7.7 ps against +1.1 ps, setup +67.2 ps against +70.4 ps and wire 1,085,703 um against 1,085,440 um, all within their tolerances. The planted faults were caught 9 of 9, and every own check passed (``own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (release 1.0)
     - r3 (release 1.1)
   * - logic instances (ledger)
     - 59,733
     - 50,662
   * - setup, func, SS
     - +53.1 ps (est.)
     - +67.2 ps (est., a lookup row register into a pool SRAM's address)
   * - hold, FF, both modes
     - +7.3 ps
     - +7.7 ps (est., a table write into the template SRAM)
   * - hold, TT and SS
     - +12.1, +22.3 ps
     - +13.0, +18.0 ps
   * - cell area
     - 10,137 um2
     - 9,396 um2
   * - signal wire
     - 1,086,831 um
     - 1,085,703 um
   * - power on the workload
     - 123.9 mW (est.)
     - 117.8 mW (est.)
   * - of which SRAMs, clock tree, registers, other logic
     - 94.8, 4.9, 12.1, 12.1 mW
     - 94.8, 4.0, 7.9, 11.0 mW
   * - clock insertion and skew at SS (own check)
     - 258.3 to 315.6 ps, 57.3 ps
     - 252.5 to 316.5 ps, 64.0 ps
   * - port skew (sign-off), port registers (own check)
     - 27.4 ps, 20.1 ps
     - 27.3 ps, 27.2 ps
   * - IR drop
     - 1.83% (est.)
     - 1.88% (est.)

Stages
------

The clock tree stage gave setup +28.0 ps and hold -0.9 ps on the placement estimate, and global route +19.4 ps and +2.1 ps. After detailed routing, on the new extraction, setup was +66.3 ps and hold -10.7 ps (c2: -6.0 ps on the router's own). The ECO closed hold to +8.0 ps in the functional mode and +8.1 ps in scan shift. 50,662 logic cells, 9,396 um2, 0 router markers. Of the ledger's classes only the hold buffers differ from c2: 676 at SRAM inputs (588), 696 at scan SI (652) and 1,128 at flop data pins and mixed (1,031).

Our timer on sign-off's parasitics (``macro_paths.txt``) agrees within 1.1 ps for setup and 0.4 ps for hold. Of the 100 worst setup paths at SS, 7 touch an SRAM pin, and of the 100 worst hold paths at FF, 23.

Not checked again here: the clock tree check and the hand-off SPEF still use the router's own extraction, so their figures equal c2's.
