=====================================================
r17: the stop-on-full ECO on release 2.1, release 2.2
=====================================================

Release 2.2 adds the stop on full (``CONTROL`` at 0x24, ``EVENTS[7]``, ``ID``
revision 0x02) to release 2.1's routed database as a functional ECO
(Goethite-EYE specification, section Functional ECO). Three trials on r16's
database (r17a to r17c) decided how the ECO routes, and r17 is the release run.

The change
==========

``eco/functional_eco.py`` compares the netlist of release 2.1's RTL with that of
the patched RTL, both synthesized by the frozen flow.

.. code-block:: text

   netlist_diff: 87 endpoints differ on random patterns
   netlist_diff: counterexample 1 shows 1 more endpoints
   netlist_diff: the other 19094 endpoints are proved equal
   functional_eco: 88 changed endpoints, 23 new registers
   functional_eco: 347 frozen nets offered for reuse
   functional_eco: 347 reuses proved
   functional_eco: 270 gates to copy
   functional_eco: 98 gates swept
   functional_eco: added 293 cells (23 registers), removed 98, 716 nets to reroute

The counterexample is ``s_axil_bresp[1]``, whose function differs only for a
write at 0x24, which no random pattern hit. The 65 changed cells are the 23 new
registers (16 bank flags, ``full_q``, the run's copy of ``STOP_ON_FULL``,
``CONTROL``, bit 7 of ``EVENTS``, ``IRQ_ENABLE`` and the readout's event
registers), the 32 bits of ``STOP_INDEX``, the state, the open flag, the front
end's live and mark bits, the read data bits 0, 1 and 7, both responses and
``cfg_irq``. The 98 swept gates are 95 synthesized gates of the replaced cones,
two placement buffers and one hold buffer.

.. image:: images/r17_eco_cells.png

New gates are red and new registers blue, each drawn as a 1.2 um square over
the layout of r17 (``eco/eco_image.py``). Most gates lie in the csr
next to the west edge and beside the bank macros, where the flag compares read
the commit registers. Each register sits at the centre of the pins that it
connects to, so the bank flags gather near the stop logic at the middle of the
die, on a leaf of their own bank region's clock.

Routing trials
==============

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Routing
     - Result
   * - r17a
     - The 716 changed nets lose their wires and are routed again inside an
       incremental global route, every other wire kept
     - Violations 2,327 after the first detailed routing pass and 421 after
       the second. The third pass ripped up a kept net near a new cell and
       stopped: ``[ERROR DRT-1231] Pin u_csr.command_toggle\[0\]$_SDFFE_PP0P_/D
       does not have access point``. The retry that also removes that net's
       wire started the detailed route again from its first pass and was
       stopped unfinished after 10 minutes, to free the cores
   * - r17b
     - Every signal and clock wire removed, global and detailed route of the
       whole block from the ECO placement
     - 0 violations after 8 passes. The session then lost its result: fill
       restored by name was not seen as taken by ``filler_placement``, whose
       new fill overlapped it (``DPL-0033``, 65,375 overlaps) before the
       database was written
   * - r17c
     - As r17b, with the routed database written before the fill and the
       fill placed again in a step of its own: ``eco/Makefile`` from
       synthesis to GDS on r16's database, 49 minutes on 7 threads beside the
       release flow
     - 0 router violations after 8 passes (36 minutes). The trunk layer ECO
       found a 0.38 um M4 step on the bank3 branch and replaced it by M6. The
       timing ECO swapped nothing

Sign-off of r17c at 889 ps passed 28 checks and failed three:

* ``electrical``: 11 pins over the 0.32 ns slew limit, all on nets between new
  gates (worst ``eco_cell_233/C``, 0.450 ns), because the copied gates keep
  their synthesized sizes and some drive long wires. The ECO now runs
  ``repair_design`` with every net of the frozen design held.
* ``frozen``: three ``except`` names (new cells and fill) matched no change. The
  check does not count added or fill cells, so only the new registers and the
  swept gates stand under ``except`` now.
* ``record``: no recorded figures for the ECO's configuration yet.

Of the own checks, the floorplan rules read chains 7, 12, 13 and 14 as broken,
because they followed at most four buffers from a scan input and the routed
database holds more hold buffers there. They now follow up to 64 and pass.
``reset_x`` failed on the ID that the locked reset bench expects; the ECO's
copy of it expects the new revision. ``scan_shift`` and ``slvt_share``
(22.20%) passed.

.. list-table:: r17c against release 2.1 (r16), both at 889 ps
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16
     - r17c
   * - Setup at SS
     - +73.9 ps
     - +65.5 ps
   * - Hold at FF, func and shift
     - +8.9 ps
     - +10.4 ps
   * - Power at typical, workload
     - 160.1 mW
     - 159.9 mW
   * - IR drop
     - 2.05%
     - 2.04%
   * - Placed cells
     - 54,190
     - 54,385
   * - Cells added, removed, moved (``frozen``)
     -
     - 293, 98, 0
   * - Nets rerouted (``frozen``)
     -
     - 29,593

The release run
===============

r17 was run on a clean clone with an empty build folder. ``make final`` built
release 2.1's database at commit af9ec00 (63 minutes on 8 threads). The clone
was then moved forward to the ECO's commits, whose frozen flow inputs are the
same in content, so every frozen stage was kept (``-o final``), and the ECO was
built from an empty ECO folder. Three starts stopped and were mended at their
cause, each resuming from the stage that changed:

