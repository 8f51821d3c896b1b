=================================================
r19: release 3.1, a metal-only ECO on release 3.0
=================================================

Release 3.1 makes two changes to release 3.0 (Goethite-EYE specification,
sections Register writes and Ignoring the trigger) with the spare cells and
the metal layers alone (section Metal-only ECO). ``eco/release-3.1.patch``
holds the RTL and bench change, and ``make eco31`` applies it to a copy and
maps it onto release 3.0's routed database. Two trials ran in a build folder
whose ``build/flow`` was release 3.0's own build (run r18): r19a found three
faults of the method, r19b was the release candidate, and r19 is the release
run from a clean clone.

The patch
=========

The search compared release 3.0's final netlist with the synthesis of the
patched RTL. 70 endpoint pins differed and 2 registers were new. The first
search, on one block of 4,096 patterns, gave a patch whose proof failed at 3
endpoints (``u_csr.ignore_trig``, ``s_axil_rdata[0]`` and ``[1]``): a function
of up to eight nets fitted the patterns but not every state. The patterns of
the failing proof joined the simulation twice before the proof passed, on
three blocks. The patch of r19b and r19:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Fix
     - Where
     - What
   * - 1
     - the ``trig_q`` term of the stop logic
     - a two-input function of ``trig_q`` and the new ``ignore_trig_run``,
       which puts 36 endpoints right (the stop, the front end's marks and
       ``STOP_INDEX``)
   * - 2, 3
     - the write strobe decode
     - the strobe term gated by the address bits [1:0], two pins and one
       reused signal, 34 endpoints (every setting, the command toggles and
       the ``EVENTS`` clear)
   * - 4, 5
     - the read data of ``s_axil_rdata[1]`` and ``[0]``
     - a three-input and a two-input function (``CONTROL[1]`` and the ID
       revision)
   * - 6, 7
     - the two new registers
     - four-input D functions with their synchronous resets
       (``ignore_trig`` on the settings clock, ``ignore_trig_run`` on the
       core clock)

ABC mapped the functions to 15 gates of the spare mix (7 ``INVx1``, 3
``OA21x2``, 2 ``AOI21x1``, 2 ``AND2x2``, 1 ``NAND2x1``), and the pad list added
two buffers in front of ``ignore_trig_run``'s D. 19 spares in 5 groups took
them (an ``AND4x1`` stands for the second buffer with three inputs high), and
50 nets changed, the tie nets of the used groups and the two clock leaves
among them. ``runs/reports/r19_spares.md`` lists the fixes, every spare used
and what each group has left, and every rerouted net with its ends, length
and layers.

Trial r19a
==========

The first trial's sign-off at 889 ps failed ``routing`` and ``drc`` on
corners, ``slack`` and ``goals`` on hold, and ``gatesim`` on the bench:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 2 ... _03646_ and spare_stop2_tie5 at 21.809 24.201 um, _31133_ and
        clknet_2_2__leaf_u_csr.settings_clk at 20.328 20.457 um
   fail rules/Corner_Spacing/M3: 5 ... _03850_ and eco_w__09_ at 11.115 23.693 um ...
   -0.0046   slack (VIOLATED)   spare_csr2_12 (cfg_clk) -> spare_stop2_12/D (core_clk), FF
   fail synth/test=release31: fails from ones: ... held START: STOP_INDEX 59 puts index 0 at edge 5185

and at 833 ps setup missed by 32.6 ps at ``s_axil_rdata[0]``, whose new
function read the late end of the read address decode through two spares 20
um apart.

* The detailed router does not apply the convex corner spacing of M2 and M3
  (0.02 um) against the held special wiring, and it places its pin access vias
  before it sees them. All seven corners lay at pin access vias. Double
  spacing on the changed nets did not converge (412 violations down to 131
  after five iterations), an obstruction in the same session left the vias
  where they were, and held nets kept as wires without pins gave 202,933
  violations. The route stage now measures the corners itself, and each one
  becomes an obstruction for a second route from a fresh session, whose pin
  access then avoids it. In r19b the first route had 5 such corners and the
  second none.
* The cfg_clk to core_clk hold path from ``ignore_trig`` to
  ``ignore_trig_run`` ran through two spare gates next to each other. Two
  spare buffers in front of the D (``eco/release-3.1.pads``) gave +21.0 ps at
  FF and kept +358 ps of setup at SS.
* The search now prefers sources nearer the registers (fewest gates from a
  register or port), and the gates of one connected cluster share one target
  near their loads. ``s_axil_rdata[0]`` then read the decode 3 gates earlier,
  and its setup at 833 ps came to +37.6 ps (release 3.0: +63.4 ps).
