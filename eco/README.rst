==============
Functional ECO
==============

A functional ECO makes an RTL change on a released routed database. Release 2.2
was made this way. The top-level Makefile runs it up to commit 7cf3c85 as
``make eco ECO_PATCH=...``; later releases are metal-only ECOs (see Metal-only
ECO below), so no top-level target calls the functional stages of
``eco/Makefile`` (``ECO_KIND=cells``) any more, and ``eco/functional_eco.py``,
``eco/eco_route.tcl``, ``eco/eco_fill.tcl`` and ``eco/eco_slew.tcl`` stay in the
tree unused. The
placement of the released cells stays as it is, and only the logic that the
change needs is added. The new cones are copied from a synthesis of the
patched RTL, the cells that they replace are swept, and the block is routed
again from that placement. The Goethite-EYE specification, section Functional
ECO, describes the method and the figures of release 2.2, which was made this
way on release 2.1's database.

Running an ECO
==============

You write the change as one patch against ``rtl/``, ``tb/`` and ``tests/``,
with paths such as ``a/rtl/csr.sv`` that apply with ``-p1`` from the project's
root. The patch is never applied to the tree itself, so ``make final`` and
``make signoff`` still rebuild and sign off the released database. Run the
ECO with

.. code-block:: sh

   git diff -- rtl tb tests > /path/to/change.patch
   git checkout -- rtl tb tests
   make eco ECO_PATCH=/path/to/change.patch

at commit 7cf3c85. ``make eco`` first brings ``build/flow`` up to date (``make final``), whose
``results/6_final.odb`` is the frozen database. It then copies ``rtl/``,
``tb/`` and ``tests/`` to ``build/eco/src``, applies the patch there and runs
the stages below in ``build/eco/flow``. Each stage is redone only when its
inputs change in content, and a different patch redoes synthesis and every
stage after it. The copy is made again on every run.

The patch is refused when it names a file outside ``rtl/``, ``tb/`` and
``tests/``, changes no file, or has a hunk that does not apply without fuzz.
The RTL file list is read from the project's design description, so the patch
can change existing RTL files but cannot add one.

.. list-table:: Stages of ``eco/Makefile``
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Step
   * - ``1_2_yosys.v``
     - Synthesis of the patched copy with the frozen flow's settings
   * - ``5_5_edit.odb``
     - Changed endpoints found (``eco/netlist_diff.py``), their cones copied
       into the frozen database, new registers joined to a clock leaf and a
       scan chain, unread gates swept (``eco/functional_eco.py``)
   * - ``5_5_route.odb``
     - New cells legalized with every other cell locked, repair of the new
       nets alone, and the route (``eco/eco_route.tcl``)
   * - ``5_5_fill.odb``
     - Fill placed again over the core (``eco/eco_fill.tcl``)
   * - ``5_5_trunk.odb``
     - The frozen flow's trunk layer ECO, run only on a trunk net that goes
       beyond the trunk rule's 1 um below M5
   * - ``5_6_eco.odb``
     - The frozen flow's timing ECO, in the func and then the shift mode
   * - ``5_6_slew.odb``
     - Threshold-voltage swaps of new drivers whose routed slew is over the
       target (``eco/eco_slew.tcl``)
   * - ``6_final.odb``, ``6_final.gds``
     - The final report, netlist, parasitics and GDS

.. list-table:: Settings
   :header-rows: 1
   :widths: 25 15 60

   * - Variable
     - Default
     - Meaning
   * - ``ECO_PATCH``
     - none
     - The source change. ``make eco`` stops with an error without it
   * - ``ECO_ROUTE_ALL``
     - 1
     - 1 removes every signal and clock wire and routes the block again.
       0 routes only the changed nets inside an incremental global route
   * - ``ECO_SLEW_TARGET_PS``
     - 290
     - Routed slew target for new drivers, 10% inside the cells' 320 ps limit
   * - ``NUM_CORES``
     - 8
     - Threads of the flow's tools

The incremental route stopped on release 2.2 when the detailed router found
no access point for a kept net's pin next to a new cell (DRT-1231), which is
why the whole block is routed by default.

What the ECO reports
====================

