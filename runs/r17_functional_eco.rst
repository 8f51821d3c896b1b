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
the layout of the trial r17c (``eco/eco_image.py``). Most gates lie in the csr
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
release 2.1's database at commit af9ec00 (63 minutes, 8 threads). The clone was
then moved to commit ca6d3c5, whose frozen flow inputs are the same in content,
so that every frozen stage was kept, and ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8 -o final`` built the ECO from an empty ECO folder and signed it off.
A first start at commit e280470 had stopped in the ECO's repair with RSZ-3006 on
a scan enable net, because the frozen cells were held instead of the frozen
nets.
