c11: release 2.1, compressed lists as REPLACE-C-SID encodings, scan on the final netlist, no decap in a padding site
====================================================================================================================

Both grades were laid out anew at ``THREADS=8`` from the mended RTL and flow, in one build folder; release 2.0's
layouts were rebuilt beside them from 0a1f0c0, and ``make base`` found release 2.0's hashes in both grades. A
synthesis-to-GDS run took 10 to 12 minutes a grade. The first release runs (r14 and r15, commit 8d490a3) found a
clock slew miss at 1.1 GHz, mended in c6f5ba3 (last section); the figures below are those of c6f5ba3's layouts,
which the release runs r16 and r17 rebuilt from a fresh clone. The 1.2 GHz layout is the same at both commits.

Compressed lists
----------------

The reversal unit filled SRH entry j with the reversed list's C-SIDs 4j to 4j+3, low word first, and the header
builder set the destination's argument index to 0. An endpoint running End with REPLACE-C-SID at ``c_1`` read
Segments Left 0 and index 0 and ended the list, so lists of 2 to 4 C-SIDs stopped at ``c_1`` and lists of 5 and 6
were visited out of order. The cycle-4 selects now put C-SID k into word k mod 4 of Segment List[n-1-k div 4], the
two words of Segment List[1] above LIST_MAX borrow the registers of Segment List[0]'s words 2 and 3 (empty once a
list reaches two containers), and the destination carries index 3. The pack step is one AND-OR per word with
three new registered selects; the header length is unchanged.

The bench with the lock's model failed 11 of 16 runs on release 2.0's RTL, every one on byte 39 (the index), and
passes 16 of 16 on the mended RTL (``bench.txt``). The reversal unit is a listed timing risk. Its worst setup
paths at SS on the final stage's extraction, in a timer session of our own with the functional constraints:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.1 GHz
     - 1.2 GHz
   * - into the select registers (from ``packet_list_length`` or ``packet_compressed``)
     - +403.8 ps
     - +351.2 ps
   * - into the entry registers
     - +250.1 ps
     - +195.1 ps
   * - from the pack selects into the header queue
     - +305.4 ps
     - +307.2 ps

Decaps in padding sites
-----------------------

The rule check skipped every spacer, and the kit's decaps are spacers. With decaps counted, release 2.0's layouts
hold a decap in 24,654 (1.1 GHz) and 25,007 (1.2 GHz) padding sites (``rules_release_2_0.txt``). The filler step
now replaces each decap that covers a padding site by fillers: 22,101 at route and 22,016 and 22,015 in the two ECO
rounds at 1.1 GHz, 22,458, 22,330 and 22,330 at 1.2 GHz. The new layouts hold none (29,795 and 29,994 padded cells,
no intrusion), with 97,500 decaps left at 1.1 GHz against 119,420. The planted fault ``padding_decap`` put a DECAPx1
beside ``u_egress.out_fire_q`` in a first layout of this release, and the check failed on it after a rerun of the
final stage alone (55 s). The spare check skipped spacers the same way when it judged the padding of the padded
spares (kit cells of four inputs and the spare flops). Counting decaps there, it fails release 2.0's layouts with
44 and 35 intrusions and passes release 2.1's (``spares_decaps.txt``); that mend came after the release runs and
changes no layout.

Stage keys
----------

``make check-stage-keys`` follows every ``source`` line of each stage's script. On the old keys it failed with 12
missing files: ``flow/scan_order.tcl`` (clock tree), ``flow/parasitics.tcl`` (clock tree, route, ECO and final),
the kit's ``setRC.tcl`` (every stage) and ``make_tracks.tcl`` (floorplan). It passes on the new keys, and the
planted fault ``stage_key`` takes ``scan_order.tcl`` out again. Keys hold the files' content, so the new keys
reran nothing in a build whose files were unchanged.

Scan on the final layout
------------------------

