==============================================
r09: scan input hold at its cause, and the ECO
==============================================

r08 missed hold in ``shift`` at FF by 0.9 ps on one path, ``scan_in[12]`` into
the first ``SI`` of its chain in bank 3, although the shift hold pass had a
30 ps margin. The path was timed again on r08's databases, once with the pass's
placement estimate and once with sign-off's extraction
(``runs/reports/r09_scan_in12_hold.txt``).

.. list-table:: ``scan_in[12]`` hold at FF on r08
   :header-rows: 1

   * - Part of the check
     - Placement estimate (ps)
     - Extraction (ps)
   * - Reference arrival (the clock's mean)
     - 167.5
     - 153.3
   * - Port, input buffer and wire to ``SI``
     - 55.6
     - 39.6
   * - Capture clock at the first flip-flop
     - 183.2
     - 182.6
   * - Library hold time
     - -0.1
     - 3.3
   * - Slack
     - +32.1
     - -0.9

The estimate made the long wire from the east edge 16 ps slower, the mean
arrival 13 ps later and the hold time 3 ps smaller than extraction did. Between
two registers the launch clock shares most of such an error, but a scan input
launches from a fixed budget at the mean arrival, so the whole error lands on
its hold. The same session with two corners loaded read the same path at
0.00 ps, because ``at_mean_arrival`` picked another reference register. Hold
inside the chains was not the problem, and the 30 ps margin only added buffers
to thousands of short links.

Fix, commit 2cc897f: the shift hold pass is back at the flow's 15 ps margin,
and in that session only the scan inputs' minimum delay is 30 ps below the
specification's. Fix, commit c38b282: a timing ECO ends the route stage
(``flow/eco.tcl``). It extracts the routed layout, times each mode with
sign-off's constraints, and swaps cells on paths below 5 ps of hold or 2 ps of
setup for a threshold-voltage twin of the same footprint, so no wire changes.

r09 ran ``make route`` on a clone of commit 2cc897f with 8 threads, and then
the ECO of commit c38b282 on its routed database (``runs/reports/r09_eco.txt``).
On r08's routed database the ECO moved ``scan_in_buffer_12`` from L to R and
took that path from 0.00 to +4.17 ps in its own timing. It could do no more,
because the path has no other cell.

.. list-table:: Shift hold pass and the routed timing (flow extraction, ECO log)
   :header-rows: 1

   * - Figure
     - r08 (30 ps margin)
     - r09 (15 ps, scan inputs 30 ps tighter)
   * - Shift hold pass, endpoints repaired
     - 7,673
     - 15
   * - Shift hold pass, buffers added
     - 7,590
     - 26
   * - Setup at SS, ``func``
     - +13.9
     - +31.8
   * - Hold at FF, ``func``
     - +7.9
     - +5.0
   * - Hold at FF, ``shift``
     - 0.00 (-0.88 at sign-off)
     - +5.0
   * - Hold at SS, ``shift``
     - +10.9
     - +27.2
   * - ECO swaps
     - 1
     - 0

r09's databases were lost before sign-off. Its ``make final`` was started
through the top-level Makefile, whose stage stamps saw the changed flow
Makefile and dropped every result, as they must. So r09 has no sign-off, no
layout picture and no clean-checkout figures. Those come from r10.
