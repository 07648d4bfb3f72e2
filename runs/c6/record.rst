c6: the SRAM-threshold scales in the constraints, both grades
==============================================================

Record m1 found that neither release 1.2 layout absorbs the SS scale of the kit's SRAM-threshold cells (1.623),
by 34.9 ps (1.1 GHz) and 58.3 ps (1.2 GHz), both on the path out of the action SRAM into the ingress. Those
layouts were never repaired against the scale, so c6 asks whether repair closes both grades once the
constraints carry it.

The run is a copy of the working tree on top of commit e675785 with release 1.3's first flow changes (spare
kits, setup and slew repair with the HB cells barred and hold repair after it with them freed, the DC clock gates
barred) and the scales in ``constraints/func.sdc``: late SRAM cell delays 1.05 x 1.623 and setup checks 1.623,
early SRAM cell delays 0.95 x 0.674. The layout stages time both corners in one session, so both scales apply
together there. ``make finish THREADS=8`` ran for each grade in a build folder of its own, synthesis included.
Every stage passed, with 0 router markers and 0 antenna violations. The figures are the flow's own, both corners
in one session, so they are no sign-off figures, and every SRAM path in them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup WNS after the clock tree (ps)
     - +54.0
     - +9.7
   * - setup WNS at global route (ps)
     - +24.3
     - +4.2
   * - setup WNS routed, extracted (ps)
     - +58.0
     - +27.0
   * - setup / hold after the ECO (ps)
     - +63.2 / +8.1
     - +29.4 / +8.2
   * - cells (no fillers, decaps or taps)
     - 51,002
     - 51,051
   * - SLVT share
     - 6.2%
     - 8.5%

The same flow changes with release 1.2's 10% derate gave 51,158 and 51,243 cells and 4.3% and 7.0% SLVT, so
the scales cost 1.9 and 1.5 points of SLVT share and no cells. Both grades close, so the constraints take the
scales from release 1.3 on, and sign-off judges them at SS and FF (records c7, r8, r9).

Not checked here: sign-off, the clock tree check and the hand-off views of these layouts. The 1.1 GHz layout of
the same flow changes under the 10% derate failed the clock tree check with a port register 31.0 ps from the
mean (limit 30), which release 1.3 mends in the clock tree stage (record c7).
