Releases
========

Each release is signed off by a release run: a fresh clone of the release commit, an empty build folder, the thread count pinned at 8, and ``make signoff`` with ``signoff run --release``. The runs have their records in ``runs/``. In release 1.4, ``make signoff`` rebuilt the base of release 1.3, applied the ECO and signed off the ECO configuration of the grade; from release 2.0 it builds and signs off the grade's own layout again.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Layout
     - What changed
   * - 2.1
     - cebe7f5
     - r16 (1.1 GHz), r17 (1.2 GHz)
     - both grades new; boundary of release 2.0
     - compressed lists as REPLACE-C-SID encodings in the RTL and model; the scan chains traced and shifted on the final netlist; no decap in a padding site; every sourced script in its stage's key
   * - 2.0
     - c445b38
     - r12 (1.1 GHz), r13 (1.2 GHz)
     - both grades new; boundary of release 1.4
     - the overrun bit folded into the RTL, model and bench; spare kits sized by release 1.4's ECO, with flops on ``ring_clk``; a clock tree built on the kit's extraction rules with clock gate copies; no plain buffer as hold padding; the boundary checked against release 1.4's abstract
   * - 1.4
     - 80fc442
     - r10 (1.1 GHz), r11 (1.2 GHz)
     - release 1.3's base layers, byte for byte; metal layers changed by the ECO
     - ``STATUS`` bit 3, overrun, as a metal-only ECO with the base's spare cells in both grades; the ECO configurations with a frozen check against release 1.3's final DEF; the SRAM margin analysis counts port budgets from sign-off's reference pins
   * - 1.3
     - dc9854a
     - r8 (1.1 GHz), r9 (1.2 GHz)
     - both grades new
     - the tape-out base: spare cells, the ECO base of each grade, SRAM corner scales in the constraints, hold repair around setup repair, no DC clock gates, port registers pulled to their mean
   * - 1.2
     - b7977c6
     - r6 (1.1 GHz), r7 (1.2 GHz)
     - 1.1 GHz: release 1.1's, byte for byte; 1.2 GHz: new
     - the 1.2 GHz speed grade beside the 1.1 GHz grade, from the same RTL and flow
   * - 1.1.2
     - d65c69c
     - r5
     - release 1.1's, byte for byte
     - hand-off constraints: output budgets take the reference arrival off, and every port's slack is checked against our own constraints
   * - 1.1.1
     - 061bfe6
     - r4
     - release 1.1's, byte for byte
     - one extraction with via resistances for the whole flow and hand-off, models and SPEF checked against flat timing and sign-off
   * - 1.1
     - c20b49b
     - r3
     - new
     - clock gates, timed SRAM clock feeds, fewer repair buffers, setup closed on extracted wires
   * - 1.0
     - d4a8d0b
     - r1
     - new
     - first release

Release 2.1
-----------

Release runs r16 (1.1 GHz) and r17 (1.2 GHz) made a fresh clone of commit cebe7f5 and ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make signoff GRADE=1200 SIGNOFF_FLAGS=--release`` side by side: SIGNOFF PASS with
``--release`` on each (records r16 and r17). The kernel killed r17's first sign-off run for memory, and the same
command ran again in the same clone once r16 had ended. The record runs of
record c11 wrote the figures that the release runs are judged against, on working layouts that the release runs
rebuilt to the hashes that record c11 wrote into ``flow/base_1100.sha256`` and ``flow/base_1200.sha256``. The first
release runs, r14 and r15 on 8d490a3, failed the 1.1 GHz grade on a clock slew at TT, which c6f5ba3 mends in the
clock tree stage (record c11); the 1.2 GHz layout is the same at both commits. The lock holds the model with the
REPLACE-C-SID encoding, which ``model/`` equals. The boundary is release 2.0's, pin by pin (``make check-boundary``
against ``flow/boundary_2_0.tsv``), except the port registers' clock arrival, which the integration notes give for
releases 1.4 to 2.1.

Release 2.0
-----------

Release run r12 (1.1 GHz) made a fresh clone of commit c445b38 and ran ``make signoff
SIGNOFF_FLAGS=--release``: SIGNOFF PASS with ``--release`` (record r12). Release run r13 (1.2 GHz) ran ``make
signoff GRADE=1200 SIGNOFF_FLAGS=--release`` in the same clone after it: SIGNOFF PASS with ``--release`` (record
r13). The record runs of record c9, on a fresh clone of b2950d8, wrote the figures
that the release runs are judged against: the sign-off command refuses ``--record`` and ``--release`` in one
run. Both grades' final databases and DEFs were rebuilt to the hashes that record c9 wrote into
``flow/base_1100.sha256`` and ``flow/base_1200.sha256``, which ``make base`` checks, and which a later
metal-only change starts from. The lock holds release 1.4's bench and model, which ``tb/`` and ``model/`` equal.
The chip's boundary is release 1.4's, pin by pin (``make check-boundary``), except the port registers' clock
arrival, which the integration notes give for both releases.

