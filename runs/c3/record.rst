c3: record run on release 1.1's layout
======================================

Release 1.1.1 keeps release 1.1's layout byte for byte (record h1), so its record of figures is taken on that layout. The clone of commit c20b49b that made run r3, with r3's build in place, ran ``signoff run signoff/tredegar_sre.toml --record -j 7`` into a folder of its own, in 80 minutes beside the work of record h1. Nothing was rebuilt.

SIGNOFF PASS: 29 checks passed, with frozen, antenna, rebuilt, levels and record not applicable (``signoff_verdicts.txt``). The planted faults of that commit's configuration were caught 9 of 9. The run wrote 16 figures to ``runs/signoff.csv``, in place of those of run c2's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - c2's layout (old file)
     - release 1.1's layout (c3)
   * - cell area
     - 9,381.84 um2
     - 9,395.91 um2
   * - setup slack
     - +70.4 ps
     - +67.2 ps
   * - hold slack
     - +1.1 ps
     - +7.7 ps
   * - signal wire
     - 1,085,440 um
     - 1,085,700 um
   * - power
     - 117.747 mW
     - 117.764 mW

Both slacks and the power are estimates, since their paths or the macro power rest on the typical-only SRAM Liberty. Every other figure of the file is unchanged. Sign-off's port skew reads 24.0 ps at SS (45.45 ps allowed), as in run r3.