* The bench required index 0 more than 128 cycles after the START write of a
  START held during a clear, which the interface does not promise: from an
  all-ones power-up the two writes landed 2 cfg cycles closer. It now judges
  index 0 against the CLEAR write and the held START by its behaviour.

The review of release 3.1 (design review rows 73 to 83) added the proof of
the rewired database, the tie limit and the committed digest of release 3.0's
GDS, which the mask comparison checks first.

Trial r19b
==========

r19b rebuilt the ECO from synthesis with those fixes. Sign-off gave every
check but ``faults`` and ``record`` at both grades: the disk filled while ten
planted faults of each grade copied the project at once, and the ECO had no
row in ``runs/signoff.csv`` yet. ``faults`` alone then passed 10 of 10. The
own checks passed at both grades (below).

The release run
===============

A first release run on a clean clone of commit 47314ef passed every step
up to the ECO's recorded sign-offs and their own checks, and was cut off
while ``--release`` and the views ran, when the machine was restarted; its
build folder was lost with it. r19 is the release run repeated from the
start on a clean clone of commit f2b9f27 (47314ef with the report scripts,
the leaf report's fix and the documents) with an empty build folder, and it
stayed on that commit: ``make signoff SIGNOFF_FLAGS=--record`` (release 3.0
again from synthesis), ``make signoff-1g2`` on that database with
``--record``, ``make eco31``, ``make signoff-eco31`` and ``make
signoff-eco31-1g2`` with ``SIGNOFF_FLAGS=--record``, ``signoff run
--release`` at both grades, ``make eco31-reports``, ``make views`` (release
3.0), ``make views-eco31`` and ``make views-compare`` of the two. The steps,
their exit codes and the verdicts are in ``runs/reports/r19_signoff.md``.

The rebuilt release 3.0 was r18 again: its GDS matched the committed digest
of r18's GDS in all 239 entries (every layer, placement and cell),
``signoff`` gave SIGNOFF PASS with the same figures, the recorded rows of
``runs/signoff.csv`` came out unchanged, and every own check passed (20.53
mW and 1.43 mW at 889 ps). The ECO repeated r19b: the same 50 changed nets,
the same spares, and the same figures and reports (the spare and leaf
reports are equal line for line), so r19b's figures below are r19's.

``signoff`` gave SIGNOFF PASS with 30 checks at both grades, ``frozen``
among them, and recorded the figures under ``goethite_eye-eco31`` and
``goethite_eye-eco31-1g2``. Every own check passed at both grades:
``clock_trunk``, ``scan_shift`` (16 chains through 7,711 flip-flops, the
spares outside), ``slvt_share`` (0.87%), ``idle_power``, ``power_breakdown``,
``reset_x`` on the patched bench, ``spare_cells``, the floorplan rules and
``mask_compare``, whose reference matched release 3.0's digest in all 239
entries. ``signoff run --release`` then gave SIGNOFF PASS with 31 checks at
both grades, ``faults`` (10 of 10 planted faults caught) and ``record`` (the run's 20 main
figures within 2% of the recorded rows) among them.

.. code-block:: text

   SIGNOFF PASS goethite_eye-eco31: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS goethite_eye-eco31-1g2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS goethite_eye-eco31: 31 passed; not applicable: antenna, rebuilt, levels     (--release)
   SIGNOFF PASS goethite_eye-eco31-1g2: 31 passed; not applicable: antenna, rebuilt, levels (--release)
   mask_compare: reference digest: 0 of 239 entries differ
   mask_compare: PASS: 0 failures in 314.8 s, peak memory 1931 MB
   idle_power: PASS idle_power_pct 6.98 (idle 1.4340 mW, full 20.5357 mW, limit 15, core_clk at 889 ps)
   ok    spare cells 709 are 1.31% of 54028 placed instances without taps and fill (at least 1%, ties and
         19 spares in use left out)
   info  52 of 56 groups hold a free cell of every kind; used cells leave csr2, grid1, grid2, stop2 short
   info  every standard-cell point lies within 34.46 um of such a group

.. list-table:: Release 3.1 (r19) against release 3.0 (r18)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r18
     - r19
   * - Setup at SS, 889 and 833 ps
     - +81.3 and +40.1 ps
     - +81.3 and +35.7 ps
   * - ``s_axil_rdata[0]`` setup at SS, 833 ps
     - +63.4 ps
     - +37.6 ps
   * - Hold at FF, func and shift
     - +11.0 ps
     - +11.0 ps
   * - Hold at FF into ``ignore_trig_run`` (cfg_clk to core_clk)
     - none
     - +21.0 ps, with two spare buffers
   * - core_clk insertion and skew at SS, skew at FF
     - 253.2 to 325.5 ps, 72.3 ps, 53.8 ps
     - the same, over 7,508 pins in place of 7,507
   * - Standard cells on the workload at SS, 889 ps (full, idle)
     - 20.53 and 1.43 mW
     - 20.54 and 1.43 mW (6.98%)
   * - The same at 833 ps
     - 21.89 and 1.50 mW
     - 21.90 and 1.51 mW
   * - Clock tree power (``power_breakdown``, 889 ps)
     - 6.16 mW
     - 6.16 mW
   * - IR drop at 889 and 833 ps
     - 2.04 and 2.15%
     - 2.04 and 2.15%
   * - Spares free
     - 728 (1.35%)
     - 709 (1.31%); 52 of 56 groups still hold every kind
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 50

Only M1, V1, M2, V2, M3, V3 and M4 differ from release 3.0's GDS (for
example M2 763,078 to 763,311 shapes); every other layer, every top-cell
placement and every library cell are equal, and release 3.0's GDS matched its
committed digest. ``[frozen]`` passed 15 of 15 items at both grades.

