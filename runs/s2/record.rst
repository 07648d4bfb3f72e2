s2: the fixes of s1 through the whole sign-off run
=================================================

Commit 0cf2869, built from a clean worktree with ``make finish`` at 8 threads in 215 s, then ``signoff run signoff/tredegar_sre.toml --record``. It carries the two fixes found in s1: the counters' low sum in a net of its own, and the testbench driving the DUT inputs from module processes. The layout is the same as s1's, cell for cell: 59,733 logic cells, 10,137 um2, setup +57.0 ps and hold +7.4 ps at FF in the flow's own final report (``final.rpt``), 0 router markers and 0 antenna violations.

Own checks on the routed database: insertion delay 258.3 to 315.6 ps at SS (SRAM clock pins 269.3 to 303.7 ps), skew 57.3 ps at SS and 39.1 ps at FF, port registers within 20.1 ps of their mean at SS; no padding intrusion, no shape in a reserved stripe, no clock wire off M5 to M7; SLVT 6.0% of logic cells.

Sign-off
--------

SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record were not applicable (``signoff_verdicts.txt``). The run took 3,324 s. The figures went to ``runs/signoff.csv``.

- Setup slack +53.1 ps (func, SS), hold +7.3 ps (FF); scan shift +4,739 ps setup. The worst setup path ends at the action SRAM's address pin, so +53.1 ps is an estimate that rests on the typical-only SRAM model with its 10% derate. The worst path away from the SRAMs had +55.3 ps in the same report.
- Clock latency 261 ps, skew 55 ps, port skew 38.5 ps, clock slew 30.6 ps (sign-off's figures).
- Power 123.9 mW on the workload (94.8 mW of it in the macros), static IR drop 1.83% (12.8 mV) with the feed points at the M7 and M8 strap crossings. Both are estimates: the macro power is what the typical-only SRAM Liberty and the specification's per-macro figures give, and the drop follows from it.
- DRC 0 violations beyond the stock markers, LVS by metal trace, routing 0 router violations, 1,086,831 um of signal wire.
- Gate-level simulation 24 of 24 on the synthesized and routed netlists, RTL comparison 6 of 6.

.. list-table::
   :header-rows: 1

   * - Check
     - s1
     - s2
   * - gatesim
     - 0 of 24
     - 24 of 24
   * - rtl
     - 5 of 6
     - 6 of 6
   * - power
     - error (workload stalled)
     - 4 of 4, 123.9 mW (estimate)
   * - ir
     - error (workload stalled)
     - 2 of 2, 1.83%
   * - every other check
     - pass
     - pass
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

