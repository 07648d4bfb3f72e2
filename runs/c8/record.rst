c8: release 1.4's ECO, both grades, recorded
============================================

Commit c3a2e42, in the working tree with document edits not yet committed (they landed in 215419a, and the
recorded figures in 958e013). The tree ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` for each grade, the
1.2 GHz grade starting while the 1.1 GHz grade's faults ran. Each run rebuilt nothing of the base: ``make base``
found both hashes of ``flow/base_GRADE.sha256``.

First attempt
-------------

The first layouts stored overrun itself in the spare flop and named the complement on its QN net
``u_ring.overrun``. Sign-off's equiv check passed on them, but its rtl check failed on two registers:

::

   FAIL  rtl          5 of 6 items passed, 684 s
           fail registers: 2 of 15475 registers' next states differ from the RTL: u_ring.ring_out_data[3], u_ring.overrun

Sign-off names a register by its instance or its output net, and the failure fits the rtl check pairing the
spare flop with the RTL register through the named net, which carried the complement. The stage now stores the
complement, with an inverter after the next-state AO22 and the keep and read terms on AND2
and AO22 cells, so that QN carries overrun. Equiv and rtl then passed on a trial layout, and our own equivalence
of the ECO netlist failed as INCONCLUSIVE until its copy of the netlist turned the stored complement back with
two inverters (``scripts/eco_register_names.py``); the equivalence tool then proved it in about ten seconds. An earlier
layout had tapped the read access for the read path, and sign-off's equiv check failed on
``u_ring.ring_out_data[3]`` in states that the ring never reaches (a command word and a data word in one cycle);
the read path now taps the read data select. Before either, with the flop's output net named ``eco_overrun_*``,
sign-off's equiv check found no partner for the spare flop and failed on the read data bit.

Sign-off
--------

Both grades: SIGNOFF PASS, 30 checks passed, with antenna, rebuilt and levels not applicable and record
written (``signoff_verdicts_1100.txt``, ``signoff_verdicts_1200.txt``). The frozen check kept base layers,
placement, ports, pins, pin order and outline with no change, and the planted faults gave 8 of 8
(``frozen_faults_1100.txt``, ``frozen_faults_1200.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 33
     - 0, 0, 0, 0; 35
   * - setup at SS, hold at FF (func)
     - +69.9 ps (est.), +8.1 ps
     - +15.3 ps (est.), +7.6 ps (est.)
   * - ring clock at FF, hold of ring registers and ring input ports, before and after (sign-off's parasitics of
       release 1.3 and of c8, sign-off's reference pins, ``make eco-ring-timing``)
     - +10.4 and +9.3 ps before, +10.8 and +9.0 ps after
     - +8.5 and +10.8 ps before, +8.7 and +10.8 ps after
   * - ring clock at SS, setup of ring registers before and after
     - +616.3 ps, +616.2 ps
     - +532.5 ps, +532.5 ps
   * - the overrun flop's leaf at FF and SS, before and after
     - ``clknet_leaf_1_ring_clk``: 21 registers at 99.8 to 100.5 and 184.5 to 185.3 ps; 22 at 100.0 to 101.4
       and 185.1 to 186.7 ps
     - ``clknet_leaf_5_ring_clk``: 8 registers at 106.8 to 107.2 and 196.0 to 196.5 ps; 9 at 107.2 to 107.9
       and 196.9 to 197.7 ps
   * - workload power
     - 118.5 mW
     - 129.2 mW
   * - SRAM margin analysis against sign-off, setup at SS and hold at FF
     - -0.1 and 0.0 ps apart
     - 0.0 and 0.5 ps apart (the tolerance is 0.5 ps)

No hold repair was needed: the worst ring hold after the ECO is +9.0 ps (1.1 GHz, the input port path
``ring_in_data[8]`` into ``ring_index[8]``, no ECO net on it) and +8.7 ps (1.2 GHz, ``ring_index[2]`` into a
snapshot copy's scan input). The 0.3 ps at the ring input port comes from sign-off's reference register for the
ring budgets, which the added clock pin moved (``ring_staging[20]`` before, another ``ring_staging`` flop after).

Own checks
----------

On both ECO layouts every own check passed: the floorplan and chain check (chain 15 holds the used flop, 663
flops), the spare check against the list (12 used spares, 42 pins, the flop's clock traced to ``ring_clk``,
the other 781 spares tied; reach over the 58 and 56 unused kits 29.0 and 33.6 um), the rule report (229 / 232 trunks, none
off M5 to M7), the clock tree check (1.1 GHz: 271.7 to 342.2 ps, skew 70.4 ps, port register window 22.7 ps,
as release 1.3), the SLVT share (5.9% / 8.3%), equivalence, the scan shift through 16 chains, the four-state
reset simulation of the patched RTL, ``make eco-mutants`` (78 of 78 killed) and the hand-off views with an
abstract equal to the base's.
