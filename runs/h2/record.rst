h2: the hand-off constraints timed against our own on release 1.1.1's layout
===========================================================================

The run asked whether release 1.1.1's hand-off SDC gives each port the slack that our own constraints give. Its layout was rebuilt at 8 threads from commit 07f8ea6, whose layout scripts are release 1.1.1's. ``reports/final.rpt`` equals run r4's line for line, and the final DEF hashes to ``7d995ddb65a1bbcf`` (first 16 hex digits of its SHA-256). Each mode was then timed on the hand-off netlist and SPEF, once under its own constraints and once under a written file, in one session a corner at SS and at FF, and every port's worst setup and hold slack was compared with ``scripts/compare_budgets.py``. Three written files were timed: release 1.1.1's, made by its hand-off script from the same database, release 1.1.2's, and release 1.1.2's with the planted fault ``handoff_budgets``.

Release 1.1.1's file
--------------------

The reading of the issue holds. Release 1.1.1 added the mean register arrival to every budget, and with ``-reference_pin`` an output is captured at the reference pin's arrival, which must come off its budget on the ideal clock. The timer also takes that arrival early for an output's ``-max`` and late for its ``-min``, the reverse of an input, and it gives the part of the clock tree that the reference pin shares with the launching register back (clock reconvergence pessimism removal). An ideal clock shares nothing, so the written file cannot carry that credit, and the comparison sets each written slack against our slack less the credit.

.. list-table::
   :header-rows: 1

   * - ``func``, worst over the ports
     - Own constraints
     - Own, less the credit
     - Release 1.1.1's file
     - Release 1.1.2's file
   * - output setup at SS (555 ports)
     - +91.6 ps
     - +81.5 ps
     - -456.7 ps, 537 ports below 0
     - +81.5 ps
   * - input setup at SS (602 ports)
     - +75.0 ps
     - +75.0 ps
     - +70.1 ps
     - +75.0 ps
   * - output hold at FF (555 ports)
     - +13.4 ps
     - +7.2 ps
     - +226.3 ps
     - +7.2 ps
   * - input hold at FF (600 ports)
     - +8.2 ps
     - +8.2 ps
     - +9.6 ps
     - +8.2 ps

Port by port, release 1.1.1's file was up to 538.2 ps off in setup at SS (``out_eop``) and 340.0 ps off in hold at FF (``scan_out[8]``), optimistic in hold. Its inputs were 4.9 ps off in setup and 6.1 ps in hold, because the mean register arrival is not the reference pin's. ``budgets_release_1.1.1.txt`` holds the comparison's summary for both modes.

Release 1.1.2's file
--------------------

The conversion now takes the reference pin's own arrival at each corner, in a session with that corner alone: inputs add the late arrival at SS for ``-max`` and the early one at FF for ``-min``, outputs subtract the early arrival at SS and the late one at FF. The largest judged difference is 0.001 ps over 1,157 ports in ``func`` and 1,158 in ``scan_shift``, against a tolerance of 0.2 ps (``budgets_new.txt``). The credit that the written file does not carry reaches 26.4 ps at SS (``ring_out_data[0]``) and 12.1 ps at FF (``scan_out[15]``).

Hold at SS and setup at FF are listed and not judged. A plain number holds one arrival per budget, and those differ by the corner's clock arrival, up to 101.0 ps here.

The planted fault, which adds the arrival to outputs as release 1.1.1 did, fails the check with 1,110 port slacks off, up to 493.5 ps (``budgets_fault.txt``).

Not run here: sign-off. The layout did not change, and release run r5 signs off release 1.1.2.
