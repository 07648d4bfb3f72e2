r2: first release run of release 1.1
====================================

Commit bb7d231, which has c2's flow. A fresh clone with ``build/`` linked to an empty cache folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. A second run, r3, on a later commit, shared the machine with it for most of its sign-off run, so its times are longer than c2's and are not compared.

SIGNOFF PASS with ``--release``: 30 checks passed, with frozen, antenna, rebuilt and levels not applicable, and nothing open (``signoff_verdicts.txt``). The record check passed 18 of 18 items against ``runs/signoff.csv`` from c2, every figure equal. The planted faults were caught 9 of 9. The final DEF and the abstract are byte for byte those of c2, so the figures, the ledger and the own checks are c2's (``runs/c2``).

Hold at FF is +1.1 ps (est.), below release 1.0's +7.3 ps, for the reason that record c2 gives. Commit 9a4cf8d extracts with the kit's via resistances, and run r3 is the release run on that flow.
