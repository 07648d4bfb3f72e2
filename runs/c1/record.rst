c1: closure run at the head of main
===================================

Commit 0a91141, the head of main with the outline goal in the lock, the planted faults and the checked hand-off views. A fresh clone with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 68 minutes: synthesis to GDS in 4 minutes, the hand-off views and own checks in 7, and the sign-off run in 55 (its fault check alone took 907 s). The layout is cell for cell the one of s1 and s2, and ``runs/signoff.csv`` came out unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree
     - +32.2
     - +6.4
     -
   * - global route
     - +25.9
     - +2.9
     -
   * - detailed route, extracted
     - +57.0
     - +4.5
     - 0 antenna violations
   * - ECO (scan shift hold)
     - +57.0
     - +7.4 (scan shift, from -36.7)
     -
   * - final
     - +57.0
     - +7.4 at FF, +22.4 at SS
     - 59,733 logic cells, 10,137 um2, 1,088,001 um of signal wire, 0 router markers

These are the flow's own figures (``cts.rpt``, ``route.rpt``, ``eco.rpt``, ``final.rpt``). The instance ledger is in ``ledger.txt`` and the plan's ledger now carries it.

Sign-off
--------

SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, levels and record not applicable (``signoff_verdicts.txt``). The new checks against s2 are goals (the die area of 70,628 um2 at its limit of 70,628) and faults, 9 of 9: each planted fault made its own check fail, and every own check passed on the clean copy.

- Setup +53.1 ps (func, SS), an estimate because the path ends at an SRAM pin; +183.1 ps at TT, +251.6 ps at FF. Scan shift +4,739 ps at SS.
- Hold +7.3 ps at FF, +12.1 ps at TT, +22.3 ps at SS, the same path in both modes.
- Power 123.9 mW on the workload, 94.8 mW of it in the macros, and static IR drop 1.83% on VDD and 1.58% on VSS, all estimates because the macro power rests on the typical-only SRAM Liberty and the specification's per-macro figures.
- Clocks: port skew 27.4 ps at SS (limit 45.5), clock slew 30.6 ps. DRC on 145 of the die's 722 windows, with the stock markers set aside, as sign-off runs it.

Own checks on the same build (``own_checks.txt``): hand-off views, floorplan and scan, clock tree (insertion 258.3 to 315.6 ps at SS, skew 57.3 ps, port registers within 20.1 ps), SLVT 3.5% placed and 6.0% routed, equivalence of the placed netlist, scan shift through 16 chains, four-state reset, and the rule report with no padding intrusion, no shape in a stripe and no trunk off M5 to M7.

Worst paths
-----------

From the sign-off reports (``worst_paths.txt`` has them in full, without the clock tree buffers):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Unit
   * - setup, func, SS
     - +53.1 ps (estimate)
     - ``in_action[3]`` to ``u_lookup.u_action_ram.u_macro/addr_in[3]``
     - lookup, action SRAM address
   * - setup, scan_shift, SS
     - +4,739 ps
     - ``scan_en`` to ``u_header_queue.g_entry[0].u_gate.u_icg/SE``
     - header queue clock gate
   * - hold, func and scan_shift, FF
     - +7.3 ps
     - ``u_access.staging_copy[26]`` QN to ``u_access.staging_copy[23]`` SI
     - table access, scan shift hop

::

     0.3600    0.6416 v input external delay
     0.0008    0.6425 v in_action[3] (in)
     0.0246    0.6670 v hold18699/Y (HB1xp67_ASAP7_75t_L)
     0.0580    0.7250 v hold14958/Y (HB3xp67_ASAP7_75t_L)
     0.0614    0.7865 v hold14959/Y (HB3xp67_ASAP7_75t_L)
     0.0794    0.8658 v hold14960/Y (HB4xp67_ASAP7_75t_L)
     0.0255    0.8913 v input11134/Y (BUFx3_ASAP7_75t_SL)
     0.0366    0.9279 v _48886_/Y (AO32x1_ASAP7_75t_L)
     ...
     0.0527    1.0245 v hold18707/Y (HB1xp67_ASAP7_75t_L)
     0.0005    1.0250 v u_lookup.u_action_ram.u_macro/addr_in[3] (fakeram7_2048x39)
               0.0531   slack (MET)

Of the 100 worst setup paths at SS, 8 start or end at an SRAM pin, and of the 100 worst hold paths at FF, 5 (``macro_paths.txt``, our own timer run on sign-off's parasitics, within 0.4 ps of sign-off's worst slacks). The worst path captured by ``ring_clk`` has +604.7 ps at SS, a core-to-ring crossing under its one-period bound, and +11.3 ps of hold at FF.

Next for margin
---------------

- The worst setup path spends 320 of its 383 ps after the port in seven hold buffers, which the SRAM address pin's hold at FF asks for. A hold buffer is slower at SS than at FF, so clocking the action SRAM earlier by a few tens of picoseconds, with the hold buffers taken out to match, should gain setup at SS. It needs a skewed leaf for that one macro and a hold check of its other inputs.
- Hold is +7.3 ps on a direct QN to SI hop of two neighbouring flops. The ECO round repairs hold with a 2 ps margin; 10 ps would cost some tens of buffers on such hops and cover the 4 to 6 ps that flat timing at the chip can take off a block.
- Nothing was run for either; both are ideas from these paths.
