===================================================
r15: the commit stage at 833 ps, two sign-offs
===================================================

r15 is a ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on a clean clone
of commit abc5c0c with an empty build folder. The flow built the layout with
the commit stage of trial r14c at a core period of 833 ps, with the grid's new
M6 pair at the core's top edge, in 63 minutes. The sign-off recipe then
stopped on a quoting fault of the top Makefile (a ``#`` in a variable started
a comment). Commit 16cd0ff mended that line alone, every stage's stamp was
kept, and ``make signoff ... -o final`` signed off the same database. Commit
1dbead5 then gave the grade's power workload its 833 ps core period, and
``make signoff-1g2 SIGNOFF_FLAGS=--record -o final`` signed off the database at
1.2 GHz. ``runs/signoff.csv`` holds both records.

Results
=======

Both runs of the command give SIGNOFF PASS with 28 checks, and every own check
passes at both periods except the trunk layer rule of ``clock_trunk``, which
the two share because it judges the one layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r13 (release 1.1, 889 ps)
     - r15 at 889 ps
     - r15 at 833 ps
   * - Setup at SS, worst path
     - +22.9 ps
     - +73.9 ps
     - +46.6 ps
   * - Hold at FF, func and shift
     - +5.9 ps
     - +8.9 ps
     - +8.9 ps
   * - core_clk insertion at SS
     - 276.0 to 339.1 ps
     - 269.3 to 328.1 ps
     - the same
   * - Skew at SS / FF
     - 63.0 / 42.8 ps
     - 58.8 / 44.5 ps
     - the same
   * - Gate enable setup at SS
     - +400.4 ps
     - +395.7 ps
     - +339.7 ps
   * - Idle power against full load
     - 11.28%
     - 10.64%
     - 10.30%
   * - SLVT share
     - 13.36%
     - 22.29%
     - the same
   * - Static IR drop, VDD / VSS
     - 1.98% / 2.06%
     - 1.98% / 2.05% (14.3 mV)
     - 2.08% / 2.15% (15.1 mV)
   * - Power on the workload, TT
     - 156.5 mW
     - 160.1 mW
     - 168.2 mW
   * - Placed cells (sign-off)
     - 50,645
     - 54,190
     - the same
   * - Cell area
     - 6,361.6 um2
     - 7,338.6 um2
     - the same
   * - Utilization
     - 57.6%
     - 62.0%
     - the same
   * - Scan chains, core
     - 393 to 394
     - 530 to 531
     - the same

Setup and hold at a memory and the power and IR figures rest on the memories'
typical-only views and are estimates.

Release checks and views
========================

``signoff run signoff/goethite_eye.toml --release`` on the database, at each
grade::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS goethite_eye: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS goethite_eye-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views NUM_CORES=4`` then wrote the views of both grades in 803 s. Each
SDC reads back within 0.1 ps at every port and endpoint, every judged model
figure agrees with the flat block within 3 ps at both periods, the abstract
matches the layout, and each planted fault fails its check
(``runs/reports/r15_views.md``). The clock report of each grade lists the
trunk layer miss below.

Worst paths
===========

At 833 ps the worst setup path starts at a bank memory's read clock and ends
at the commit counter, through the merge, the field select and the
increment::

   g_bank[11].u_bank.u_ram.u_macro/rclk           0.3459
   g_bank[11].u_bank.u_ram.u_macro/rdata_out[48]  0.5857   (240 ps read, typical view)
   g_bank[11].u_bank.commit_counter[3]/D          1.0293   data arrival
                                                  1.0759   data required
                                                  0.0466   slack (MET)

The memory's clock pin is 50 ps later than the commit counter's, because each
memory hangs on a leaf buffer of its own. At 889 ps the same path has
+102.6 ps, and the worst path is the AXI4-Stream ``m_axis_tready`` input into
the beat clock gate (+73.9 ps), which the grade does not change. The worst
hold path at FF, +8.9 ps, runs from a binner register to a bank memory's read
address.

Against r14c at global routing (+29.7 ps at 833 ps) the routed layout gained
17 ps, as r13 did. The ECO swapped no cell.

Trunk layer miss
================

``clock_trunk`` fails its trunk layer rule at both periods::

   FAIL  trunk net clock_branch_net_bank17845 has 1.4 um below M5 farther than 5 um from its pins

The branch from the root buffer (108.6, 15.3 um) to the bank1 gate's pad
buffer (57.6, 57.9 um) runs on M5 and M6 but for two horizontal M4 jogs of
1.01 and 0.38 um at y = 33.9 um, x = 69.0 to 73.5 um, where the detailed router
left M6. The rule allows 1 um of such jogs on a net. Insertion, skew, the
memory lead and every gate enable are met. The cure is an ECO that reroutes
that net alone, which is not in the flow yet, so the item stands in
``signoff/pending`` and ``make signoff`` exits 1.

Not run here: a second clean build of the final commit. The flow's inputs of
commits 16cd0ff and 1dbead5 equal those of abc5c0c in content (the stamps were
kept). The 1.125 GHz sign-off ran at 16cd0ff, the grade's and the views at
1dbead5, which changes only the grade's limits file.

The floorplan rules read 56.01% starting and 58.32% placed utilization (cells
and memories over the core, taps and fill left out), against 53.10% and
54.97% in r13. Sign-off's own figure, with taps and fill, is 62.0%.
