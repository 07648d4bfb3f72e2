g1: the present RTL and flow at 833 ps
======================================

Commit 07f8ea6 with the trial diff (``trial.diff``): the core period of ``constraints/func.sdc`` is 833 ps in
``create_clock`` and in the three ``set_max_delay`` lines, and ``route_least_wns`` in ``flow/settings.tcl`` is
-1000 ps, so that the route stage goes on to detailed routing whatever global route reads. Nothing else was
changed, and synthesis also ran against 833 ps. ``make finish THREADS=8`` into a build folder of its own took
373 s. Every stage passed, with 0 router markers and 0 antenna violations.

The flow times both corners in one session from the clock tree on. We also timed each database with the slow
corner alone (SS, propagated clocks, the trial's constraints, the flow's own extraction), as sign-off does. The
two differ on port paths by about 7 ps, because the port budgets count from a mean clock arrival that reads
331.9 ps with both corners loaded and 325.1 ps with SS alone. Slacks of paths that start or end at an SRAM pin
are estimates, since the SRAM Liberty is typical-only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow: setup WNS / TNS (ps), ends below 0
     - SS alone: setup WNS / TNS (ps), ends below 0
     - Hold (flow, ps)
   * - placement (ideal clocks, no setup repair)
     - -109.4 / -4,682.6, 120 (est.)
     - -109.4 / -4,682.6, 120 (est.)
     - not repaired
   * - clock tree (placement estimate)
     - +1.3 / 0, 0
     - +1.3 / 0, 0
     - +1.2
   * - global route, before repair
     - -65.0 / -917.6, 89
     - -65.0 / -924.2, 90
     -
   * - global route, after repair
     - -64.2 / -109.5, 4 (est.)
     -
     - +2.1
   * - routed, extracted
     - +36.5 / 0, 0
     - +31.3 / 0, 0
     - -19.6
   * - ECO (setup to 60 ps, hold to 8 ps)
     - +52.8 / 0, 0
     - as final
     - +7.9, scan shift +8.1
   * - final
     - +52.8 / 0, 0
     - +59.6 / 0, 0
     - +8.1 at FF, +18.8 at SS; FF alone +7.0 in both modes

The end counts at global route come from a replay of the route stage on the trial's ``cts.odb``
(``gr_state.tcl``), which gave the flow's WNS and TNS to the tenth. At 909 ps, release 1.1 read +28.0 ps after the
clock tree, +19.4 ps at global route and +66.3 ps routed. At 833 ps the clock tree reads +1.3 ps, global route
-64.2 ps and routing +36.5 ps. These are losses of 27 ps, 84 ps and 30 ps against the 76 ps taken from the
period. Synthesis and the repairs made up part of it, except at global route, where one detoured net sets the
figure. The trial closes setup after routing on the flow's extraction, and the ECO takes it
to +59.6 ps with SS alone.

The final layout has 50,654 logic cells, 9,387 um2 and 1,109,887 um of signal wire (r3's final stage: 50,662,
9,396 um2, 1,086,918 um). SLVT is 4,468 of 50,654 cells, 8.8% against the 25% limit (r3 3.9%). It is 3.1% after synthesis,
4.4% after placement and 8.9% after routing. The ledger counts 2,726 hold buffers (911 at SRAM inputs, 771 at scan
SI, 1,030 at flop data pins, 14 mixed), against 2,500 in r3. The ECO added 731 of them for the -19.6 ps of hold
after routing.

Classes
-------

A path is counted in every class it meets, and in "other" only when it meets none. The classes are:

- (a) SRAM: ends at an SRAM input or starts at an SRAM output.
- (b) input ports.
- (c) shift select: ends at or starts from ``u_insertion`` ``g_byte[*].select_q``, ``shift_q``, or the lane gate
  enables.
- (d) eight macro outputs: starts at a pool SRAM output or ends in ``u_reversal``. The pool outputs pass the
  bank registers in ``u_pool`` before the reversal, so its 8:1 select starts at registers.
- (e) output ports.
- (f) HB cells at the front: an ``HB*xp67`` cell or a ``hold*`` instance among the buffers and inverters that
  follow the start point, before the first other gate.
- (g) other.

HB cells also serve the setup and slew repair. The flow frees them before every ``repair_timing``, and 961 of
the final 3,686 are ``rebuffer*`` or ``load_slew*`` instances. Class (f) counts them too, as the issue defines it.

