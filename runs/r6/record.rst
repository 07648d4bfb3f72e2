r6: release 1.2, the 1.1 GHz grade
==================================

Commit b7977c6, the release commit of release 1.2. A fresh clone with ``build/`` linked to an empty cache folder and the lock beside it ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` for the default grade, side by side with run r7, which signed off the 1.2 GHz grade in the same clone.

Layout
------

The layout is release 1.1.1's byte for byte, although the flow now takes its period and settings from the grade. The final DEF hashes as in records h2 and r5 (``7d995ddb65a1bbcf``), and the final report, the power split and the port budget check equal r5's. Every 1.1 GHz figure of the README's table is therefore r6's as much as r5's and r4's. The routed pictures are those of ``runs/r4``.

Sign-off
--------

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and nothing open (``signoff_verdicts.txt``). The lock check passed 3 of 3 items with the copies of both grades' limits. The record check found all 18 figures equal to ``runs/signoff.csv``, and the planted faults were caught 11 of 11.

Own checks
----------

Every own check passed (``own_checks.txt``). These were the hand-off check, the port budgets (largest judged difference 0.001 ps, ``budgets.txt``), the clock tree check (insertion 253.9 to 319.2 ps at SS, skew 65.3 ps, port register window 29.1 ps), the SLVT share (3.9% routed), the rule report, equivalence, the scan shift through all 16 chains and the four-state reset simulation. After sign-off, the hand-off SPEF equalled sign-off's parasitics in every net. The macro path report and the power split are in ``macro_paths.txt`` and ``power_split.txt``.
