=================================================
r20: release 3.2, a metal-only ECO on release 3.1
=================================================

Release 3.2 mends four faults of release 3.1 (design review rows 84 to 87)
with the spare cells and the metal layers alone: a STOP in stopping cancels a
held START, ``STATUS[6]`` shows the stream reset, a stream reset that cancels
a pending closing beat sets frame aborted, and the three ``core_clk`` reset
synchronizers end in a copy register, so that every core register takes a
reset's assertion at one edge. ``eco/release-3.2.patch`` holds the RTL and
bench change against HEAD's ``rtl/``, ``tb/`` and ``tests/`` (release 3.1's
change included), and ``make eco32`` maps it onto release 3.1's routed
database, which ``make eco31`` rebuilds from release 3.0's.

The build
=========

The machine's build cache was empty. ``make eco31`` (``NUM_CORES`` = 8) rebuilt
release 3.0 from synthesis (the flow inputs of commit 7cf3c85) and release 3.1
on it, in 90 minutes. ``make masks31`` wrote the digest of that release 3.1 GDS
(``signoff/release-3.1.masks``). A stamp refresh by hand later dropped release
3.1's ECO stages after a script change; its routed database survived as
``5_route.odb`` and the final stage was run again from it, and the new GDS
matched the digest in all 239 entries (``mask_compare``, 290 s), so release
3.2 starts from the same masks.

Trials
======

Seven trials found the faults of the method below, each mended in the
commit named in its row before the next trial. Every trial ran ``make eco32``
with ``NUM_CORES`` = 8 on the same release 3.1 database.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - What stopped it
     - Mend
   * - a
     - The search stopped at once: ``the new netlist drops registers of the
       final one: g_bank[1].u_bank.write_mark``. Synthesis merges the equal
       ``write_mark`` registers of a bank region, and kept bank 0's name for
       region 0 where release 3.0 kept bank 1's
     - ``eco/release-3.2.merged`` names the pair, and the search reads the new
       register under the final netlist's name (2801a48)
   * - b
     - 37 endpoints of the stop logic had no fix point. The search named its
       new registers' nets ``eco_spare_n_reg0`` to ``2``, the names of
       release 3.1's own ECO nets, so release 3.1's logic took the new
       registers' values
     - The patch's names carry a prefix of their own (``eco32``), and the
       search stops when the frozen netlist already holds one; with the old
       prefix it now stops at once on release 3.1's database (79ad4cf)
   * - c
     - Proved (13 fixes, 8 gates, 19 moved pins, 3 registers), then stopped at
       placement: the copy registers touch no new gate
     - A register that no new gate touches aims at the mean of its D net's
       driver and the cells whose pins move to it (6eadeed)
   * - d
     - The rewiring aborted on ``ODB-0370``: a pin move on release 3.1's
       spares, which that ECO marked dont_touch
     - The flag is lifted for the move and put back (eeb133b)
   * - e
     - The metal route's second attempt left 5 violations where the stream
       reset's copy register on ``spare_stop1_12`` reaches its output pin
       18 to 20 nm from the group's tie wire on M2
     - ``eco/release-3.2.avoid`` leaves that spare out (c172f0d)
   * - f
     - Routed. The final report gave +22.5 ps of setup at 833 ps, from the
       stream reset's copy register through a spare INVx1 and the flow's INVx1
       ``_65126_``, which only inverted it back for two buffers, and +5.2 ps
       of hold at FF into the core reset's copy register
     - The committed plan (``eco/release-3.2.plan.json``) feeds the two
       buffers from the register's QN, and ``eco/release-3.2.pads`` puts a
       spare buffer in front of each copy register's D (a954489)
   * - g
     - Routed in four attempts, +35.95 ps and +10.0 ps. One changed net ran
       166.5 um on M1 to M4: the search gave a spare AND2 of release 3.1 its
       new constant input from ``net100``, the tie of a mean unit macro's
       mask pin, found by name
     - The plan takes the AND2's own group tie (``spare_stop2_tie5``,
       4107ffa)

