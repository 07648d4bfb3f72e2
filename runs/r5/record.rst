r5: release 1.1.2
=================

Commit d65c69c, release 1.1.1's RTL, testbench, outline and layout scripts, with the hand-off constraints' port budgets put on the ideal clock from the reference pin's arrival and checked port by port against our own constraints. A fresh clone with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``.

Layout
------

The layout is release 1.1.1's. The final report equals run r4's line for line (``final.rpt``), and the final DEF hashes as record h2's (``7d995ddb65a1bbcf``, the first 16 hex digits of its SHA-256). Every layout figure of the README's table is therefore the same as in releases 1.1 and 1.1.1.

Sign-off
--------

SIGNOFF PASS with ``--release``: 29 checks passed, with lock, frozen, antenna, rebuilt and levels not applicable, and nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 items against ``runs/signoff.csv``, and the planted faults were caught 11 of 11, the new ``handoff_budgets`` among them.

The lock check was not applicable in this run, because the clone's parent folder held no lock to compare with. Its line, which names that folder, is left out of ``signoff_verdicts.txt``. It was run on the same clone once the lock had been put beside it: ``signoff run signoff/tredegar_sre.toml --only lock`` passed 3 of 3 items. The release runs of release 1.2 have the lock in place.

Own checks
----------

Every own check passed (``own_checks.txt``). The hand-off check passed, and the port budget check of each mode found every judged port slack within 0.001 ps of our own constraints, against a tolerance of 0.2 ps (``budgets.txt``). The clock tree check read the figures of r4 (insertion 253.9 to 319.2 ps at SS, skew 65.3 ps, port register window 29.1 ps), and the hand-off SPEF equals sign-off's parasitics in all 53,654 nets.

Power
-----

``make power-split`` was run afterwards on this run's sign-off report (``power_split.txt``). The cells and SRAM models give 68.3 mW, and sign-off adds the locked 49.5 mW of the SRAMs for 117.8 mW (est.). Leakage at TT is 0.103 mW in the standard cells (0.025 mW of it in SLVT cells) and 1.80 mW in the SRAM models.