The chain trace and the shift simulation now run on the final layout of each grade in ``make signoff``. The
netlist written from ``final.odb`` is the hand-off netlist byte for byte. Both grades: 16 chains, 15,446 flops,
every chain with the domain, length and ends of the stitch report, chains 0, 2, 4, 6, 8, 10 and 12 of 985 flops,
1, 3, 5, 7, 9, 11, 13 and 14 of 986, chain 15 of 663, SCAN SHIFT PASS. Every clock gate's SE is on ``scan_en``
through buffers only (113 gates at 1.1 GHz, 274 at 1.2 GHz). At 1.2 GHz 1,437 flop SE pins sit behind an inverter
pair that the clock tree stage's repair added; the trace accepts an even number of inverters on a flop's SE, and
the simulation shifts those flops. The planted fault ``final_scan_hop`` forks chain 7 at the finish stage, and the
trace reports the fork (the simulation alone, given the stitch report's lengths, read 506 of 1,051 bits wrong).

Instances
---------

.. list-table:: Instance ledger, release 2.0 (rebuilt) against c11
   :header-rows: 1

   * - Class
     - 1.1 GHz: 2.0, c11
     - 1.2 GHz: 2.0, c11
   * - clock gates
     - 276, 113
     - 290, 274
   * - clock tree buffers and inverters
     - 609, 842
     - 570, 560
   * - setup repair buffers
     - 816, 1,024
     - 1,203, 1,289
   * - hold buffers to SRAM inputs
     - 990, 775
     - 634, 710
   * - hold buffers to flop data pins
     - 1,366, 760
     - 1,391, 827
   * - logic instances
     - 50,375, 49,590
     - 50,252, 49,719

Both grades are under the target of 50,000 for the first time. The mend adds three registers; the difference lies
in the hold cells at flop data pins, which fell at the egress registers (344 to 27 at 1.1 GHz in the first
layout of this release), the FIFO's and the ingress registers (639 to 370 at 1.2 GHz), and at 1.1 GHz the tree builder copied 113 clock gates where
release 2.0's copied 276. No step was changed for the count, which moved by several hundred between layouts before
(record c9).

Sign-off
--------

Sign-off without the faults ran on the first 1.2 GHz layout, which c6f5ba3 leaves as it is: 28 groups passed,
with frozen, antenna, rebuilt and levels not applicable. The same run on the first 1.1 GHz layout was killed by the
kernel for memory 9 minutes in, beside the other grade's run and two layouts, after 16 groups had passed. The record
runs (``--record`` with the groups that give the recorded figures, and ``clocks`` at 1.1 GHz) wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz: 2.0, c11
     - 1.2 GHz: 2.0, c11
   * - setup at SS
     - +76.3 ps, +77.4 ps
     - +15.2 ps, +31.1 ps
   * - hold at FF
     - +7.4 ps, +7.8 ps
     - +8.1 ps, +7.7 ps
   * - workload power at TT
     - 118.1 mW, 117.9 mW
     - 129.2 mW, 128.6 mW
   * - cell area, signal wire
     - 9,496 um2, 1,073,760 um; 9,443 um2, 1,090,720 um
     - 9,509 um2, 1,094,460 um; 9,448 um2, 1,100,721 um

The 1.2 GHz run read an IR drop of 2.02% (2.28% in release 2.0). ``out_ready`` into the egress clock gates'
enables, at SS on the final stage's extraction in a session of our own, has +87.3 ps through 5 cells at 1.1 GHz
and +50.9 ps through 5 cells at 1.2 GHz, against +112.6 ps (10 cells) and +61.4 ps (4 cells) on release 2.0's
rebuilt layouts. Hold padding holds no plain buffer in either grade, and the hold repair resized 2 buffers of other
steps into HB cells in each (1 and 3 in release 2.0). Every own check of ``make signoff`` passed on both grades
(``own_checks_1100.txt``, ``own_checks_1200.txt``). The clock tree check reads the port register window at SS as
24.2 ps (1.1 GHz) and 12.9 ps (1.2 GHz), against 12.7 and 16.9 ps in release 2.0. The clock tree stage's port
register step still looks registers up by the timer's names.

Release runs r14 and r15, and the clock slew at 1.1 GHz
-------------------------------------------------------

Release runs r14 (1.1 GHz) and r15 (1.2 GHz) made a fresh clone of 8d490a3 and ran ``make signoff`` with
``--release`` side by side in 41 and 47 minutes. Both rebuilt their grade to the recorded hashes. r15 gave
SIGNOFF PASS with ``--release`` (30 checks, 21 of 21 planted faults). r14 failed two checks:

::

    FAIL  clocks       14 of 16 items passed, 1072 s
            fail slew/func/TT: 62.783 ps (at most 60), u_egress.event_packet_out$_SDFF_PP0_/CLK; 1 of 15596 pins over
    ERROR faults       20 of 21 items passed, 791 s
            error port_register_window: the command fails without the fault

The clock tree stage's port register step had moved ``u_egress.event_packet_out`` from its own leaf to a leaf
buffer 126 um away, for 2.1 ps of arrival at SS, and two more registers 97 and 100 um. The long clock wire gave the
pin 62.8 ps of slew at TT, and on the stage's estimate the register arrived 38.5 ps from the port registers' mean,
which failed the fault check's run without the fault. Release 2.0's layouts had made no such move. c6f5ba3 lets the
step try only leaves whose buffer lies within 40 um (the leaf nets' 95th percentile span is 45 um). At 1.1 GHz the
two shorter moves then go to a leaf within reach and ``event_packet_out`` stays; every register clock pin reads
under 44.6 ps at TT in our own session, and the clean clock tree check at the stage reads a 27.7 ps offset. The
1.2 GHz grade made no move at either commit, and its rebuild at c6f5ba3 matched its hashes byte for byte. The
sign-off command's record run on the new 1.1 GHz layout passed ``clocks`` (16 of 16).

CI
--

A fresh clone of 6dd9200, with ``build/`` empty and an empty HOME, ran ``.ci/run`` to exit 0 in 571 s (the ring
control copy failing as it must). The commits after it change records and documents only.