.. list-table:: Ends below 0 (placement and global route) and the worst 200 ends (final), SS
   :header-rows: 1

   * - Class
     - Placement: ends, worst, TNS (ps)
     - Global route before repair
     - Global route after repair
     - Final, worst 200: ends, worst (ps)
     - Final, every end of the class: worst (ps)
   * - (a) SRAM
     - 27, -109.4, -753.1 (est.)
     - 1, -6.1, -6.1 (est.)
     - 4, -64.2, -109.5 (est.)
     - 28, +70.8 (est.)
     - +70.8 into, +76.0 out of (est.)
   * - (b) input ports
     - 8, -52.2, -178.8
     - 0
     - 0
     - 46, +59.6
     - +59.6
   * - (c) shift select
     - 0
     - 28, -39.1, -309.8
     - 0
     - 0
     - +151.5 into, +166.5 out of
   * - (d) macro outputs, reversal
     - 0
     - 0
     - 0
     - 1, +88.5
     - +88.5 into reversal, +225.0 from pool (est.)
   * - (e) output ports
     - 0
     - 0
     - 0
     - 92, +59.9
     - +59.9
   * - (f) HB cells at the front
     - 0
     - 1, -6.1, -6.1 (est.)
     - 1, -64.2, -64.2 (est.)
     - 20, +70.8 (est.), 11 of them from hold repair
     - -
   * - (g) other
     - 85, -97.4, -3,750.7
     - 60, -65.0, -601.8
     - 0
     - 44, +62.6
     - -
   * - all
     - 120, -109.4, -4,682.6
     - 89, -65.0, -917.6
     - 4, -64.2, -109.5
     - 200, +59.6
     - +59.6

The two global route columns are from the replay with both corners loaded, like the flow. No end is below 0
after routing, before or after the ECO. In the final worst 200, 180 paths are in one class, 9 in two and 11 in
three. Of the 89 ends below 0 at global route before repair, 41 carry HB cells placed by setup or slew repair,
and they hold -445.1 ps of the TNS.

Worst paths
-----------

Clock tree buffer lines are left out. Each port path counts from the mean arrival (325.1 ps at SS alone).
``worst_paths.txt`` has the full reports.

Final, worst at SS: ``out_ready`` into the enable of the egress clock gate. The gate's clock comes at 144.1 ps,
high in the tree, so the port's 360 ps counts from 181 ps later than the gate's own clock::

                        360.00  685.11 ^ input external delay
     1    8.73   34.41   14.00  699.12 ^ out_ready (in)
     ...  five inverters and buffers, one OAI21 ...
                 40.61    6.14  836.10 ^ u_egress.u_out_high_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
                 23.79    2.45  977.15 ^ u_egress.u_out_high_gate.u_icg/CLK (ICGx3_ASAP7_75t_L)
                        -51.47  895.67   library setup time
                                 59.58   slack (MET)

Final, worst SRAM and worst with HB cells at the front (estimate): ``in_action[0]`` into the action table's
address. It has 196 ps of HB cells, 142 ps of them at the front::

     1    3.15   14.12   20.82  707.18 v input47101/Y (BUFx3_ASAP7_75t_SL)
     1    0.78   24.19   60.76  767.94 v hold50216/Y (HB3xp67_ASAP7_75t_L)
     2    0.93   30.51   82.59  850.52 v hold50217/Y (HB4xp67_ASAP7_75t_L)
     1    0.64   16.33   37.71  888.23 v _44154_/Y (AO32x1_ASAP7_75t_L)
     1    5.21   71.89   54.63  942.86 v hold50677/Y (HB1xp67_ASAP7_75t_L)
                 22.33    2.28 1094.25 ^ u_lookup.u_action_ram.u_macro/clk (fakeram7_2048x39)
                                 70.77   slack (MET)

Global route after repair, the flow's -64.2 ps (estimate): FIFO write data from the ingress. The last net reads
421 ps on its global route, and 46 ps once routed (+354.3 ps on the final database)::

     4    5.59  106.91  106.43  574.81 ^ rebuffer48991/Y (HB1xp67_ASAP7_75t_L)
     1   71.77  347.26   85.88  734.86 ^ _44888_/Y (AO32x2_ASAP7_75t_SL)
                951.88  420.74 1155.60 ^ u_fifo.u_odd_lo.u_macro/wd_in[57] (fakeram7_64x256)
                                -64.21   slack (VIOLATED)

Its net ``_18585_`` spans 92.7 um by 21.8 um. A fresh global route gives it 465 um of wire (160 um on M5, 145 um on
M3), while the detailed router used 128.5 um. Global route finds 2,291 gcell edges over the adjusted capacity,
1,614 of the 1,865 listed lie at x 180 to 200 um and y 0 to 100 um, along the pin edge of ``u_odd_lo``.

