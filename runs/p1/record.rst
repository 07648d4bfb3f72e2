p1: trial netlist through placement
===================================

The first complete RTL at ``LIST_MAX = 8``, synthesized and placed on the designed floorplan at commit 8fa5220, 4 threads.

Counts
------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - synthesized cells
     - 49,975
   * - registers
     - 17,045
   * - placed cells (without taps)
     - 56,453
   * - taps and end caps
     - 9,388
   * - macros
     - 14
   * - cell area
     - 10,366 um2
   * - macro area
     - 22,403 um2
   * - die
     - 381.24 x 190.62 um
   * - core
     - 376.92 x 186.30 um (70,220 um2)
   * - utilization at the floorplan
     - 45.89%
   * - SLVT share of placed instances
     - 4.0%

The synthesized count is 8,000 above the plan's 42,000. About 8,200 of the synthesized cells are inverters on flop outputs, because the kit's flops and scan flops have only an inverted output and synthesis keeps every register's polarity for the equivalence proof. The plan's ledger did not count them. Placement added about 6,500 repair buffers.

Ledger against 50,000 placed instances, with the plan's allowance for what is still to come:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - placed cells
     - 56,453
   * - hold buffers on SRAM inputs (plan)
     - 2,500
   * - clock buffers (plan)
     - 600
   * - projected
     - about 59,500

Timing
------

Setup at placement: WNS +7.8 ps, TNS 0, no failing endpoint. The worst unit is the table access, from the command copy register through the read-data capture select (``place_timing_excerpt.txt``). The east output ports follow at +28 ps. The realignment (+190 ps), reversal (+231 ps) and header queue (+257 ps) have room.

Scan
----

17,029 flops swapped for scan flops and stitched by location into 15 core chains of 1,091 or 1,092 flops and one ring chain of 662. The 16 synchronizer flops stay plain.

Not run here
------------

Clock tree, hold repair and routing. The instance ledger is over 50,000 at ``LIST_MAX = 8``, and the counts at 6 and 7 are the next step.
