a1: where release 1.0's instances come from
============================================

Release 1.0 (commit d4a8d0b, run r1) has 59,733 logic instances against the specification's estimate of about 50,000. Before changing anything we read the release layout for the cause of each large class. The sources are r1's final DEF, its synthesized netlist, sign-off's fast-corner parasitics and power figures from r1, and the stage logs of run c1, whose layout is byte for byte the one of r1. Nothing was changed for this record. The trial syntheses named below were run on the release RTL and kept out of the repository.

``scripts/repair_causes.py`` traces every repair buffer of a DEF to the net that synthesis made and groups it by unit, plan region and what the net asks for. ``scripts/hold_causes.tcl`` takes the worst hold path to each endpoint at FF and reports those that hold buffers sit on, by class.

Ledger of release 1.0
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
   * - synthesized logic
     - 23,717
   * - inverters on flop QN outputs
     - 6,650
   * - scan flops and other flops
     - 15,458
   * - setup repair buffers and gates
     - 6,594
   * - electrical repair buffers
     - 313
   * - clock tree buffers and clock gates
     - 652
   * - hold buffers (SRAM inputs, scan SI, flop D, mixed)
     - 5,245 (968, 957, 3,315, 5)
   * - port buffers
     - 1,092

QN inverters
------------

ASAP7's scan flop has only an inverted output, and synthesis runs with the register policy that keeps every register and its polarity, so that equivalence and sign-off's RTL check can pair registers by name. Of the 15,458 synthesized flops, 7,255 have an inverter behind QN (6,650 of them survive to the layout), and 4,982 of those QN pins drive nothing else. The inverter outputs drive logic that needs the true value: the FIFO's write data (1,578), the pool's bank registers into the reversal (1,034), the egress output and skid registers (874) and the ingress gather registers (1,079).

A register that stores the complement would take its inverter into the logic in front of it. Three trial syntheses show what that needs:

- Without the same-polarity rule but with the keep policy, synthesis gives the same netlist (46,500 cells, 8,240 one-input inverters), because that policy holds polarity by itself.
- With the free policy, synthesis may store complements and join equal registers. It gave 44,790 cells, still with 8,132 inverters, since ASAP7's inverting gates of the sizes we allow (the kit's bar on its smallest cells stays) cannot take in the inversion in most cones. Joined registers would also leave sign-off's RTL check to random runs, and the equivalence job would need complemented pairs allowed.
- With the smallest cells allowed, the inverters become smaller inverters and inverting gates. The count stayed at 46,527 cells.

Scan stitching needs nothing for complemented registers, since the chains already invert at every flop. We keep the polarity rule. The inverters are the price of a scan flop without a true output, and no setting that we may use removes them.

Setup repair buffers
--------------------

6,271 of the 6,565 setup repair buffers (all named ``rebuffer``) were already in the placed database. Timing-driven global placement runs its repair passes at overflows of 0.3 and 0.18, while cells are still spread thinly, and the router's placer keeps those buffers unless told otherwise. The clock tree stage's repair then removed 1,446 buffers and inserted 1,877, and global route took out 85.

By what the root net asks for (fanout over 16 sinks, else a span over 60 um):

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Main nets
   * - fanout
     - 3,677
     - 197 nets of 64 sinks or more carry 3,562: the enables of feedback multiplexers (``u_lookup.valid5_q`` with 2,747 pins into the reversal and header builder, ``u_pool.first_q`` with 1,536, ``u_egress.skid_valid_q`` with 1,077, ``u_lookup.valid3_q`` with 736), ``scan_en`` (490 buffers for 15,457 SE pins), and the FIFO bank selects ``write_bank`` and ``landing_bank`` (3,045 and 2,591 pins)
   * - distance
     - 1,850
     - port nets from the west pins to the FIFO row (703 buffers on nets that a port drives), and buses between the corridor and the pool row
   * - local
     - 1,038
     - short nets of few sinks, bought as margin by the placement-time repair

