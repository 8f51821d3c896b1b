=================================================
r18: a new layout for power, spares and clocks
=================================================

Release 3.0 lays out release 2.2's function again on the same outline and
pins, with spare cells, memories clocked ahead of their drivers and the
standard cells' power recovered (Goethite-EYE specification, sections Spare
cells, Memory clock schedule and Power recovery). The RTL in ``rtl/`` is
release 2.2's patched RTL, identical in content (a ``diff -r`` against commit
b6b879e with the release 2.2 patches applied shows no difference). Each step
below was judged by the power report of the step before it. Trials r18a to r18c
ran in build folders of their own, r18d was the release candidate in the main
build folder, and r18 is the release run.

Power of release 2.2
====================

``signoff/power_breakdown.py`` split release 2.2's standard-cell power on the
workload at SS (run r17's database and window activity, 889 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - Clock tree
     - 1,597
     - 7.83
     - 0.76
   * - Registers
     - 7,723
     - 9.57
     - 0.67
   * - Hold delay cells
     - 3,646
     - 0.32
     - 0.03
   * - Other buffers and inverters
     - 8,780
     - 2.21
     - 0.15
   * - Combinational logic
     - 32,137
     - 4.27
     - 0.97
   * - Standard cells
     - 
     - 24.21
     - 2.58

Leakage was 1.11 mW at full load and 1.34 mW idle, 0.97 mW of it in 12,076
SLVT cells. 688 BUFx12 clock leaves drew 3.13 mW of internal power, and the
registers 8.67 mW, nearly all of it at their clock pins. Three causes followed:
SLVT leakage, the size of the clock leaves, and the LVT flip-flops, whose RVT
twins draw 5% less clock pin power in the kit's Liberty. The excerpt is
``runs/reports/r17_power_breakdown.md``.

Steps and trials
================

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - r17, recovered
     - The recovery step alone (SL to L and L to R swaps of combinational
       cells) on release 2.2's routed database
     - Standard cells 22.75 mW at full load and 1.66 mW idle, against 24.21
       and 2.58; setup at 833 ps kept at +25.4 ps (flow extraction)
   * - r18a
     - Folded RTL from floorplan, memory clock schedule stepping ``BUFx12`` to
       ``BUFx24`` at SS, BUFx12 leaves, no spares; recovery with registers
     - Tree on placement estimates: skew 52.7 ps, every memory ahead of its
       drivers at SS; 2,682 hold cells after the tree against 3,508 in r17.
       The trunk layer ECO stopped on a 0.29 um detour within the 1 um rule
       (now run only over the rule). The first recovery left setup at -5.6 ps,
       because registers were never undone (their names carry escaped brackets
       in the database and plain ones in the timer); with the names matched,
       a miss outside the worst path (slew from a side input, a moved clock
       leaf) still undid whole batches. With every cell on the path's nets
       undone as well: setup +40.1 ps at 833 ps, 22.23 mW full, 1.52 mW idle
   * - r18b
     - BUFx6f leaves, memory schedule at SS and FF
     - Rejected at the tree: the schedule pulled memories up to their region
       roots, and skew came to 87.1 ps, insertion to 344.7 ps
   * - r18c
     - As r18b at SS alone, with a moved buffer placed beside its upper
       driver
     - Rejected at the tree: the buffer drove the long wire alone, and
       memories came up to 56 ps after their earliest driver
   * - r18d, first tree
     - BUFx6f leaves, spares, schedule at SS stepping ``BUFx12`` to ``BUFx24``
     - Stopped at global route: seven memories 30 to 42 ps ahead of their
       earliest driver, over the 30 ps rule; the schedule now steps through
       seven sizes from ``BUFx4f``
   * - r18d
     - The release candidate, from synthesis in the main build folder
     - Sign-off at 889 ps failed on two counts. The rd_clk beat gate's enable
       from ``m_axis_tready`` had +53.6 ps, below release 2.2's +66.0 ps, and
       two ``scan_out`` port buffers that the recovery took to RVT had 353
       and 342 ps of slew (limit 320). Every own check passed: 20.53 mW full,
       1.43 mW idle, SLVT 0.87%, skew 72.3 ps, no memory after its earliest
       driver. The timing ECO now repairs rd_clk paths to 75 ps, and the
       recovery undoes a swap that leaves more than 280 ps of slew

Release run
===========

r18 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on a clean clone of
commit 2e64998 with an empty build folder. The clone was moved on to commit
aaa3a50 before the flow reached the routed-database ECO, whose script is the
only flow input that differs, so every stage ran from the flow inputs of
aaa3a50. ``make signoff-1g2`` followed on the same database, then ``signoff run
--release`` at both grades and ``make views``. Up to the ECO the run repeated
r18d exactly (the same global route wire length, 373,767 um, and the same
detailed route violation counts in every pass).

The timing ECO swapped one NAND2 twice (R to L to SL) on the ``rd_clk`` beat
gate's enable. The recovery made 26,160 swaps and none in a synchronizer.

.. code-block:: text

   eco: final  func  slow  setup    40.09 ps, 0 below 0  hold    28.84 ps, 0 below 0
   eco: final  func  fast  setup   300.62 ps, 0 below 0  hold    11.00 ps, 0 below 0
   SIGNOFF PASS goethite_eye: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS goethite_eye-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS goethite_eye: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS goethite_eye-1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r17)
     - Release 3.0 (r18)
   * - Setup at SS, 889 ps
     - +66.0 ps
     - +81.3 ps (``m_axis_tready`` to the beat gate's enable)
   * - Setup at SS, 833 ps
     - +25.1 ps
     - +40.1 ps (front end to a bank's binner)
   * - Hold at FF, func and shift
     - +5.7 ps
     - +11.0 ps
   * - Standard cells on the workload, 889 ps
     - 24.21 mW
     - 20.53 mW (clock tree 6.16, registers 9.07, hold cells 0.18, other
       buffers 2.08, logic 3.04)
   * - Idle, 889 ps
     - 2.58 mW (10.67%)
     - 1.43 mW (6.97%)
   * - Standard cells on the workload, 833 ps
     - 25.76 mW
     - 21.89 mW
   * - Idle, 833 ps
     - 2.66 mW (10.33%)
     - 1.50 mW (6.87%)
   * - Leakage at full load, 889 ps
     - 1.11 mW
     - 0.24 mW
   * - SLVT share
     - 22.19%
     - 0.87%
   * - core_clk insertion at SS
     - 269.6 to 332.5 ps
     - 253.2 to 325.5 ps
   * - Skew at SS and FF
     - 62.9 and 56.8 ps
     - 72.3 and 53.8 ps
   * - Memory clock after its earliest driver, worst at SS and FF
     - +37.0 and +29.7 ps, all 48 pins late
     - -3.0 and -1.8 ps, none late
   * - Memory inputs with hold delay
     - 702 of 3,440
     - 0 of 3,440
   * - Hold delay cells in the block
     - 3,646
     - 2,538
   * - Placed cells, utilization
     - 54,415, 61.61%
     - 54,004, 61.72% (728 spares)
   * - IR drop, VDD and VSS, 889 ps
     - 1.98% and 2.04%
     - 1.98% and 2.04%

The release 2.2 memory figures are ``clock_trunk`` on r17's database with the
new rule, which fails it as it must (37.0 ps after the earliest driver). The
power figures and the memory timing below rest on the memories' typical-only
views and are estimates.

Memory pin timing (``flow/memory_timing.tcl``, sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Slack
     - r17
     - r18
   * - Write pins, setup at SS, 833 ps
     - +224.6 ps
     - +309.6 ps
   * - Read address and enable, setup at SS, 833 ps
     - +231.4 ps
     - +276.8 ps
   * - Read data from the memories, setup at SS, 833 ps
     - +27.3 ps
     - +43.7 ps
   * - Write pins, hold at FF
     - +12.9 ps
     - +14.3 ps
   * - Read address and enable, hold at FF
     - +11.8 ps
     - +21.0 ps

The shift mode times no path to or from a memory, so it has no memory row.

Slack histogram
===============

Setup at SS, func, 833 ps, endpoints a 10 ps bin up to +150 ps
(``flow/slack_histogram.tcl`` on each release's sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Bin (ps)
     - r17
     - r18
   * - +20 to +30
     - 3
     - 0
   * - +30 to +40
     - 9
     - 0
   * - +40 to +50
     - 15
     - 132
   * - +50 to +60
     - 38
     - 235
   * - +60 to +70
     - 49
     - 416
   * - +70 to +80
     - 97
     - 461
   * - +80 to +100
     - 217
     - 820
   * - +100 to +150
     - 1,323
     - 1,064

The recovery took about 1,600 more endpoints below +100 ps, down to its 40 ps
floor, and none went below it. The wall is the cost of 0.87% SLVT, and the timing
ECO's targets (30 ps at 833 ps, 75 ps on ``rd_clk``) keep a later reroute above
the goals (design review row 62).

.. image:: images/r18_routed.png

Spare groups are magenta over the routed layout of r18. Sign-off excerpts,
worst paths, congestion and clock latencies are in
``runs/reports/r18_signoff.md``.

What was not run
================

- A trial metal-only fix with a spare, and a trial functional ECO on r18's
  database.
- Flat timing with a chip top, and any derate other than the specification's
  5%.
- A sign-off of r18d after its fixes; r18 is that run.