* at e280470, in the ECO's repair before routing, with RSZ-3006 on a scan enable
  net, because the frozen cells were held instead of the frozen nets;
* at c4491a0, after routing, where the frozen trunk layer ECO refused a 0.13 um
  M4 step on the mean branch (no M6 run on one side), which the trunk rule
  allows; the ECO now calls it only for a net over 1 um, and none was;
* at 056e296, in sign-off: three pins of new gates over the slew limit on their
  routed wires (worst 0.374 ns) and seven clock buffers that the frozen timing
  ECO had swapped for hold, which ``[frozen]`` did not list. The slew stage
  (``eco/eco_slew.tcl``) swapped six new gates to faster twins on the routed
  database, and the seven buffers stand under ``except`` with the reason.

At commit b6b879e ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 -o final
-o eco`` then signed off the ECO's database, after ``eco/Makefile`` had run its
last stages (slew, final report, GDS) and the ECO's stamps were recorded.
``make signoff-1g2`` followed on the same database and commit.

.. list-table:: ECO stages of r17
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Changed endpoints, copy, sweep
     - As in the trials: 88 endpoints, 270 gates and 23 registers added, 347
       reuses proved, 98 gates swept, 716 nets changed
   * - Repair before routing
     - 12 slew violations on new nets, 30 buffers inserted
   * - Routing
     - Every signal and clock wire again, 0 violations after 20 passes
   * - Trunk layers
     - mean branch 0.45 um and bank3 branch 0.77 um below M5 away from pins,
       within 1 um, so no trunk layer ECO
   * - Timing ECO
     - FF hold +0.17 ps before and +5.66 ps after, by swapping seven clock
       buffers L to R and one inverter SL to L; setup at 833 ps +25.2 ps in the
       flow's session
   * - Slew
     - 5 new gates R to L and one of them on to SL, none over 290 ps after

.. list-table:: r17 at 889 ps against release 2.1 (r16)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16
     - r17
   * - Setup at SS, worst path (``m_axis_tready`` to the beat gate)
     - +73.9 ps
     - +66.0 ps
   * - Hold at FF, func and shift
     - +8.9 ps, at a bank memory
     - +5.7 ps, at ``u_readout.claim_pointer[3]`` (scan link)
   * - Hold at FF at the memories (estimate)
     - +8.9 ps
     - +11.8 ps, at ``g_bank[5]``'s ``ren_in``
   * - core_clk insertion at SS, mean
     - 269.3 to 328.1 ps, 285.2
     - 269.6 to 332.5 ps, 287.6
   * - core_clk skew at SS and FF
     - 58.8 and 44.5 ps
     - 62.9 and 56.8 ps
   * - Regional gate enables, setup (SS) and hold (FF)
     - +395.7 and +135.2 ps
     - +371.7 and +139.5 ps
   * - Power at typical, workload
     - 160.1 mW
     - 159.9 mW
   * - Placed cells, cell area
     - 54,190, 7,339 um2
     - 54,415, 7,366 um2
   * - SLVT share
     - 22.29%
     - 22.19%
   * - ``frozen``: cells added, removed, moved, resized; nets rerouted
     -
     - 323, 98, 0, 8; 29,679

The memories' hold figure comes from an OpenSTA report of sign-off's FF
session on the macro input pins, run by hand on r17's parasitics.

.. list-table:: r17 at 833 ps against release 2.1 (r16)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16
     - r17
   * - Setup at SS, worst path
     - +46.6 ps, from a bank memory read (estimate)
     - +25.1 ps, ``u_readout.tag[2][4]`` to ``g_region_drain[2].word[61]``
   * - Hold at FF
     - +8.9 ps
     - +5.7 ps
   * - Regional gate enables, setup at SS
     - +339.7 ps
     - +315.7 ps
   * - Power at typical, workload at 833 ps
     - 168.2 mW
     - 168.0 mW
   * - Static IR drop, VDD and VSS
     - 2.08% and 2.15%
     - 2.08% and 2.15%

Both sign-offs gave SIGNOFF PASS with 30 checks, and ``signoff run --release``
gave SIGNOFF PASS at both grades with 31 checks, ``record`` comparing the
figures that ``--record`` had written. Every own check passed at both periods.
Excerpts are in ``reports/r17_signoff.md``.

The 1.2 GHz setup margin fell by 21.5 ps, on a drain path that the ECO did not
change: the whole block was routed again, and the path's wires and clock
arrivals came out slower. The hold margin went the same way at readout
registers, where the frozen timing ECO took it back above its 5 ps target by
the clock buffer swaps. Both would likely be kept by a route that leaves the
clock wires in place, which was not tried for lack of time.

The hand-off views were written from r17 (``make views``) and pass their
checks. Against release 2.1's views the abstract has the same size, pins and
shapes, and the constraints differ only in the reference pins of the port
budgets. Every timing arc moved, the most by 82.3 ps at SS (the setup of
``s_axil_araddr[1]``, whose read decode gained ``CONTROL``) and by 33.5 ps at FF
(``scan_out[14]``, whose cfg chain gained three flip-flops). See
``reports/r17_views.md``.

Not run or not checked: an incremental route that keeps the clock wires;
``make signoff-frozen`` at HEAD (release 2.1 was rebuilt by ``make final`` in
r17, and its configuration is unchanged); the flow's KLayout deck on the new
cells beyond sign-off's DRC sample.