Global route before repair, worst into the shift select: two HB1xp67 cells placed by slew and setup repair take
243 ps::

     7   30.71  205.23   87.55  577.91 ^ _57303_/Y (AO21x2_ASAP7_75t_L)
     3   16.30  210.02  158.59  736.50 ^ _60034_/Y (AO32x1_ASAP7_75t_L)
     6   10.06  188.50  129.18  865.69 ^ load_slew45581/Y (HB1xp67_ASAP7_75t_L)
    10    8.94  167.57  113.69  979.38 ^ rebuffer49285/Y (HB1xp67_ASAP7_75t_L)
                 45.78    0.13 1142.60 v u_insertion.g_byte[34].select_q[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                -39.14   slack (VIOLATED)

What each class needs
---------------------

- (a) SRAM. Nothing at 833 ps after routing. The deepest SRAM path runs from the action table's read data to
  the ingress pacing (``spacing``, ``owed``): 14 to 16 cells after the 2048x39 read. It was -109.4 ps on the
  placement estimate, +22.8 ps after the clock tree and +76.0 ps final. The global-route failures (FIFO write
  data -64.2 ps, FIFO read data into the read buffer -29.8 ps) are global-route detours at the FIFO pins.
  Routed, all four ends have more than +150 ps (the write-data end +354.3 ps). This class needs a global-route reading that the flow can trust. That
  means less congestion at the FIFO pair channels, or a go/no-go test that tolerates a few such ends.
- (b) input ports. ``in_length`` into ``u_ingress.length_units`` reads +73.1 ps final (10 cells, 281 ps). That
  is better than at 909 ps (+68.8 ps in r3's macro path report, +70.4 ps in c2's sign-off), since synthesis at 833 ps gave it an
  SLVT adder. The estimate of about -6 ps was not borne out. The limit of this class is ``out_ready`` into the
  two egress clock gate enables (+59.6 ps and +71.9 ps). The architecture registers ``out_ready`` before it fans
  out, but it reaches these enables through seven cells. A register in front of the enables (or gates fed lower
  in the tree) would give back most of the 181 ps by which the gate's clock leads the mean arrival.
- (c) shift select. Nothing. The selects are loaded a beat ahead, and every end into them has +151.5 ps final.
  The only miss (-39.1 ps, 28 ends, before repair at global route) came from HB1xp67 cells that slew and setup
  repair put on ``head_long``'s fan-out. Keeping HB cells out of those repairs would remove it.
- (d) eight macro outputs. Nothing. The pool outputs go straight into the bank registers (worst from a pool
  output +225.0 ps, est.), so the convergence starts at registers. Into ``u_reversal`` the worst is +88.5 ps. There
  the one-hot select bit fans out to 128 data bits through five buffers, one of them an HB1xp67 of 98 ps, and
  the end has a 77 ps hold buffer. A plain buffer in place of the HB1xp67 (the BUFx2 stages beside it take 57 to
  61 ps) would gain about 40 ps, and duplicated select registers would gain more if ever needed.
- (e) output ports. Nothing at 833 ps. The worst is +59.9 ps (``out_low_q[37]`` to ``out_data[37]``, launch 333.1
  ps, 148 ps of cells, 52 ps of wire). The ECO raised it from +31.3 ps after routing, and these ports make up 92
  of the worst 200 ends. The 450 ps budget and the late launch clock leave these ends the least room.
- (f) HB cells at the front. Nothing for setup. The path of release 1.1 that carried 138.5 ps of hold buffers at
  its front (``u_lookup.rows_q[8]`` into a pool address) has none now and reads +172.7 ps (est.). The worst of
  the class is the ``in_action[0]`` address path above, whose hold at FF is +29.8 ps. At the 8 ps ECO margin,
  about 20 ps of its 196 ps could come out. The rest covers the SRAM's 50 ps hold against the port's 0 ps
  minimum input delay.
- (g) other. Nothing after routing. The worst are the pacing counter ``u_ingress.owed`` (+62.6 ps, 16 cells),
  ``out_valid`` into ``in_ready`` (+65.6 ps, 19 cells with a full-adder chain) and the 48-bit counters
  (+71.3 ps). Before any setup repair, the FIFO read buffer's shift on a payload take was the main miss (76 ends,
  -97.4 ps, with four slew buffers taking 331 ps on the take's fan-out to the read buffer's data multiplexers). So were the header queue's read select into egress and
  the FIFO (-65.0 ps before repair at global route). The repairs at the clock tree and global route cleared
  both.

Not checked
-----------

Sign-off was not run, so every figure is our timer's on the flow's own extraction. That agreed with sign-off
within 1.1 ps for setup and 0.4 ps for hold on r3. ``make macro-paths`` needs sign-off's parasitics and was not
run. The global-route figures with the slow corner alone come from a fresh global route of ``cts.odb``. The
global route after repair was timed only with both corners, as in the flow. A fresh global route of
``routed.odb`` read -93.5 ps on the same FIFO write-data end, and we did not use it. The trial's RTL equivalence,
rule checks and clock tree check were not run.

Files
-----

``trial.diff`` (the trial's change), ``stages.txt`` (per-stage figures), ``class_table.txt`` (the class table) and
``worst_paths.txt`` (report excerpts). The class tables were made by the scripts in ``scripts/``:
``classify.tcl`` and ``classify_report.tcl`` time the database and list the ends, ``classify.py`` sorts them into
classes, and ``gr_state.tcl`` replays the route stage's global route on the trial's clock tree database.
