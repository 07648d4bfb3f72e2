a3: repair where the cells are placed, hold where it misses
===========================================================

Second attempt, on the gated RTL of a2, at the two repair causes of record a1. Each variant ran from a copy of the working tree on top of commit 3a22bcf into its own build folder at 4 threads.

- Timing-driven global placement times and weights the nets but keeps none of its trial buffers (``-keep_resize_below_overflow 0``). The repair behind placement buffers for slew and load on the placed cells, and the clock tree stage repairs setup.
- Every hold repair pads only the ends that miss its margin (the router's own option, through the ``repair_options`` hook in tools/).
- The SRAM clock feed moved up the tree to lead the registers, first by walking two levels up from the nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against a2
     - Logic instances
     - Setup (ps)
     - Hold (ps)
     - Clock tree check
   * - a2
     - none
     - 54,895
     - +36.6
     - +8.3
     - not run
   * - v2
     - SRAM feed two levels up
     - 55,408
     - +70.4
     - +8.1
     - not run
   * - v3
     - v2, placement keeps no trial buffers, hold repair on misses only, hold margins 5, 8 and 10 ps
     - 50,746
     - +78.8
     - +10.1
     - FAIL: SRAM pins at 161.8 ps, skew 153.5 ps
   * - v4
     - v3 with the SRAM feed back at the leaf level, setup margin 0 at the tree, ECO hold margin 8 ps
     - 50,484
     - +68.0
     - +8.1
     - FAIL: SRAM pins at 202.5 ps, skew 120.3 ps

Figures are the flow's final reports. The two repair settings took 4,662 instances off with the SRAM feed two levels up (v2 to v3), and v4 has 4,411 fewer than a2. Electrical repair buffers rose to 2,882 as the placement-time buffers went, and setup repair buffers fell to 1,768.

The SRAM feeds failed the clock tree check in both forms. With the pool's registers now gated, the nearest ungated feed to a pool SRAM is a net that feeds clock gates, high in the tree, so the pin led the registers by up to a gate stage. The action and template SRAMs then fell outside the port register window, and skew went past 80 ps. Record a4 chooses the feed by timing instead.

Hold buffers fell from 6,035 to 2,366 (v4), of which 554 at SRAM inputs. Setup came back above release 1.0's figure, because the worst paths no longer carried padded hold buffers.