By plan region the buffers sit in the FIFO row (2,539), the corridor (1,363), the control region (1,137) and the pool row (1,061). The realignment's shift select is not among the worst: the insertion unit drives 15 of them.

Hold buffers
------------

Hold repair ran three times: 2,440 buffers at the clock tree stage (1,269 ends that missed), 2,617 at global route and 188 in the ECO. At global route only 142 ends missed, with a total of -277 ps, yet the repair put 2,617 buffers on 1,365 nets. The router's hold repair also pads ends that meet the margin narrowly unless told to keep to the ends that miss it.

The worst hold path to each endpoint at FF, on sign-off's parasitics, for paths that hold buffers sit on. "Needed" is the delay that the path must add beyond its start, the required time less the arrival at the startpoint.

.. list-table::
   :header-rows: 1

   * - Start to endpoint
     - Paths
     - Buffers
     - Capture clock (ps)
     - Needed (ps)
     - Slack now (ps)
   * - register to SRAM write data
     - 797
     - 1,007
     - 179.2
     - 45.1
     - 42.3
   * - register or port to SRAM address, enable
     - 77
     - 108
     - 178.5 to 192.3
     - 29 to 87
     - 27 to 41
   * - register to scan SI
     - 693
     - 945
     - 175.7
     - -1.9
     - 23.7
   * - register to flop D
     - 1,520
     - 2,779
     - 180.6
     - 5.3
     - 29.4
   * - port to flop D
     - 559
     - 1,758
     - 168.3
     - 40.1
     - 37.8

- SRAM inputs: the SRAM model asks for 50 ps of hold at every corner, against about 25 ps of clock to output of a flop at FF, and the SRAM clock pin arrives with the registers' leaves. The action SRAM's address comes from the ports, whose minimum input delay of 0 counts from the mean clock arrival.
- Scan hops: on average a hop met hold without any buffer (-1.9 ps needed), and the buffers left 23.7 ps. The hops that need buffers cross leaves of different arrival, which the stitch order by leaf already keeps few.
- Flop to flop: 5.3 ps needed against 29.4 ps left. The capture and launch clocks differ little on these paths (skew 39 ps at FF over the whole tree), so the buffers are padding from the global-route round rather than skew.
- Ports to flops: the input ports' minimum delay of 0 ps at the mean arrival needs about 40 ps at the ingress registers, which is the port budget's own cost.

Clock power
-----------

Flops whose D comes from a feedback multiplexer, from the synthesized netlist, with the sign-off power figures of r1 (workload activity, TT):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - With feedback multiplexer
   * - egress
     - 1,090
     - 889
   * - pool
     - 1,034
     - 1,031
   * - reversal
     - 949
     - 895
   * - insertion
     - 809
     - 799
   * - ring node
     - 659
     - 633
   * - lookup
     - 386
     - 375
   * - header builder
     - 290
     - 289
   * - all others
     - 10,241
     - 222

Power at r1 is 123.9 mW (estimate): 94.8 mW in the SRAMs from the specification's figures, 4.9 mW in the clock tree, 12.1 mW in registers and 12.1 mW in other logic. A trial synthesis that gated every enable of 32 bits or more took 4,535 bits behind 147 gates and removed 5,085 cells (46,500 to 41,415). Gating the same groups through the clock gate wrapper removes the multiplexers, the buffer trees on the enable nets and the clock pin power of the gated flops while they hold. Each gate adds one stage to its subtree, which the tree builder balances within the 350 ps insertion and 80 ps skew budgets.

Conclusions
-----------

- Clock gating of the enabled register groups, in the RTL through the clock gate wrapper, removes the feedback multiplexers and most fanout buffers.
- Timing-driven placement should keep none of its trial buffers; the repairs behind placement then buffer what the placed cells need.
- Hold repair should pad only the ends that miss its margin.
- The SRAM clock pins can lead the registers a little, within the skew and port register budgets, to take part of the SRAM input hold.
- The QN inverters and the port budget's hold buffers stay.
