l1: instance ledger at LIST_MAX 6, 7 and 8
==========================================

The RTL of commit 037375b, sized from ``LIST_MAX``, was copied three times with the constant set to 6, 7 and 8, and each copy went through synthesis, placement and the clock tree with the flow of that commit, 4 threads, one run at a time. At 8 the synthesized netlist and the placed DEF are byte for byte those of run p1.

.. list-table::
   :header-rows: 1

   * - LIST_MAX
     - Synthesized cells
     - Registers (header queue)
     - Placed cells
     - Die (um)
     - Placed WNS (ps)
     - After clock tree
     - Clock buffers
     - Hold buffers
     - Over 50,000
   * - 6
     - 46,557
     - 15,458 (5,764)
     - 52,635
     - 375.84 x 187.92
     - -62.6, one endpoint
     - 56,359
     - 683
     - 2,991
     - 12.7%
   * - 7
     - 48,234
     - 16,244 (6,414)
     - 54,324
     - 378.54 x 189.27
     - +8.2
     - 57,482
     - 775
     - 2,400
     - 15.0%
   * - 8
     - 49,975
     - 17,045 (7,074)
     - 56,453
     - 381.24 x 190.62
     - +7.8
     - 60,158
     - 671
     - 2,664
     - 20.3%

Placed cells exclude about 9,300 taps and the 14 macros. Utilization at placement was 46.7% in each case, since the floorplan is sized from the netlist.

Decision
--------

None of the settings reaches 50,000. Six comes nearest, so ``LIST_MAX`` is 6, and the block stays about 6,000 instances over the plan. The excess is mostly the inverters that the kit's inverted-output flops need (about 8,000 in synthesis), which the plan's ledger left out. The -62.6 ps at 6 is one path from ``u_egress.out_data[445]`` to its east pin over a long wire, outside the list logic, and setup repair after the clock tree removed it (+31.5 ps).

Not run here
------------

Routing, and the testbench at 6 and 7 (a scratch copy of it passed lists, errors, workload and random at both, with its model set to match).