After the release runs, record c10 found that the clock tree check had looked port registers up by names that no
register of a bus matched, so the port register window and the port registers' clock arrival that the
integration notes gave were measured on a wrong set. Commit 1b391fb corrects the check and adds a planted fault
for the window; the integration notes now give the corrected arrival of both releases, measured on the release
layouts rebuilt byte for byte. The layouts, hand-off views and timing models of release 2.0 are unchanged.

Release 1.4
-----------

Signed off for both grades: runs r10 (1.1 GHz) and r11 (1.2 GHz) made one fresh clone of commit 80fc442, the
release commit, and both gave SIGNOFF PASS with ``--release``. Their records came in later commits (d690194,
f36fd5b and 8c7bb1a), which change records and documents only. Release 2.0 folded the change into the sources
and took the ECO's patches, stage, lists of used spares, configurations and make rules out of head
(``doc/plan.rst``, section Release 1.4), so a grade is rebuilt and signed off from a fresh clone at the release
commit, with an empty build folder, one grade after the other where memory is short:

.. code-block:: sh

   git checkout 80fc442
   make signoff THREADS=8 SIGNOFF_FLAGS=--release              # 1.1 GHz
   make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release   # 1.2 GHz

Each rebuilds the grade's release 1.3 base, which ``make base`` holds to ``flow/base_GRADE.sha256``, applies the
ECO and runs the ECO configuration. The lock now holds release 1.4's bench and model, which release 1.4's commit
keeps as patches in ``eco/`` beside release 1.3's ``tb/`` and ``model/``. The lock check therefore fails on that
commit, and a checkout of release 1.4 passes it only with the lock as it stood before release 2.0.

Release 1.3
-----------

Signed off for both grades: runs r8 (1.1 GHz) and r9 (1.2 GHz) made one fresh clone of commit dc9854a and ran
``make signoff`` with ``signoff run --release`` for each grade, and both gave SIGNOFF PASS with 30 checks and
nothing open. The lock check passed, every planted fault was caught (13 of 13 in each, the new ``spare_kit`` and
``base_hash`` among them), and the record check found every figure equal to the rows that record run c7 wrote.
Both grades' final databases and DEFs were rebuilt byte for byte, as ``make base`` checks. Run r9's first
sign-off was killed by the kernel for memory while r8's shared the machine, and was run again in the same clone
and build (record r9).

Release 1.3 is the base that the chip's tape-out takes for both grades. Each grade carries 61 kits of spare cells
for metal-only changes of the control logic, and keeps its final database and final DEF as the base of the next
release's ECO, with their hashes in ``flow/base_1100.sha256`` and ``flow/base_1200.sha256``. The constraints time
the SRAMs with the corner scales of the kit's SRAM-threshold cells (1.623 at SS, 0.674 at FF), which release 1.2's
layouts did not absorb (record m1) and both grades close under (records c6 and c7). The flow repairs hold around
setup repair so that no HB cell serves as a plain buffer, bars the DC clock gates, pulls port registers to their
mean arrival, and keeps a fifth of the tracks back at global route. The RTL, the testbench, the model and the
limits are release 1.2's, and so is the lock.

Release 1.2
-----------

Signed off for both grades: runs r6 (1.1 GHz) and r7 (1.2 GHz) made one fresh clone of commit b7977c6 and ran ``make signoff`` with ``signoff run --release`` for each grade, and both gave SIGNOFF PASS with 30 checks and nothing open. The lock check passed with both grades' limits, every planted fault was caught (11 of 11 in each), and the record check found every figure equal to ``runs/signoff.csv``. The 1.2 GHz grade's rows in that file come from record run c5. Run r7's first sign-off was killed by the kernel for memory while r6 and a CI run shared the machine, and ``make signoff`` was started again in the same clone and build (record r7).

Release 1.2 adds the 1.2 GHz speed grade (``tredegar_sre_1200``, 833 ps) beside the 1.1 GHz grade, which stays the default product. Both are built from the same RTL, floorplan and flow, each with its own settings file, sign-off configuration and build folder. The 1.2 GHz grade changes two settings, the route stage's threshold at global route and the clock tree's buffer list, for the reasons that ``doc/plan.rst`` gives (records g1, c4 and c5). No RTL changed, and the 1.1 GHz grade's layout is release 1.1.1's byte for byte. Release runs r6 and r7 sign off the two grades from one clone of the release commit.

The lock that sign-off compares the project with holds the limits of each configuration. Releases 1.0 to 1.1.1 were signed off while it held ``signoff/tredegar_sre.limits.toml`` alone. Since the limits of the 1.2 GHz grade (``signoff/tredegar_sre_1200.limits.toml``) joined it, the lock check fails on those commits, which have no copy of that file, so they pass it only with the lock as it stood before. Release 1.1.2 and later hold copies of both.

