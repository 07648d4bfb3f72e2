r10: release 1.4, the 1.1 GHz grade
===================================

Commit 80fc442, the release commit of release 1.4. One fresh clone, with ``build/`` linked to an empty cache
folder and the lock beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for this grade; r11
ran the other grade in the same clone, its sign-off starting while this one's ran. The clone's CI
(``.ci/run`` with an empty HOME, in a second fresh clone) passed beside them in 11 min 38 s.

Layout
------

The flow rebuilt the grade's base from synthesis, and ``make base`` found both hashes of
``flow/base_1100.sha256`` (final DEF ``b48e04a7cdc70776``, the first 16 hex digits of its SHA-256). The ECO stage
then made the layout that this run judges, the configuration ``signoff/tredegar_sre_eco.toml``: its final DEF
(``8034aa8f67696fbd``) and database (``f43510bd91437fb8``) equal record c8's byte for byte. ``layout.png`` is the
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
     - release 1.3 (r8)
     - release 1.4 (r10)
   * - layout judged
     - release 1.3's final layout (base layers and metal)
     - the ECO layout: release 1.3's base layers, metal changed
   * - frozen: changes; cells added, removed, moved, resized; nets rerouted
     - not applicable
     - 0 of 6 kept items; 0, 0, 0, 0; 33
   * - setup at SS, TT, FF (func)
     - +69.9 ps (est.), +199.2 ps, +264.2 ps
     - +69.9 ps (est.), +199.4 ps, +264.3 ps
   * - hold at FF, TT, SS (func)
     - +8.1 ps, +10.5 ps, +10.3 ps
     - +8.1 ps, +10.5 ps, +10.7 ps
   * - ring clock: setup of ring registers at SS; hold of ring registers and ring inputs at FF
     - +616.3 ps; +10.4 and +9.3 ps
     - +616.2 ps; +10.8 and +9.0 ps
   * - the overrun flop's leaf ``clknet_leaf_1_ring_clk`` at FF
     - 21 registers, 99.8 to 100.5 ps
     - 22 registers, 100.0 to 101.4 ps
   * - core clock insertion at SS, skew, port register window
     - 271.7 to 342.2 ps, 70.4 ps, 22.7 ps
     - the same
   * - output setup at SS, output hold at FF
     - +152.4 ps, +32.7 ps
     - +152.0 ps, +32.6 ps
   * - scan shift setup at SS, hold at FF
     - +5,021 ps, +8.1 ps
     - +5,022 ps, +8.1 ps
   * - workload power, IR drop (est.)
     - 118.5 mW, 1.69%
     - 118.5 mW, 1.69%
   * - cell area, signal wire
     - 9,521 um2, 1,095,134 um
     - 9,521 um2, 1,095,446 um
   * - spares
     - 793 tied; a kit within 29.0 um of every logic cell
     - 12 used, 781 tied; unused kits within 29.0 um (58 kits)
   * - scan chain 15
     - 662 flops, not inverting
     - 663 flops, inverting
   * - SLVT share
     - 5.9%
     - 5.9%
   * - SRAM margin: largest SS and smallest FF scale absorbed; agreement with sign-off
     - 1.926 and 0.177; agreed
     - 1.926 and 0.177; -0.1 and 0.0 ps apart
   * - function: lines, branches, mutants
     - 100%, 99.7%, 29 of 30 and 20 of 20
     - 100% (763), 99.7% (302 of 303), 29 of 30 and 20 of 20; 78 of 78 new-line mutants
   * - sign-off
     - SIGNOFF PASS with --release, 30 checks, 13 of 13 faults
     - SIGNOFF PASS with --release, 31 checks, 8 of 8 faults

Own checks
----------

Every own check passed on the ECO layout (``own_checks.txt``): floorplan and chains, the spare check against
``eco/spares_used_1100.txt``, the rule report, the clock tree check with the ring leaves, the SLVT share, equivalence
of the ECO netlist's copy with the patched RTL, the chains traced and flushed, the four-state reset
simulation of the patched RTL, ``make eco-mutants``, the ledger, the hand-off views with an abstract equal to
release 1.3's, the SRAM margin analysis and the ring timing on sign-off's parasitics.
