a2: clock gates on the enabled register groups
==============================================

First attempt at the instance target, from record a1's finding that the enables of feedback multiplexers fan out to thousands of pins. The RTL of commit 3a22bcf clocks every data or field register group of 32 bits or more that loads under one enable through ``sre_clock_gate`` (34 new gates, 49 in all). The layout ran from a copy of the working tree on top of that commit, with the flow of release 1.0 but for the outline, which is now fixed at release 1.0's die, at 4 threads into its own build folder. It used release 1.0's margins and repair settings.

Before the layout, the locked bench passed all 16 runs on the new RTL (one beat per cycle, latency 8 cycles). Coverage passed, and the mutant bars passed with 29 of 30 and 20 of 20 caught, the one survivor being the known ring survivor. Synthesis went from 46,500 to 42,064 cells, and flops behind a feedback multiplexer from 5,218 to 769, of which 637 are in the ring node's per-word registers, already behind the ring's two gates.

.. list-table::
   :header-rows: 1

   * - Class
     - r1 (release 1.0)
     - a2
   * - synthesized logic
     - 23,717
     - 19,944
   * - inverters on flop QN outputs
     - 6,650
     - 6,233
   * - flops and clock gates
     - 15,473
     - 15,507
   * - setup repair buffers and gates
     - 6,594
     - 4,834
   * - electrical repair buffers
     - 313
     - 413
   * - clock tree
     - 637
     - 873
   * - hold buffers (SRAM, scan SI, flop D, mixed)
     - 5,245
     - 6,035 (1,127, 1,217, 3,622, 69)
   * - port buffers
     - 1,092
     - 1,043
   * - logic instances
     - 59,733
     - 54,895

The flow's final report gave setup +36.6 ps at SS and hold +8.3 ps at FF, 9,607 um2 of cells and 1,082,576 um of signal wire.

The gates removed 4,838 instances, but hold buffers grew by 790 and setup fell well below release 1.0's. The worst setup paths carried hold buffers that the global-route round had padded onto ends that already met hold, which is the second cause of record a1. We kept the gates and went on with the repair settings (record a3).