Two leaves gained a sink. On the settings clock leaf
``clknet_2_2__leaf_u_csr.settings_clk`` (13 sinks) the other sinks arrive 0.6
to 1.6 ps later at SS (301.5 to 301.8 ps before, 302.1 to 303.4 after) and the
new flip-flop at 303.6 ps; on the control leaf ``clknet_leaf_1`` of
``clock_control_net7752`` (16 sinks) 2.1 to 2.2 ps later (317.9 to 318.5,
then 320.0 to 320.7) and the new one at 321.1 ps. The spread on each leaf is
1.6 and 1.1 ps, and the worst hold on their registers at FF fell from 29.6 to
27.8 ps and from 20.0 to 19.7 ps. The report is
``runs/reports/r19_leaves.md``.

At 889 ps, 574 endpoints moved by more than 1 ps at SS setup and 101 at FF
hold in func (161 and 40 in shift). 399 and 6 of them lie on a path through a
rerouted net or a used spare. Of the untouched ones, 130 sit under the control
leaf that gained a load, and 107 have a path net within 0.1 um of a rerouted
net (coupling). The other 159, which the script leaves unexplained, are port
paths: the lane inputs of both record fronts (setup +1.4 ps) and the AXI4-Lite
outputs (hold -1.04 ps). The SDC refers each port budget to the clock pin of
the register nearest its clock's mean arrival, and the new sinks moved those
means by 0.2 ps and so changed the reference pin (``u_csr.write_data[1]`` to
``[2]`` for cfg_clk). The largest untouched move was 4.5 ps of setup at
``u_readout.event_pending[0]`` (coupling), with over 300 ps left. The 833 ps
report is the same. Excerpts are in ``runs/reports/r19_slack_moves.md``.

The worst new paths: ``s_axil_rdata[0]`` (read address to the read data
register through a new AND2 and the existing decode) at +37.6 ps at 833 ps
and +149.6 ps at 889 ps, SS; ``ignore_trig_run`` at +21.0 ps of hold at FF and
+358.6 ps of setup at 889 ps, SS. The stop logic with the new term keeps
+143.3 ps at 889 ps and +87.3 ps at 833 ps at SS (``stop_index[14]``).

Release 3.1's views (``make views-eco31``) were compared with release 3.0's
views of the same run (``make views``) by ``make views-compare``, which
passed: the same size, the 403 pins with the same direction, use, layer and
shapes, the constraints equal but for the reference pins of the port budgets
(460 lines of the functional SDC, 64 of the shift SDC), and 134 of 556 arcs
moved at SS (133 at FF), equal at both grades. The largest is the setup of
``s_axil_araddr[*]`` at cfg_clk, +24.3 to +25.3 ps at SS, since the read
address now also reaches the new read data function; ``s_axil_wdata[*]``
moved by up to 3.5 ps, the read data outputs by up to +1.1 ps, the read
response by +0.01 ps and the write response by +0.09 ps, and no core_clk or
rd_clk arc by more than 0.05 ps. Each view's own checks passed (SDC readback
within 0.1 ps, models within 3 ps of the flat block, the clock reports, the
abstract against the GDS). ``runs/reports/r19_views.md`` lists every moved
arc by bus, clock and type.

Not run: an X-propagating simulation of the ECO's netlist, an ATPG run, and a
second trial of the route with the corner check extended to M1 and M4.

