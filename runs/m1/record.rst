m1: SRAM corner margin and the two 1.2 GHz weaknesses, on release 1.2's layouts
================================================================================

Measured before any change of release 1.3, on the routed layouts of release 1.2 (commit b7977c6): the final
databases of both grades, with final DEF hashes 7d995ddb65a1bbcf (1.1 GHz) and eef08e21c77a8a85 (1.2 GHz), and
the extracted parasitics of release runs r6 and r7. The analysis is ``make sram-margin`` (``scripts/sram_scales.py``
and ``scripts/sram_margin.tcl``), run from the working tree that became commit 1a50443, with the sign-off timing
hook of ``tools/`` in place. Every slack here that starts or ends at an SRAM pin is an estimate, because the SRAM
Liberty is typical-only.

Scales from the kit
-------------------

The SRAM Liberty has one typical view, 218 ps from clock to output and 50 ps of setup and hold. Release 1.2's
constraints give the SRAMs 10% of derate at every corner. A macro's periphery is built of the kit's
SRAM-threshold devices, so we take the corner ratios of the SRAM-threshold BUFx4 (output drivers and internal clock
buffers) and DFFHQNx1 (clock to output of the sense and output latch), and of their LVT twins for comparison. The
ratios are read at an input slew of 9 ps and a load of 5 fF, the smallest indices of the macro's own output
table and the nearest to what the layout gives (22.5 to 26.5 ps at the SRAM clock pins, 17.6 fF median on the
read data nets). Each scale is the largest ratio of any arc at SS and the smallest at FF. The flop's falling
clock-to-output arc sets all four.

.. list-table::
   :header-rows: 1

   * - Cells
     - SS over TT, whole tables
     - FF over TT, whole tables
     - SS scale
     - FF scale
   * - SRAM-threshold BUFx4
     - 1.26 to 1.65
     - 0.65 to 0.77
     - 1.623
     - 0.674
   * - SRAM-threshold DFFHQNx1
     - 1.39 to 1.65
     - 0.65 to 0.71
     -
     -
   * - LVT BUFx4
     - 1.22 to 1.51
     - 0.71 to 0.83
     - 1.448
     - 0.741
   * - LVT DFFHQNx1
     - 1.38 to 1.52
     - 0.70 to 0.76
     -
     -

At SS the scale goes on the SRAMs' cell delays with the 5% of variation on top (late 1.704) and on their setup
checks (1.623). At FF it goes on the early cell delays only (0.640), and the checks stay at their typical values.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS out of SRAMs, release 1.2's constraints
     - +96.8
     - +73.4
   * - setup at SS into SRAMs, release 1.2's constraints
     - +67.1
     - +61.9
   * - setup at SS, whole design (sign-off r6, r7)
     - +67.1 (+67.2)
     - +54.0 (+54.2)
   * - setup at SS out of / into SRAMs, SRAM-threshold scale
     - -34.9 / +36.0
     - -58.3 / +30.8
   * - setup at SS out of / into SRAMs, LVT scale
     - +5.2 / +44.7
     - -18.2 / +39.5
   * - largest SS scale absorbed
     - 1.469
     - 1.367
   * - hold at FF out of / into SRAMs, release 1.2's constraints
     - +160.0 / +8.3
     - +162.3 / +8.1
   * - hold at FF out of SRAMs, SRAM-threshold scale
     - +103.3
     - +105.7
   * - smallest FF scale absorbed
     - 0.177
     - 0.167

The paths that limit each figure are in ``sram_margin_1100.txt`` and ``sram_margin_1200.txt``. At SS the path out
of the action SRAM into the ingress (``rd_out`` to ``u_ingress.spacing`` at 1.1 GHz, to ``u_ingress.owed`` at
1.2 GHz) becomes the worst of the design under either kit scale, since the ingress forms the drop decision and T
from the macro output in cycle 1. Into the SRAMs the worst paths are ``u_lookup.rows_q`` into a pool address
(1.1 GHz) and ``in_action`` into the action SRAM's address (1.2 GHz). Hold into the SRAMs does not depend on the
scale, because only the clock-to-output delay is scaled. Hold out of the SRAMs has 100 ps or more to spare.

Neither layout absorbs the SRAM-threshold scale at SS, so release 1.3 tried the scale in the constraints
(record c6).

The two 1.2 GHz weaknesses
--------------------------

- Hold buffers as plain buffers. In release 1.2's final layouts, 1,236 HB cells (1.1 GHz) and 1,080 (1.2 GHz)
  are not on hold padding but were placed by setup and slew repair, beside 2,498 and 2,888 HB cells named by hold
  repair. The cause is the order of repair: the clock tree, route and ECO stages free the HB cells ahead of one
  repair call that takes slew, setup and hold together.
- ``out_ready`` into the egress clock gates. Sign-off's worst setup path of r7 (+54.2 ps at SS) runs from
  ``out_ready`` through nine cells, one OAI21 and eight inverters and buffers of setup and slew repair, to the
  enable of ``u_egress.u_out_low_gate`` (ICGx8DC_ASAP7_75t_SL). The gate's own setup time is 90.7 ps at that
  enable and clock slew, where a plain ICGx4 or ICGx5 takes about 52 ps. The RTL gives the path one gate
  (``out_take = (~out_valid | out_ready) & offered``), so the depth comes from repair, and the largest part of
  the time from the gate cell that the layout picked.
