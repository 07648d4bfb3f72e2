h1: hand-off views and the clock tree check on sign-off's extraction
====================================================================

Release 1.1 (run r3, commit c20b49b) extracted in OpenROAD with the kit's via resistances in its layout stages only. The hand-off SPEF, the timing models and the constraints of each mode were still timed on the router's own extraction, and so was the clock tree check. This record measures what that was worth on r3's layout and checks the views that replace them. Every figure here is from r3's final database and r3's sign-off parasitics, or from a rebuild of r3's layout in a working tree on top of commit 0825392 with the changes of release 1.1.1, at 8 threads.

Layout
------

The working tree routes every extraction through ``extract_spef`` (``flow/parasitics.tcl``), which changes the keys of the stages from the clock tree on, so they ran again from r3's placement. The clock tree, routed, ECO and final DEFs are byte for byte r3's. The GDS differs only in the time stamps of its library and cell headers, and with those zeroed the two streams hash the same. The final stage's SPEF differs only in its date line.

Parasitics
----------

``scripts/compare_spef.py`` sets two SPEF files against each other net by net, in total capacitance and total resistance (``spef_compare.txt``). The final stage's SPEF and sign-off's ``parasitics/SS.spef`` of run r3 are equal in all 53,654 nets. Release 1.1's hand-off SPEF, from the router's own extraction, is not:

.. list-table::
   :header-rows: 1

   * - Against sign-off's parasitics
     - Final stage (hand-off of 1.1.1)
     - Release 1.1's hand-off
   * - total capacitance
     - 187,692.8 fF, equal
     - 199,663.0 fF (+6.4%)
   * - total resistance
     - 34,424,421 ohm, equal
     - 33,940,799 ohm (-1.4%)
   * - nets over 1% in capacitance
     - 0
     - 50,640, up to 66% (0.037 fF against 0.013 fF)
   * - nets over 1% in resistance
     - 0
     - 44,525, up to 7.4%

The hand-off SPEF is now a copy of the final stage's, and ``make parasitics-compare`` repeats this comparison after each sign-off run. Release 1.1's hand-off SPEF is the check's failing input.

Timing models
-------------

Each corner's model was written on the final stage's SPEF, and the same session timed every arc of the model again on the flat block (``model_compare.txt``). Setup and hold margins matched with the constraints' derates and clock tree paths and clock-to-output arcs at a derate of 1: at SS the first setup entry of ``in_valid`` is 136.91 ps in the model and 347.65 - 233.44 + 22.70 = 136.91 ps in the flat path, and the model's ``core_clk`` insertion of 293.91 ps times the 1.05 late derate is the timer's 308.60 ps.

.. list-table::
   :header-rows: 1

   * - Largest difference from flat timing
     - SS
     - TT
     - FF
   * - setup, ideal transition / 20 ps
     - 0.25 / 1.99 ps
     - 0.12 / 1.99 ps
     - 0.12 / 1.99 ps
   * - hold
     - 0.01 ps
     - 0.01 ps
     - 0.01 ps
   * - clock to output
     - 1.00 ps
     - 0.49 ps
     - 0.51 ps
   * - insertion (8 values at each transition)
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
   * - values compared
     - 9,264
     - 9,264
     - 9,264

Values are taken at an ideal port transition and at 20 ps, a table point above the 13 ps median transition that the functional constraints' ``BUFx4_ASAP7_75t_L`` gives the inputs at SS (10.9 to 78.0 ps over the 605 inputs). The setup difference at 20 ps comes from the model's table at a 20 ps clock and data transition together, and is the same 2 ps at every corner; transitions of 20 ps on one side only were not timed. Output differences come from reading a table between its load points. The tolerance is set at 3 ps. Three bad inputs were seen to fail the step:

- release 1.1's models, written on the router's extraction, against the flat values of the new sessions: up to 18.0 ps off at SS (setup of ``ring_in_valid``) and 14.2 ps at FF (clock to ``out_data[428]``), with 833 and 454 values over the tolerance;
- the FF model with one setup entry of ``in_valid`` raised by 4 ps: one value over, named;
- the planted fault ``tests/cases/faults/handoff_model.patch``, which writes the model before the parasitics are read: up to 288 ps off, every group over.

Release 1.1's models read ``core_clk`` insertion 1 to 3 ps early (SS: 214.8 to 291.3 ps against 216.3 to 293.9 ps at the rising edge), and gave the inputs' hold margins up to 13 ps less than flat timing at SS.

Constraints
-----------

The constraints of each mode are written from a session with both corners and the hand-off SPEF. Its mean arrivals (``core_clk`` 291.4 ps late at SS and 154.5 ps early at FF, ``ring_clk`` 176.3 and 93.2 ps) equal those of a session with only one corner loaded, to the 0.1 ps that the file prints. Release 1.1's file had 289.3 and 152.9 ps.

Clock tree
----------

``make check-clock-tree`` now extracts through the same script. On r3's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Sign-off's extraction (h1)
     - Router's extraction (r3)
   * - insertion at SS, late arrivals
     - 350 ps
     - 253.9 to 319.2 ps
     - 252.5 to 316.5 ps
   * - insertion at FF, early arrivals
     -
     - 130.8 to 168.6 ps
     - 129.9 to 167.2 ps
   * - skew at SS and FF, SRAM clock pins counted
     - 80 ps
     - 65.3 and 37.8 ps
     - 64.0 and 37.3 ps
   * - SRAM clock pins at SS
     -
     - 253.9 to 295.0 ps
     - 252.5 to 291.8 ps
   * - port registers at SS, largest offset from the mean
     - 30 ps
     - 29.1 ps (mean 283.0, 253.9 to 310.4)
     - 27.2 ps (mean 279.7, 252.5 to 306.2)
   * - port registers at FF
     - 30 ps
     - 20.4 ps (mean 151.2, 130.8 to 162.6)
     - 18.9 ps (mean 148.9, 129.9 to 160.1)

Every limit is met, so the clock tree stage and the layout stay as released. The via resistance slows the whole tree by 1 to 4 ps, most on the latest registers, and the port register window at SS is left with 0.9 ps to spare. The port register furthest from the mean, at both corners, is the clock pin of the FIFO SRAM ``u_fifo.u_odd_hi.u_macro``, which leads the mean by 29.1 ps at SS: its feed moved 1.4 ps and the registers' mean 3.3 ps. The flow picks each SRAM feed to lead by about 5 ps on the placement estimate (Tredegar-SRE design plan, Clock tree), and routing adds the rest of the lead. Sign-off's own port skew check, over its wider set of 1,148 port registers and with 45.45 ps allowed, read 24.0 ps at SS on the same layout (run r3).
