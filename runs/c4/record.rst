c4: the 1.2 GHz grade's first sign-off attempt, stopped by the clock tree check
===============================================================================

Commit 543f676 (the grades in place, the 1.2 GHz grade with the route stage's threshold at -83 ps and nothing else changed) ran ``make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--record`` in the working tree. The layout equalled trial g1's: 50,654 logic cells, 9,387 um2, setup +52.8 ps at SS and hold +8.1 ps at FF by the flow. The hand-off views and their checks passed, and so did the floorplan check. The clock tree check failed, so make stopped before the sign-off run::

    core_clk: 14816 sinks (14 SRAM clock pins), extracted parasitics
      insertion at SS: 300.5 to 360.0 ps (limit 350), late arrivals
      insertion at FF: 160.5 to 204.3 ps, early arrivals
      skew at SS: 59.5 ps, at FF: 43.7 ps (limit 80)
    port registers: 86
      at SS: mean 315.4 ps, 301.7 to 334.9 ps, largest offset 19.4 ps (limit 30)
    FAIL: 1 faults
      insertion delay 360.0 ps is over 350 ps

Cause
-----

The latest registers are those of the FIFO read buffer behind its clock gate (``u_fifo.g_buffer[1].entry[*]``, 360.0 ps). The whole tree was later than the 1.1 GHz grade's, though, not only that branch. The tree step read 300.2 to 317.5 ps against 270.2 to 289.5 ps at 1.1 GHz, with the same 14,788 sinks. The 1.2 GHz grade's placement gave the tree builder one more level of buffers (levels 0 to 7 and the leaves, against 0 to 6). It used 843 buffers against 804, many of them BUFx4 and BUFx6f at the new level. The FIFO gate hung one level lower than at 1.1 GHz, and a further buffer stood behind it.

Three tree settings were built on the same placed database, one tree step each, and judged by the latency that the tree builder reports:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency when built (ps)
     - Setup and hold after the step's repair
   * - full buffer list, 30 ps skew limit (c4)
     - 300.2 to 317.5
     - met
   * - the same, built without timing the data paths
     - 324.5 to 340.4
     - met
   * - the same, with a 50 ps skew limit
     - 300.2 to 317.5 (unchanged)
     - met
   * - BUFx12 and BUFx16f only
     - 270.6 to 290.4
     - met

With the two strongest buffers alone the tree has the 1.1 GHz grade's latency again. The grade's settings file now gives that buffer list, and the next run (c5) repeats the sign-off attempt with it.
