c7: closure of both grades with release 1.3's flow
===================================================

Commits 6252ca9 (layout) and 841b98f (recorded figures), in the project's own build folders, ``THREADS=8``. ``make finish`` built both grades from
synthesis, the own checks ran on each final layout, and sign-off ran on them with ``--record``: the whole run for
the 1.1 GHz grade, and for the 1.2 GHz grade the checks that give the recorded figures (bench, size, placement,
routing, slack, constrained, exceptions, sdc, power and goals). The figures of both grades in
``runs/signoff.csv`` come from these runs. Release runs r8 and r9 then ran everything for both grades from a
fresh clone.

Release 1.3's flow reached this layout through four failures, each read at its cause and fixed in the commit
named.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - 1.1 GHz, first layout with spares and 10% SRAM derate: a port register 31.0 ps from the port registers'
       mean at SS (limit 30)
     - ``u_reversal.compressed_q`` sits behind a clock gate whose branch the tree builder left late
     - port registers move to a leaf of their own branch nearer the mean (2260f46)
   * - 1.1 GHz route stage: -58.7 ps at global route
     - with the HB cells barred, the router's setup repair mended 175 hold ends with plain buffers, left hold at
       -7.5 ps and took its whole repair back (``RSZ-9930 ... it cost hold slack``), which had reached +51.0 ps
     - hold is repaired with the HB cells freed ahead of setup repair too (2260f46); the setup repair then met 3
       hold ends with 7 plain buffers and kept its moves
   * - 1.1 GHz route stage: -188.1 ps at global route
     - with a quarter of the tracks kept back, 2,637 gcell edges at the odd FIFO channel exceeded the adjusted
       capacity, all with free tracks, and the incremental route after repair detoured the read-data net of
       ``u_fifo.u_even_hi`` bit 224 (563.6 ps on one AO32x2)
     - a fifth of the tracks is kept back: 246 such edges, +43.1 ps at global route on the same database
       (2260f46)
   * - 1.1 GHz clock tree check: 390.6 ps of insertion and 116.5 ps of skew at SS (limits 350 and 80)
     - port registers hung on a clock gate's own output loaded the gate (ICGx2), and its whole branch arrived
       late, ``u_insertion.total_q[13]`` at 396.9 ps once routed
     - registers move between leaves only, and a gate whose leaves are all late takes a nearer feed
       (e64891d, f81c87e)

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are release runs r6 and r7; release 1.3's are c7's, which release runs r8 and r9 repeat on
the same layouts. Sign-off's figures at 1.2 GHz come from c7's partial run where it ran the check, and from r9
elsewhere (marked). Setup at SS is timed under each release's own SRAM derates, so the two columns of a grade
differ in constraints as well as in layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, 1.2 (r6)
     - 1.1 GHz, 1.3 (c7)
     - 1.2 GHz, 1.2 (r7)
     - 1.2 GHz, 1.3 (c7)
   * - setup at SS / TT / FF (ps)
     - +67.2 / +194.0 / +223.3
     - +69.9 / +199.2 / +264.2
     - +54.2 / +153.0 / +179.1
     - +15.3 / +148.0 / +205.1
   * - worst setup path at SS
     - ``u_lookup.rows_q[8]`` into a pool SRAM address (est.)
     - action SRAM ``rd_out[11]`` into ``u_ingress.owed[6]`` (est.)
     - ``out_ready`` into the egress gate enable
     - ``in_action[2]`` into the action SRAM address (est.)
   * - hold at FF / TT / SS (ps)
     - +7.7 (est.) / +13.0 / +18.0
     - +8.1 / +10.5 / +10.3
     - +7.4 (est.) / +10.2 / +12.2
     - +7.6 (est.) / +13.5 / +15.1
   * - clock insertion at SS, skew, port register window (own check, ps)
     - 253.9 to 319.2, 65.3, 29.1
     - 271.7 to 342.2, 70.4, 22.7
     - 272.3 to 334.4, 62.1, 22.9
     - 272.0 to 333.3, 61.3, 20.0
   * - SLVT share of the final cells
     - 3.9%
     - 5.9%
     - 8.8%
     - 8.3%
   * - workload power at TT, leakage (mW, est.)
     - 117.8, 1.91
     - 118.5, 1.92
     - 128.8, 1.94
     - 129.2, 1.93
   * - leakage in cells, of it SLVT (mW)
     - 0.103, 0.025
     - 0.116, 0.036
     - 0.132, 0.056
     - 0.126, 0.047
   * - spares: power, leakage (mW)
     - none
     - 0.169, 0.0009
     - none
     - 0.184, 0.0009
   * - static IR drop VDD / VSS (est.)
     - 1.88% / 1.66%
     - 1.69% / 1.65%
     - 2.27% / 2.14%
     - in r9
   * - logic instances, spares
     - 50,662, none
     - 50,295, 793
     - 50,800, none
     - 50,080, 793
   * - cell area (um2), signal wire (um)
     - 9,396, 1,085,703
     - 9,521, 1,095,134
     - 9,430, 1,107,759
     - 9,516, 1,098,593
   * - rule report: trunks off M5 to M7, padding intrusions, shapes in stripes
     - 0 of 218, 0 of 29,378, 0 of 1,808,025
     - 0 of 229, 0 of 29,551, 0 of 1,798,460
     - 0 of 191, 0 of 29,391, 0 of 1,832,314
     - 0 of 231, 0 of 29,567, 0 of 1,819,584

