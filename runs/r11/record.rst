r11: release 1.4, the 1.2 GHz grade
===================================

Commit 80fc442, the release commit of release 1.4. One fresh clone, with ``build/`` linked to an empty cache
folder and the lock beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for this grade; r10
ran the other grade in the same clone, its sign-off starting while this one's ran. The clone's CI
(``.ci/run`` with an empty HOME, in a second fresh clone) passed beside them in 11 min 38 s.

Layout
------

The flow rebuilt the grade's base from synthesis, and ``make base`` found both hashes of
``flow/base_1200.sha256`` (final DEF ``7043e6f9a7a90801``, the first 16 hex digits of its SHA-256). The ECO stage
then made the layout that this run judges, the configuration ``signoff/tredegar_sre_1200_eco.toml``: its final DEF
(``8fd38ab4899d8a8f``) and database (``af8142e540ea0ba6``) equal record c8's byte for byte. ``layout.png`` is the
GDS, ``units.png`` the routed block coloured by unit, and ``eco_wires.png`` the ECO's new wires around the
used spares (new nets by layer in colour, reconnected base nets in grey, used spares outlined in red).
``overrun.rpt`` is the stage's summary and ``final.rpt`` the finish stage's.

Sign-off
--------

SIGNOFF PASS with ``--release``: 31 checks passed, with antenna, rebuilt and levels not applicable, and
nothing open (``signoff_verdicts.txt``). The frozen check kept base layers, placement, ports, pins, pin order
and outline against release 1.3's final DEF with no change, the goals held cells added, removed, moved and
resized at 0, the lock check passed 2 of 2, the record check 18 of 18 against c8's rows, and the planted
faults 8 of 8 (``frozen_faults.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (r9)
     - release 1.4 (r11)
   * - layout judged
     - release 1.3's final layout (base layers and metal)
     - the ECO layout: release 1.3's base layers, metal changed
   * - frozen: changes; cells added, removed, moved, resized; nets rerouted
     - not applicable
     - 0 of 6 kept items; 0, 0, 0, 0; 35
   * - setup at SS, TT, FF (func)
     - +15.3 ps (est.), +148.0 ps, +205.1 ps
     - +15.3 ps (est.), +147.7 ps, +205.3 ps
   * - hold at FF, TT, SS (func)
     - +7.6 ps (est.), +13.5 ps, +15.1 ps
     - +7.6 ps (est.), +13.2 ps, +15.1 ps
   * - ring clock: setup of ring registers at SS; hold of ring registers and ring inputs at FF
     - +532.5 ps; +8.5 and +10.8 ps
     - +532.5 ps; +8.7 and +10.8 ps
   * - the overrun flop's leaf ``clknet_leaf_5_ring_clk`` at FF
     - 8 registers, 106.8 to 107.2 ps
     - 9 registers, 107.2 to 107.9 ps
   * - core clock insertion at SS, skew, port register window
     - 272.0 to 333.3 ps, 61.3 ps, 20.0 ps
     - 272.0 to 333.2 ps, 61.3 ps, 20.0 ps
   * - output setup at SS, output hold at FF
     - +71.3 ps, +41.1 ps
     - +71.3 ps, +41.1 ps
   * - scan shift setup at SS, hold at FF
     - +4,937 ps, +7.6 ps
     - +4,937 ps, +7.6 ps
   * - workload power, IR drop (est.)
     - 129.2 mW, 1.89%
     - 129.2 mW, 1.89%
   * - cell area, signal wire
     - 9,516 um2, 1,098,593 um
     - 9,516 um2, 1,099,037 um
   * - spares
     - 793 tied; a kit within 28.7 um of every logic cell
     - 12 used, 781 tied; unused kits within 33.6 um (56 kits)
   * - scan chain 15
     - 662 flops, not inverting
     - 663 flops, inverting
   * - SLVT share
     - 8.3%
     - 8.3%
   * - SRAM margin: largest SS and smallest FF scale absorbed; agreement with sign-off
     - 1.832 and 0.156; setup 1.2 ps apart (failed)
     - 1.832 and 0.156; 0.0 and 0.5 ps apart
   * - function: lines, branches, mutants
     - 100%, 99.7%, 29 of 30 and 20 of 20
     - the same RTL and bench as r10
   * - sign-off
     - SIGNOFF PASS with --release, 30 checks, 13 of 13 faults
     - SIGNOFF PASS with --release, 31 checks, 8 of 8 faults

Own checks
----------

Every own check passed on the ECO layout (``own_checks.txt``): floorplan and chains, the spare check against
``eco/spares_used_1200.txt``, the rule report, the clock tree check with the ring leaves, the SLVT share, equivalence
of the ECO netlist's copy with the patched RTL, the chains traced and flushed, the four-state reset
simulation of the patched RTL, ``make eco-mutants``, the ledger, the hand-off views with an abstract equal to
release 1.3's, the SRAM margin analysis and the ring timing on sign-off's parasitics.
