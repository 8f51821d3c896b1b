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

r19 ran on a clean clone of commit 47314ef with an empty build folder, and
stayed on that commit: ``make signoff SIGNOFF_FLAGS=--record`` (release 3.0
again from synthesis), ``make signoff-1g2`` on that database, ``make eco31``,
``make signoff-eco31`` and ``make signoff-eco31-1g2`` with
``SIGNOFF_FLAGS=--record``, ``signoff run --release`` at both grades, ``make
eco31-reports``, ``make views-eco31`` and ``make views-compare`` against
release 3.0's views.

The release run was still running when this record was written.