Instances by class
------------------

From ``make ledger`` on the final databases. Release 1.2's layouts were counted with the same script.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 GHz, 1.2
     - 1.1 GHz, 1.3
     - 1.2 GHz, 1.2
     - 1.2 GHz, 1.3
   * - synthesized logic and tie cells
     - 19,842
     - 19,763
     - 19,714
     - 19,741
   * - inverters on flop QN outputs
     - 6,464
     - 6,378
     - 6,440
     - 6,406
   * - scan flops, other flops, clock gates
     - 15,507
     - 15,507
     - 15,507
     - 15,507
   * - setup repair buffers and gates
     - 1,604
     - 1,363
     - 1,475
     - 1,505
   * - electrical repair buffers
     - 2,896
     - 2,807
     - 2,945
     - 2,916
   * - clock tree buffers and inverters
     - 854
     - 898
     - 789
     - 863
   * - hold buffers (SRAM inputs, scan SI, data pins, several)
     - 2,500
     - 2,581
     - 2,893
     - 2,156
   * - port buffers
     - 995
     - 998
     - 1,037
     - 986
   * - logic instances
     - 50,662
     - 50,295
     - 50,800
     - 50,080
   * - spare cells
     - none
     - 793
     - none
     - 793

Hold buffers and the order of repair
------------------------------------

.. list-table::
   :header-rows: 1

   * - Final layout
     - HB cells on hold padding
     - HB cells elsewhere
     - plain buffers named as hold padding
   * - 1.1 GHz, release 1.2
     - 2,498
     - 1,236
     - 2
   * - 1.1 GHz, release 1.3
     - 2,477
     - 4
     - 104
   * - 1.2 GHz, release 1.2
     - 2,888
     - 1,080
     - 5
   * - 1.2 GHz, release 1.3
     - 2,149
     - 1
     - 7

The HB cells left outside hold padding are named ``load_slew``: the hold repair call, with the HB cells freed,
mends a slew limit on its own now and then. The plain buffers are the setup repair's own hold padding, with the
HB cells barred.

``out_ready`` into the egress clock gates
-----------------------------------------

Timed on sign-off's SS parasitics of c7. The gate's enable setup fell from 90.7 ps (ICGx8DC) to 42.9 ps
(ICGx3), but the tree now feeds the plain gate 60 ps higher (its clock at 111.0 ps after the edge, against
170.8 ps), since the weaker gate needs more buffers behind it. At 1.2 GHz the path keeps 46.0 ps of slack, below
r7's 54.2 ps, and is no longer the grade's worst at any corner.

.. list-table::
   :header-rows: 1

   * - Grade
     - Cells from ``out_ready`` to the enable
     - Slack at SS
   * - 1.2 GHz, release 1.2 (r7)
     - 9: OAI21 and eight buffers and inverters
     - +54.2 ps
   * - 1.2 GHz, release 1.3
     - 6: a buffer, two inverter pairs and OA21
     - +46.0 ps
   * - 1.1 GHz, release 1.3
     - 2: a buffer and OA21
     - +116.9 ps

Not checked in c7: the whole sign-off run of the 1.2 GHz grade (r9 ran it), and the SRAM margin analysis's own
agreement check at 1.2 GHz, which fails by 1.2 ps because it counts the port budgets from another reference
register than sign-off (``sram_margin_1200.txt``).