The search itself proved its patch after one round of added patterns (three
endpoints of the read data and event logic were wrong after the first block,
and the proof's patterns joined the simulation). Its plan, with the two changes
of trials f and g, is ``eco/release-3.2.plan.json``.

The patch
=========

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Fix
     - Where
     - What
   * - 1
     - the core reset's tree
     - the root buffer ``place6129`` reads the core reset's copy register
       through a spare inverter; 301 endpoints
   * - 2
     - the cfg reset as the readout sees it
     - the four readers of the old synchronizer output read the copy
       register; 115 endpoints (the stop logic among them)
   * - 3, 14
     - the stream reset as the readout sees it
     - six readers read the copy register through a spare inverter, and the
       two buffers of its inverted form read the register directly; 114
       endpoints
   * - 4 to 6
     - the three copy registers' D
     - each reads its synchronizer's second flip-flop, through one spare
       buffer for hold
   * - 7 to 13
     - the other 13 endpoints
     - moved pins and three small functions; the endpoints include the
       command slot, ``STATUS[6]``, the aborted event, the ID revision and
       three inputs of release 3.1's spares

ABC mapped the functions to 8 gates (4 ``INVx1``, 2 ``NAND2x1``, 1 ``OA21x2``,
1 ``AND2x2``), and the pads added three buffers. 14 spares in 6 groups stand
for them, and 46 nets changed. ``runs/reports/r20_spares.md`` lists every fix,
spare and rerouted net; ``runs/images/r20_eco.png`` draws the used spares (red,
registers blue) and the changed nets as lines from driver to loads. All lie in
the south-west quarter around the readout and the synchronizers, and the longest
rerouted net is the stream reset's copy register output (70.3 um on M1 to M4).

.. image:: images/r20_eco.png

Sign-off
========

The database of trial g (commit 4107ffa) was signed off first, at both grades
at once with ``SIGNOFF_FLAGS="--record -j 7"`` (two runs at the default core
count exhausted the 47 GB of memory while they compiled the planted faults'
benches, and were stopped). ``signoff`` gave SIGNOFF PASS with 30 checks at
both grades, and every own check passed but one rule of ``spare_cells``: the
tie net ``spare_grid1_tie5`` had lost its dont_touch flag (design review row
99). Commit 98ec9f2 mends the rewiring. ``make eco32`` on that commit made
the release database from synthesis of the committed patch onward (the
patch's bench had changed since trial g, its RTL had not), and both sign-offs
ran again on it. Its GDS equals trial g's in every layer, placement and cell
(``mask_compare`` of the two GDS files, 264 s), so the flag was the only
difference.

``signoff`` gave SIGNOFF PASS with 30 checks at both grades on the release
database, ``frozen`` among them, and recorded the figures under
``goethite_eye-eco32`` and ``goethite_eye-eco32-1g2``. Every own check passed at
both grades: ``clock_trunk``, ``scan_shift``, ``slvt_share`` (0.87%),
``idle_power``, ``power_breakdown``, ``reset_x`` on the patched bench,
``spare_cells``, the floorplan rules and ``mask_compare``. The steps and
excerpts are in ``runs/reports/r20_signoff.md``.

.. code-block:: text

   SIGNOFF PASS goethite_eye-eco32: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS goethite_eye-eco32-1g2: 30 passed; not applicable: antenna, rebuilt, levels, record
   goals: setup_slack_ns 0.081226 (at least 0.066), hold_slack_ns 0.011001 (at least 0.0089),
          cells_added/removed/moved/resized 0, nets_rerouted 46 (at most 100)
   idle_power: PASS idle_power_pct 7.00 (idle 1.4407 mW, full 20.5707 mW, limit 15, core_clk at 889 ps)
   ok    spare cells 695 are 1.29% of 54028 placed instances without taps and fill
   ok    every spare and tie net dont_touch
   mask_compare: reference digest: 0 of 239 entries differ

.. list-table:: Release 3.2 (r20) against release 3.1 (r19)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r19
     - r20
   * - Setup at SS, 889 and 833 ps
     - +81.3 and +35.7 ps
     - +81.2 and +35.7 ps
   * - Hold at FF, func and shift
     - +11.0 ps
     - +11.0 ps
   * - core_clk insertion and skew at SS, skew at FF
     - 253.2 to 325.5 ps, 72.3 ps, 53.8 ps
     - the same, over 7,511 pins in place of 7,508
   * - Standard cells on the workload at SS, 889 ps (full, idle)
     - 20.54 and 1.43 mW (6.98%)
     - 20.57 and 1.44 mW (7.00%)
   * - The same at 833 ps
     - 21.90 and 1.51 mW
     - 21.93 and 1.51 mW (6.90%)
   * - Spares free; groups with every kind
     - 709 (1.31%); 52 of 56
     - 695 (1.29%); 50 of 56, every point within 36.3 um of one
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 50
     - 0, 0, 0, 0; 46

The mask comparison found only M1, V1, M2, V2, M3, V3 and M4 changed against
release 3.1's GDS (M2 763,311 to 763,612 shapes), and release 3.1's GDS
matched its committed digest in all 239 entries. ``[frozen]`` passed 15 of 15
items at both grades.

The paths between the two clocks keep, at 889 ps, +377.6 ps of setup from
cfg_clk to core_clk and +469.0 ps the other way at SS, and +20.0 ps and +40.2
ps of hold at FF (``runs/reports/r20_clock_offset.md``). The integration notes
derive from these the offset of the two clocks' edges that the block allows:
at most 40 ps late and 19 ps early for ``cfg_clk``.

Not run
=======

``signoff run --release`` at either grade, release 3.2's views
(``make views-eco32``) and their comparison with release 3.1's, the slack-move
and clock-leaf reports against release 3.1, an X-propagating simulation of the
ECO's netlist and an ATPG run. A ``make eco32`` in an empty ECO folder of its
own was started during the first sign-off and stopped to free memory; the
release database's equality with trial g's GDS stands in for it.