``build/eco/flow/logs/5_5_edit.log`` holds the lines of ``netlist_diff`` and
``functional_eco``, which ``make eco`` also prints. The reports are in
``build/eco/flow/reports``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Report
     - Contents
   * - ``5_5_edit.json``
     - Changed endpoints, added registers, rewired pins, reused nets, the
       cells added and removed, the scan links and the nets to route
   * - ``scan_chains.json``
     - The frozen chain list with each new register ahead of its neighbour
   * - ``5_5_trunk_layers.tsv``
     - Length of each trunk net below M5 away from its pins, in um
   * - ``5_5_eco_drc.rpt``
     - The detailed router's violations

The ECO stops, and writes no database, when the patched netlist drops a
register, adds a register that is not a rising-edge ``DFFHQN`` flip-flop,
changes the logic in front of an output port, or clocks a new register
through logic. It also stops on a cell that is neither a standard cell nor a
macro of the frozen database.

Signing off the ECO
===================

The ECO's database is signed off with a configuration of its own, as release
2.2 was. Start from ``signoff/goethite_eye.toml`` and change these entries:

* ``name``, so that the run has a folder of its own under ``build/signoff``,
* ``design``, a design description whose RTL, bench and data paths point into
  ``build/eco/src``,
* ``flow = "build/eco/flow"`` under ``[vars]``, with ``frozen = "build/flow"``,
* the macro models, taken from ``build/eco/src/tb/macros``,
* a ``[frozen]`` section with ``start = "$frozen/results/6_final.odb"``, and
  ``keep`` with ports, pins, pin_order, outline, placement and clock_tree,
* ``except`` in that section, with a ``reason``. It lists the new registers
  by name pattern, the gates under ``cells_removed`` in ``5_5_edit.json``,
  and any clock buffer that the timing ECO swapped,
* ``[[fault]]`` entries with patches that break the new logic, each of which
  the bench must catch,
* ``[[goal]]`` entries for ``cells_moved`` (0), ``cells_added`` and
  ``cells_removed``.

``equiv`` then compares the final netlist with the patched copy's synthesis
and ``rtl`` with the patched RTL. Run the bench groups on the copy with
``signoff run CONFIG --only lock,design,bench,mutants,coverage`` and an
``--out`` folder of their own. The project's own checks take the ECO's build
folder, its design description and the copy's reset bench, and the floorplan
rules read the ECO's final database against ``build/flow/results/2_1_floorplan.odb``
(``signoff/floorplan_rules.py --odb ... --floorplan ...``).

The top Makefile's ``views`` target reads ``build/flow``. Release 2.2 made
its views from the ECO's build folder instead, with ``make -C flow views``
given ``BUILD_DIR``, ``CLOCK_SPEF`` and ``CLOCK_SPEF_1G2`` of the ECO's build
and sign-off runs. ``make views-compare VIEWS_BEFORE=<released views>`` then
compares the released views with those in ``build/views``.

Self-test
=========

``make eco-selftest`` runs ``eco/netlist_diff.py --self-check`` and
``eco/spare_patch.py --self-check`` in a few seconds and needs no flow
database. The second finds, maps and proves a planted change (a gated term and
a new register), proves every gate on a stand-in spare with its tie levels,
and must refuse a flipped tie, a patch with one wrong gate and spares beyond
reach. It compares planted netlist pairs built
from ASAP7 cells and a register-file macro. The test passes when a pair of
equal function reports no change, a pair with one gate changed reports that
register, a change that only an equal 64-bit compare exposes is found by the
proof, and a netlist with an unlisted macro is refused. It does not cover
``eco/functional_eco.py`` or the Tcl stages, which need a routed database.

Metal-only ECO
==============

With ``ECO_KIND=metal`` the stages after synthesis change: the patch is mapped
onto the free spare cells of the frozen database and only the metal layers M1
to M4 and the vias V1 to V3 change. ``make eco31`` runs it for release 3.1
with ``eco/release-3.1.patch`` and the pad list ``eco/release-3.1.pads`` in
``build/eco31``, on release 3.0's database. ``make eco32`` runs it for release
3.2 with ``eco/release-3.2.patch`` in ``build/eco32``, on release 3.1's
database. The Goethite-EYE specification, section Metal-only ECO, describes
the method.

