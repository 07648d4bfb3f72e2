s1: first routed block through the whole sign-off run
=====================================================

Commit 01b92c2 (``LIST_MAX = 6``), built from a clean worktree with ``make finish`` at 8 threads in 247 s, then ``signoff run signoff/tredegar_sre.toml --record`` in 2,775 s. The layout picture is ``layout.png`` and the verdict lines are in ``signoff_verdicts.txt``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - placement (ideal clocks)
     - -30.5
     - -77.1
     - not run
     - not run
     - not run
     - 9,439
   * - clock tree
     - +32.2
     - 0
     - +6.4
     - not run
     - not run
     - 9,909
   * - global route
     - +25.9
     - 0
     - +2.9
     - 0
     - not run
     - 10,126
   * - detailed route, extracted
     - +57.0
     - 0
     - +4.5 at FF
     - 0
     - 0
     - 10,126
   * - ECO (scan-shift hold)
     - +57.0
     - 0
     - +7.4 at FF
     - 0
     - 0
     - 10,137

The ECO round exists because scan-shift hold was -36.7 ps after routing, on hops between clock-tree leaves. 59,733 logic cells, 5,245 of them hold buffers, against 2,500 in the plan.

Clock tree (own script, extracted wires): insertion 258 to 316 ps at SS, SRAM clock pins 269 to 304 ps, skew 57.3 ps at SS and 39.1 ps at FF, the 87 port registers within 20.1 ps of their mean. The rule report on the routed database found no padding intrusion among 32,409 padded cells, no shape in a reserved stripe among 1,885,338, and no clock wire off M5 to M7 on 145 trunk nets.

Sign-off
--------

SIGNOFF FAIL: 24 checks passed, and gatesim, rtl, power and ir failed. Setup slack was +53.1 ps and hold +7.3 ps over both modes and all corners. The setup figure is an estimate, because its path ends at an SRAM pin and the SRAM model is typical-only. DRC, LVS, routing, clocks, electrical, equivalence, crossings, coverage and mutants passed.

::

    FAIL  gatesim      0 of 24 items passed, 2023 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 12163.287 ns: no transfer for 3000 cycles, 1 packets due, 19054 beats queued
    FAIL  rtl          5 of 6 items passed, 2672 s
            fail registers: 294 of 15474 registers' next states differ from the RTL: u_counters.carry[0], u_counters.carry[1], ...
    ERROR power        0 of 1 items passed, 835 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL at 12163.287 ns: no transfer ...
    ERROR ir           0 of 1 items passed, 835 s

Diagnosis
---------

Gate-level runs. Every bench run failed on the synthesized and the routed netlist under the gate-level simulator, while the same flat netlists and cell models passed in the four-state simulator (workload, errors, tables and stall were tried). A traced rebuild showed that 18 combinational nets which depend only on bench-driven inputs (the ``in_length == 0`` decode in the ingress, the ring command decode) were evaluated once at time zero and never again, because the bench wrote the pins only through the virtual interface of its class. The first packet, of 957 bytes, was taken as a zero-length drop while its header went out, and the insertion unit then waited for payload forever. In the RTL these expressions sit beside register outputs and are evaluated at every edge, which is why the RTL passed. Fix: the bench top copies every input through a process of its own and drives the DUT from the copies. The workload, random, lists and errors runs then passed on the routed netlist under the same simulator.

RTL comparison. All 294 differing registers are the event counters. The low half and its carry were assigned together through a concatenated left-hand side of two unpacked-array elements in a loop, which the reader behind the comparison took differently from synthesis (the RTL bench, synthesis and the equivalence proof of the netlist against the RTL agreed). Fix: the 25-bit sum gets its own net and each register its own assignment.

Both fixes are in run s2.