Release 1.1.2
-------------

Signed off: run r5 made a fresh clone of commit d65c69c, ran ``make signoff`` with ``signoff run --release`` and gave SIGNOFF PASS with 29 checks and nothing open. All 11 planted faults were caught, every own check passed, and the record check found all 18 figures equal. The lock check was not applicable in the run, because the clone's parent held no lock, and passed when run on the same clone with the lock in place (record r5).

Release 1.1.2 mends the hand-off constraints of release 1.1.1 and keeps its layout. Release 1.1.1's file added the mean register arrival to every port budget, outputs included, so its east outputs were due before any register of the block is clocked, and its output hold budgets were up to 340 ps optimistic (record h2). Outputs now subtract the reference arrival that captures them and inputs add the one that launches them, each corner in a session of its own. A new step of ``make handoff`` times each mode under the written file and under our own constraints and compares every port's slack within 0.2 ps, and the planted fault ``handoff_budgets`` shows it failing. The layout scripts are unchanged, and the layout is release 1.1's byte for byte.

Release 1.1.1
-------------

Signed off: run r4 made a fresh clone of commit 061bfe6, ran ``make signoff`` with ``signoff run --release``, and ``signoff`` (the machine's sign-off command, the project's only sign-off) gave SIGNOFF PASS with 30 checks, in both modes at SS, TT and FF, with nothing open. All 10 planted faults were caught, every own check passed, and the record check found all 18 figures equal to those in ``runs/signoff.csv``, which run c3 renewed with ``--record`` on the same layout. ``signoff/pending`` is empty.

Release 1.1.1 is a hand-off release on release 1.1's layout, which it rebuilds byte for byte (the final DEF equals run r3's, and the GDS differs only in its time stamps). Every figure of the README's table comes from run r4 (commit 061bfe6) and equals run r3's (commit c20b49b). The exceptions are the clock rows and the hand-off row, which release 1.1.1 measures on sign-off's extraction. What changed:

- every extraction of the flow runs one script, with the kit's via resistances as sign-off extracts (``flow/parasitics.tcl``), in the layout stages, the clock tree check and the hand-off;
- the hand-off SPEF is the final stage's extraction and equals sign-off's parasitics in all 53,654 nets, where release 1.1's had 6.4% more capacitance in all;
- each corner's timing model is timed again arc by arc on the flat block in its own session, and all 9,264 of its values lie within 2.0 ps, against a tolerance of 3 ps, where release 1.1's models were up to 18 ps off;
- the clock tree check on the same extraction reads insertion up to 319.2 ps, skew 65.3 ps and a port register window of 29.1 ps, all within their limits, so the clock tree and the layout stay as released (records h1 and r4).

Release 1.1
-----------

Signed off: run r3 made a fresh clone of commit c20b49b, ran ``make signoff`` with ``signoff run --release`` and gave SIGNOFF PASS with nothing open. Every planted fault was caught, every own check passed, and the record check found every figure within its tolerance of the closure run c2 (commit 623b039), whose flow differs only in the extraction. An earlier release run, r2 of commit bb7d231 (c2's flow), also passed with ``--release``, but its hold at FF was +1.1 ps (est.), and r3 supersedes it. Release 1.1's hand-off views and clock tree check were timed on the router's own extraction, which gives vias no resistance.

Release 1.1 takes area and power out of release 1.0 with the function, ports, 8-cycle latency and outline unchanged, and the testbench and reference model as locked (records a1 to a4, and the instance ledger in ``doc/plan.rst``):

- 49 clock gates on every enabled register group of 32 bits or more, in the RTL through the clock gate wrapper, in place of per-bit feedback multiplexers and the buffer trees on their enables;
- no buffers kept from the placer's trial repairs, and hold repair on missed ends only;
- each SRAM clock feed chosen by its timed arrival, within the skew budget and the port register window;
- setup closed on extracted wires in the ECO, to 60 ps, on parasitics extracted with the kit's via resistances, as sign-off does.

Against release 1.0 it has 50,662 logic instances instead of 59,733, 9,396 um2 of cells instead of 10,137, 1,085,703 um of signal wire instead of 1,086,831, 117.8 mW instead of 123.9 mW on the workload (est.), setup +67.2 ps at SS (est.) instead of +53.1 ps, and hold +7.7 ps at FF (est.) instead of +7.3 ps. One of its own targets is missed, as the table shows: the block is 662 instances over 50,000 after three attempts.

Release 1.0
-----------

Signed off: run r1 made a fresh clone of commit d4a8d0b, ran ``make signoff`` with ``signoff run --release`` and gave SIGNOFF PASS with nothing open. Its figures are in ``runs/r1/record.rst`` and in the release 1.0 column of the README's table.