An ECO on the database of an earlier metal-only ECO needs three more settings.
``ECO_FROZEN_REGISTERS`` is the earlier ECO's spare report, whose registers
stand on spare flip-flops; the search reads each of them under its register
name. ``ECO_MERGED`` lists registers that the new synthesis keeps under another
name of a merged group of equal registers, a new name and the final netlist's
name a line (``eco/release-3.2.merged``). ``ECO_PREFIX`` begins the names of the
new nets and gates (``eco32`` for release 3.2), and the search stops when the
frozen netlist already holds a name with that prefix, because a new net of an
earlier ECO's name would take over that net's values.

.. list-table:: Stages with ``ECO_KIND=metal``
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Step
   * - ``5_5_spare.odb``
     - The patch found, mapped onto the spare mix, placed on spares, proved,
       and the database rewired (``eco/spare_eco.py`` with
       ``eco/spare_patch.py``); ``reports/5_5_spare.json`` lists the fixes,
       the spares used and the free cells left in each group
   * - ``5_5_metal.odb``
     - The changed nets routed with every other net held
       (``eco/metal_route.tcl``), at most four attempts, each with the
       corners of the one before as obstructions;
       ``reports/5_5_metal_nets.tsv`` lists each changed net's ends, length
       and layers
   * - ``6_final.odb``, ``6_final.gds``
     - The final report, netlist, parasitics and GDS

``ECO_PADS`` names a pad list: each line gives a pin, a new register's D by its
name in the new netlist or a pin of the layout, and a number of spare buffers
to put in front of it for hold. ``make eco32-reports`` writes the spares and
nets report (``eco/spare_report.py``) to ``build/eco32/reports``. The clock
leaves that gained a sink (``eco/leaf_report.py``) and the endpoints whose
slack moved (``eco/slack_moves.py``) compare two releases' sign-off runs and
were reported for release 3.1 by ``make eco31-reports`` up to commit 7cf3c85. ``eco/eco_flight_lines.py``
and ``eco/eco_image.py`` draw the used spares and the changed nets over the
layout.


Metal-only route
================

A metal-only ECO reconnects placed spare cells (``spare_*``) and leaves every
base layer as it is. The netlist edit is made beforehand and gives an edited
database, with the old wires of the changed nets still in it, and a text file
that lists the changed nets one a line. ``eco/metal_route.tcl`` routes those
nets again on M1 to M4 and keeps the wiring of every other net exactly, so
that M5 to M7 and V4 to V6 do not change. Run it with

.. code-block:: sh

   METAL_INPUT=edited.odb METAL_NETS=changed_nets.txt \
   METAL_OUTPUT=results/6_final.odb METAL_REPORT=reports/metal_route.tsv \
   METAL_LEFS="$LEF/asap7_tech_1x_201209.lef $LEF/asap7sc7p5t_28_L_1x_220121a.lef ..." \
   openroad -exit -no_init -threads 4 eco/metal_route.tcl

.. list-table:: Settings of ``eco/metal_route.tcl``
   :header-rows: 1
   :widths: 25 75

   * - Variable
     - Meaning
   * - ``METAL_INPUT``
     - The edited database
   * - ``METAL_NETS``
     - The changed nets: new nets, nets that gained or lost pins, and the tie
       nets whose pins changed
   * - ``METAL_OUTPUT``
     - The routed database. The DEF is written beside it unless
       ``METAL_OUTPUT_DEF`` names another path
   * - ``METAL_REPORT``
     - A TSV with each changed net's driver, loads, routed length in um and
       layers, and a last line with the counts
   * - ``METAL_LEFS``
     - The technology LEF, the L, R and SL cell LEFs and the
       ``fakeregfile_128x64`` and ``fakeregfile_64x64`` LEFs
   * - ``METAL_WORK``
     - Scratch folder for the DEFs and the router's reports, by default
       ``<output>_work``

