c5: the 1.2 GHz grade signed off for its record, one planted fault short
=========================================================================

Commit 33ea5be (the 1.2 GHz grade with its clock tree built from BUFx12 and BUFx16f alone) ran ``make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--record`` in the working tree, with the lock beside the checkout.

Layout
------

The flow read +21.2 ps of setup at global route, where g1 read -64.2 ps with the full buffer list, so the route stage's threshold did not bind. Routed and after the ECO the flow read +54.2 ps of setup at SS and +7.4 ps of hold at FF. The block has 50,800 logic instances (ledger), 9,430 um2 of cells and 1,107,759 um of signal wire.

Sign-off
--------

Every check but one passed: 28 checks, with frozen, antenna, rebuilt and levels not applicable. The record check wrote the grade's 16 figures to ``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade, c5
     - 1.1 GHz grade, r5
   * - setup at SS, func
     - +54.2 ps, ``out_ready`` into the egress clock gate enable
     - +67.2 ps (est.), a lookup row register into a pool SRAM address
   * - setup at TT, FF
     - +153.0 ps, +179.1 ps
     - +194.0 ps, +223.3 ps
   * - hold at FF, TT, SS
     - +7.4 ps (est., into a pool SRAM), +10.2 ps, +12.2 ps
     - +7.7 ps (est.), +13.0 ps, +18.0 ps
   * - output setup at SS, output hold at FF
     - +101.6 ps, +42.1 ps
     - +126.0 ps, +37.5 ps
   * - port skew at SS (sign-off)
     - 37.5 ps of 41.65 ps allowed
     - 24.0 ps of 45.45 ps allowed
   * - scan shift setup at SS
     - +4,908 ps
     - +3,753 ps
   * - workload power at TT (est.)
     - 128.8 mW, of it 54.0 mW locked SRAM power
     - 117.8 mW, of it 49.5 mW
   * - leakage at TT
     - 1.937 mW
     - 1.908 mW
   * - static IR drop, VDD and VSS (est.)
     - 2.27%, 2.14%
     - 1.88%, 1.66%
   * - cell area, signal wire
     - 9,430 um2, 1,107,759 um
     - 9,396 um2, 1,085,703 um

The planted faults were caught 10 of 11. ``clock_insertion`` puts six BUFx4 between the clock port and the root of the tree, and at 1.1 GHz the layout reaches the clock tree check, which then fails on insertion. At 833 ps the extra latency at the registers moved the port budgets' reference and the global route read -100.2 ps, under the grade's threshold of -83 ps. So the route stage stopped before the check could run, and sign-off counts that as no catch. The 1.2 GHz configuration now plants three buffers (``clock_insertion_1200``), which still takes insertion far over 350 ps.

Own checks
----------

Every own check passed:

- clock tree on sign-off's extraction: insertion 272.3 to 334.4 ps at SS and 146.2 to 187.0 ps at FF, skew 62.1 ps and 40.8 ps, port register window 22.9 ps and 13.1 ps;
- SLVT: 4.4% of the placed cells and 8.8% of the final ones (4,456 of 50,800);
- rules: 0 intrusions in 29,391 padded cells, 0 of 191 clock trunks off M5 to M7, 0 of 1,832,314 shapes in reserved stripes;
- hand-off: the abstract equals the 1.1 GHz grade's byte for byte; every model value within 1.99 ps of flat timing; every judged port slack within 0.001 ps of our own constraints;
- equivalence, the scan shift through all 16 chains, the four-state reset simulation and the floorplan check.

Power by class (``make power-split`` on this run's report): standard cells and SRAM models 74.8 mW, with 4.66 mW in the clock tree, 8.39 mW in registers and 12.41 mW in other logic. The SLVT share of the final cells rose from 3.9% to 8.8%, and standard-cell leakage at TT rose from 0.103 mW to 0.132 mW (SLVT from 0.025 mW to 0.056 mW). The SRAM models hold most of the leakage (1.80 mW in both grades). Most of the 11.0 mW more comes from the faster clock.
