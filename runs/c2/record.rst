c2: closure run of release 1.1
==============================

Commit 623b039, the gated RTL with the flow of record a4 (candidate 2). A fresh clone with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 77 minutes. The layout is cell for cell candidate 2 of a4, and ``runs/signoff.csv`` was rewritten.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree
     - +28.0
     - -0.9
     -
   * - global route
     - +19.4
     - +2.1
     -
   * - detailed route, extracted
     - +57.4
     - -6.0
     - 0 antenna violations
   * - ECO (setup to 60 ps, hold to 8 ps)
     - +60.7
     - +7.8, scan shift +8.1
     -
   * - final
     - +60.7
     - +8.1 at FF, +18.9 at SS
     - 50,433 logic cells, 9,382 um2, 1,086,655 um of signal wire, 0 router markers

These are the flow's own figures (``cts.rpt``, ``route.rpt``, ``eco.rpt``, ``final.rpt``). The ledger is in ``ledger.txt``.

Sign-off
--------

SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, levels and record not applicable (``signoff_verdicts.txt``). The planted faults were caught 9 of 9, and every own check passed (``own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (release 1.0)
     - c2
   * - logic instances (ledger)
     - 59,733
     - 50,433
   * - setup, func, SS
     - +53.1 ps (est.)
     - +70.4 ps
   * - hold, FF (both modes)
     - +7.3 ps
     - +1.1 ps (est.)
   * - cell area
     - 10,137 um2
     - 9,382 um2
   * - signal wire
     - 1,086,831 um
     - 1,085,440 um
   * - power on the workload
     - 123.9 mW (est.)
     - 117.7 mW (est.)
   * - of which SRAMs, clock tree, registers, other logic
     - 94.8, 4.9, 12.1, 12.1 mW
     - 94.8, 4.0, 7.9, 11.0 mW
   * - clock skew at SS, port skew
     - 57.3 ps (own check), 27.4 ps
     - 64.0 ps (own check), 27.3 ps
   * - IR drop
     - 1.83% (est.)
     - 1.88% (est.)

The worst setup path at SS runs from ``in_length[1]`` to ``u_ingress.length_units[9]`` (+70.4 ps), and no longer through an SRAM pin.

Hold missed release 1.0's figure. Sign-off's worst hold path at FF goes from ``u_access.staging_copy[12]`` to the write data of ``u_pool.g_bank[0].u_lo`` at +1.1 ps (``worst_paths.txt``), where the flow's own timing read +8.1 ps. Our timer, on the final database with one corner loaded, gave +9.1 ps on the flow's parasitics and +1.2 ps on sign-off's FF parasitics (``macro_paths.txt``). The capture clock was the difference: the SRAM's clock feed climbs to M5 to M7 through stacked vias over some 120 um. Sign-off sets the kit's via resistances on the cut layers before extraction, while the flow's extraction took them from the technology LEF, which gives none. Among paths that touch no SRAM the gap was smaller, with a scan hop at +5.9 ps in sign-off.

Setting the kit's via resistances on the cut layers before the router's own extraction changed nothing: its SPEF came out byte for byte the same. Taking resistance from the technology instead of the rules file moved hold by less than 1 ps. So we tried to keep hold in hand in the ECO instead, with more hold uncertainty on the SRAM clock pins and a larger hold margin, from commit 4994fe4:

.. list-table::
   :header-rows: 1

   * - ECO hold margin, SRAM allowance
     - Logic instances
     - Hold at FF, flow
     - Hold at FF, sign-off's parasitics
   * - 8 ps, none (c2)
     - 50,433
     - +8.1 ps
     - +1.1 ps
   * - 11 ps, 8 ps
     - 51,281
     - +11.1 ps
     - +6.4 ps (``signoff run --only parasitics,slack,routing``)
   * - 14 ps, 8 ps
     - 55,647
     - +14.0 ps
     - not run; the release run on it was stopped

With the 8 ps allowance the worst paths moved away from the SRAMs to flop-to-flop paths and scan hops, whose capture clock reads 3 to 5 ps later on sign-off's parasitics than on the flow's (``u_fifo.landing_bank`` SI: capture clock 178.7 against 182.4 ps). The difference lies in the clock nets, which climb to M5 to M7, so it reaches every path in some measure, and a margin that covers it puts hold buffers on thousands of ends: at 14 ps, cell area rose 3.3% over c2 and signal wire past release 1.0's. Neither trial meets both the hold figure and the others. Commit bb7d231 went back to c2's flow, and its release run r2 reproduced c2's layout byte for byte.

The remedy is an extraction in the flow that counts vias as sign-off does. The route, ECO and final stages now write a DEF and extract it in OpenROAD with the kit's via resistances (commit 9a4cf8d). A trial on c2's placed database (4 threads for the extraction, 8 for the rest) read hold at -10.7 ps after detailed routing instead of -6.0 ps, and the ECO closed it to +8.1 ps with 229 more instances (50,662). Sign-off's slack check on that layout (``signoff run --only parasitics,slack,routing``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - c2
     - trial with the new extraction
   * - hold at FF, both modes
     - +1.1 ps (est.)
     - +7.7 ps (est., a table write into the template SRAM)
   * - hold at TT, SS
     - +12.9, +18.0 ps
     - +13.0, +18.0 ps
   * - setup at SS
     - +70.4 ps
     - +67.2 ps
   * - logic instances, cell area
     - 50,433, 9,382 um2
     - 50,662, 9,396 um2

The release run r3 follows on that flow.