The route runs in a scratch design read from a DEF of the edited database. In
it, every net that is not listed becomes a special net whose segments, patches
and vias are special boxes of exactly their shapes, so that neither router can
move them. The listed nets lose their wires and are routed by ``global_route``
and ``detailed_route`` within ``set_routing_layers`` M2 to M4 (the detailed
router may still reach pins on M1). Their new wires are then copied into the
edited database itself, which keeps every attribute that a DEF would lose,
such as dont_touch. The changed nets' old guides are removed, and each copy is
compared with its route shape by shape.

The stage fails, and names the cause, when

* a listed net is not in the edited database, or its old wire reaches above
  M4, since the upper masks would then change,
* the router reports a violation (``metal_route_drc.rpt`` in the work
  folder) or writes no report, or ``check_antennas`` finds a violation,
* a changed net with two or more pins is left without a wire,
* ``eco/metal_compare.tcl`` finds a difference between the edited and the
  routed database outside the changed nets. It compares every instance
  (master, location, orientation, status, dont_touch), every net's pins,
  flags and rule, the special wiring, the die, rows, rules, blockages,
  regions and pins, the wiring of each held net shape by shape, and every
  shape above M4. It also fails on a changed net wired above M4.

The comparison runs alone with ``METAL_COMPARE_INPUT``,
``METAL_COMPARE_OUTPUT`` and ``METAL_NETS`` set. ``eco/metal_edit_test.tcl``
makes a test edit on a copy of a released database (``EDIT_INPUT``,
``EDIT_OUTPUT``, ``EDIT_NETS``): the NAND2 of the spare group
``spare_grid20`` takes two nets driven within 10 um, drives the group's INVx1
and one load taken from a nearby net, and six nets are listed.

On release 3.0's database (54,004 cells) the test edit routed with no
violation in about 70 s at 4 threads and 3.0 GB, of which the comparison
takes about 30 s. The result streams with the flow's ``do-gds``. Note that the
listed nets must be complete: a net whose pins changed but that is left out
keeps its old wire, and only a connectivity check finds it.


Slack moves of a metal-only ECO
===============================

A metal-only ECO connects spare cells and reroutes some nets on M1 to M4,
and every other wire is held. You compare its sign-off run with the released
one by

.. code-block:: sh

   eco/slack_moves.py --before <released out> --after <ECO out> \
       --changed-nets changed_nets.txt --spares eco_report.json \
       --threshold-ps 1 --work <build folder> --report slack_moves.md

Both folders are ``signoff`` out folders. The worst slack of each endpoint
is read from ``timing/MODE/CORNER/sta.tsv``, setup at SS and hold at FF, in
both modes. An endpoint has moved when its slack changed by more than the
threshold. A moved endpoint is touched when it is a pin of a used spare, or
when its worst path before or after passes a changed net or a used spare.
For an untouched endpoint the report gives the likely cause:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cause
     - Found when
   * - leaf load
     - its launch or capture clock path passes a changed net or the clock leaf
       of a new register
   * - coupling
     - a net of its worst data path has wire within 0.1 um of a changed
       net's wire, on the same or an adjacent layer, in either layout
   * - unexplained
     - neither

``sta.tsv`` holds the endpoint, its slack and its startpoint, but no path
nets, so the paths are taken from an OpenSTA session per run, mode and corner
(``eco/endpoint_slack.tcl``, one thread each, four at a time). A session
reads the run's libraries, database and SPEF as named in its ``sta.tcl``, and
the run's ``effective.sdc``, because the SDC files that ``sta.tcl`` sources
lie under the build's own clone and may be gone. Its slack must agree with
``sta.tsv`` within 0.1 ps at 99% of the endpoints, or the comparison stops.
The same sessions write the ten worst setup and hold paths through the used
spares at SS and FF. The wires are read by ``eco/wire_neighbours.py`` from
each run's ``layout/final.odb``.

The sessions take about a minute for both runs, and their dumps are kept in
the ``--work`` folder and reused while the runs' ``sta.tsv`` files are older.
Without a changed-net list or spare report no session is run, and every move
is unexplained. ``--report`` is written with a TSV beside it that lists every
moved endpoint. The exit code is 0 when the runs could be compared and 2 when
an input is missing or unreadable or a session fails.
