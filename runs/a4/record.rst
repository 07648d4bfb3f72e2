a4: SRAM clock feeds chosen by timing, margins where the wires are known
========================================================================

Third attempt, on top of a3's repair settings. a3's SRAM feeds failed the clock tree check, and about 550 hold buffers still sat on SRAM inputs. Here the flow times the tree after the SRAM buffers go in and moves each SRAM buffer to the nearby feed whose arrival at the pin comes nearest to a target lead on the registers' mean at SS. Variants v7 to v12 ran from copies of the working tree on top of commit 3a22bcf, at 4 threads (v12 at 8), each into its own build folder. c1 and c2 below are the candidate layouts in the main build at 8 threads. The second of them is the flow of commit a463b54.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Logic instances
     - SRAM hold buffers
     - Setup (ps)
     - Hold (ps)
     - Clock tree check
   * - v7
     - lead 20 ps, hold margins 5 and 8 ps at the tree and global route, ECO 8 ps
     - 50,595
     - 145
     - +71.0
     - +8.1
     - FAIL: skew 89.7 ps, port register 46.6 ps off the mean
   * - v8
     - lead 35 ps
     - 50,080
     - 206
     - +68.9
     - +8.1
     - FAIL: skew 94.3 ps, port register 46.5 ps off
   * - v9
     - lead 20 ps, hold margins 2 ps at the tree and global route
     - 50,073
     - 96
     - +61.3
     - +8.1
     - FAIL: skew 89.9 ps, port register 45.3 ps off
   * - candidate 1
     - lead 5 ps, never more than 10 ps ahead, 6 feeds tried, margins as v9
     - 50,266
     - 500
     - +47.4
     - +8.1
     - PASS: skew 62.1 ps, port registers within 27.9 ps
   * - candidate 2
     - 12 feeds tried, ECO setup margin 60 ps
     - 50,433
     - 588
     - +60.7
     - +8.1
     - PASS: skew 64.0 ps, port registers within 27.2 ps
   * - v10
     - candidate 2 with setup margins of -20 ps at the tree and -10 ps at global route
     - 50,565
     -
     - +60.4
     - +8.1
     - not run
   * - v11
     - v10 with 24 feeds tried
     - 50,437
     -
     - +62.6
     - +8.1
     - not run
   * - v12
     - candidate 2 with hold margins 0 at the tree and global route
     - 50,392
     -
     - +81.9
     - +8.1
     - not run

Figures are the flow's final reports and our clock tree check on the routed layout. Every variant routed with no router marker and no antenna violation. At global route every gcell edge had free tracks, but 1,054 to 1,372 edges went past the capacity left after the 25% reserve, against 518 in r1. We did not look into where.

The placement estimate reads a long clock feed about 15 ps later than extraction does (the template SRAM: 247.6 ps estimated, 233.5 ps extracted; a pool SRAM: 257.2 and 235.1 ps). A 20 ps lead by the estimate therefore became 35 to 45 ps once routed. Six SRAMs are port registers, since the ports reach their pins through logic alone: the four FIFO SRAMs, the action SRAM and the template SRAM. The lead pushed them past the 30 ps port register window, and the earliest pins pushed skew past 80 ps. Only the pool SRAMs could lead further, and they carry few hold buffers (58 at release 1.0). So the lead stays at 5 ps with a 10 ps limit, and the hold buffers on the table SRAMs' write data (328 in candidate 1, from the table access staging words) stay.

Candidate 1 missed release 1.0's setup figure: the 24-bit event counter's ripple carry ended at +47.4 ps, since no stage repaired paths that met its own margin of 0 to 5 ps. Candidate 2 closes setup in the ECO, on extracted wires, to a 60 ps margin. Negative setup margins before routing (v10, v11) and hold margins of 0 (v12) moved the count by less than the run-to-run spread of about 150 instances.

Candidate 2 passed every own check on its build: the clock tree (insertion 252.5 to 316.5 ps, skew 64.0 ps at SS), floorplan and scan (utilization 45.12%), SLVT 2.1% placed, equivalence of the placed netlist with the RTL, scan shift through 16 chains and the four-state reset simulation.

Ledger per class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - r1 (release 1.0)
     - a2
     - v4 (end of a3)
     - candidate 2 (c2)
   * - synthesized logic and tie cells
     - 23,729
     - 19,957
     - 19,841
     - 19,845
   * - inverters on flop QN outputs
     - 6,650
     - 6,233
     - 6,449
     - 6,461
   * - flops and clock gates
     - 15,473
     - 15,507
     - 15,507
     - 15,507
   * - setup repair buffers and gates
     - 6,594
     - 4,834
     - 1,545
     - 1,604
   * - electrical repair buffers
     - 313
     - 413
     - 2,927
     - 2,896
   * - clock tree
     - 637
     - 873
     - 854
     - 854
   * - hold buffers to SRAM inputs
     - 968
     - 1,127
     - 554
     - 588
   * - hold buffers to scan SI
     - 957
     - 1,217
     - 732
     - 652
   * - hold buffers to flop data pins and mixed
     - 3,320
     - 3,691
     - 1,080
     - 1,031
   * - port buffers
     - 1,092
     - 1,043
     - 995
     - 995
   * - logic instances
     - 59,733
     - 54,895
     - 50,484
     - 50,433

The instance target is missed after three attempts, by 433 instances in the layout that meets every other target. What limits it:

- 15,458 scan flops and 6,461 inverters behind their QN outputs, which the kit's scan flop without a true output and the register policy of record a1 leave;
- 2,896 electrical repair buffers, 476 of them on ``scan_en`` (15,491 SE pins) and most of the rest on the 512-bit data selects of the FIFO, insertion and egress;
- 2,271 hold buffers, of which about 360 come from the west ports' minimum input delay of 0 ps and 588 from the SRAMs' 50 ps hold at the table SRAMs, which the port register window keeps from leading;
- 995 port buffers, one on every port that switches.
