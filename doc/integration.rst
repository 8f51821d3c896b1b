==============================
Goethite-EYE integration notes
==============================

Goethite-EYE is delivered as one flat hard block, ``goethite_eye``, and the
ASIC has four of them, one per input channel. These notes give you what you
need to place the block in the chip floorplan, connect it, and balance the chip
clock spine against it. The ports and their behaviour are described in the
Goethite-EYE interface, and the derivation of the budgets below is in the
Goethite-EYE specification.

Release 3.2 is release 3.1 with four mends of the command, status and reset
logic, made on the metal layers alone (see Release 3.2 below). Release 3.1 is
release 3.0 with two register changes made the same way (see Release 3.1). Release 3.0 is a new layout of release 2.2's
function, on the same outline and pins (see Release 3.0 below). Release 2.2 was release 2.1's layout with the
stop-on-full change made as a functional ECO (see Release 2.2). Every section
after those two gives release 2.1's figures, from run r16, unless it names r17
or r18.

Release 2.1 is one layout for two speed grades, 1.125 GHz (``core_clk`` at
889 ps) and 1.2 GHz (833 ps). It was built at 833 ps, with a commit stage in the
eye banks and the mean unit, and signed off at both periods on the same
database. A figure given without a grade holds for the 1.125 GHz grade, and the
section 1.2 GHz grade gives what changes at the faster one.

Figures measured on the layout come from run r16, a ``make signoff`` from an
empty build folder at commit 90c9186, followed on the same database and commit
by the 1.2 GHz sign-off and the views. Both sign-offs give SIGNOFF PASS with 28
checks, so r16 meets every timing and IR drop limit at both grades, and the
project's own checks pass at both periods. r16 is the layout of release 2.0
(run r15) with one branch of the clock trunk rerouted on M6 (see Clock entry
and latency); every figure here is r15's but the ``bank1`` region's arrivals, which are
0.3 to 0.4 ps earlier, and the slacks and clock means that they enter, which
moved by at most 0.9 ps. The sign-off results are given in the Targets and results
section of the Goethite-EYE README.


Release 3.2
===========

Release 3.2 is release 3.1's layout with a metal-only ECO (run r20). Software
sees these changes, all in the Goethite-EYE interface:

* ``ID`` reads 0x4745_1004, revision 0x04.
* A STOP that reaches the core in stopping while a START is held cancels the
  START, as it does in clearing, and the block ends frozen.
* ``STATUS[6]`` reads 1 while the stream side is in reset.
* A stream reset that cancels a closing beat still waiting for room sets the
  frame-aborted event.
* The core logic acts on each reset from the second ``core_clk`` edge after
  its assertion to the third edge after its release, one edge later at both
  ends than release 3.1. A cfg reset while
  acquiring therefore marks the record captured at the first ``core_clk``
  edge after the assertion, where release 3.1 marked the one before it. The
  ``cfg_clk`` and ``rd_clk`` sides are unchanged.

For the chip, ``rd_rst_n`` must be held for 13 ``rd_clk`` cycles (16.3 ns), one
more than before (see Resets and power-up). Nothing else changes but the metal
masks M1 to M4 and the vias V1 to V3: every cell, fill and tap stays where
release 3.0 put it, and the outline, the pins, the clocks, the port budgets
and the scan ports are release 3.1's. The release's masks to order are M1, V1,
M2, V2, M3, V3 and M4.

The three copy registers are spare flip-flops that join no scan chain. With
``test_mode`` = 1 the reset ports drive the logic directly, so scan never needs
them, but the faults on their paths to the test multiplexers are not tested.


Release 3.1
===========

Release 3.1 is release 3.0's layout (run r18) with a metal-only ECO (run r19).
Software sees three changes, all in the Goethite-EYE interface:

* ``ID`` reads 0x4745_1003, revision 0x03.
* A write whose address bits [1:0] are not 00 answers SLVERR, as before, and
  now changes nothing. Release 3.0 and earlier acted on the word address, so
  software that also drives earlier releases must keep using aligned
  addresses.
* ``CONTROL[1]`` (``IGNORE_TRIG``), reset 0 by ``cfg_rst_n``, is taken at
  START like ``STOP_ON_FULL``. While the run's copy is 1, ``trig_stop`` stops
  nothing. A host STOP, the stop on full and a cfg reset still stop the run.

For the chip nothing changes but the metal masks M1 to M4 and the vias V1 to
V3. Every cell, fill and tap stays where release 3.0 put it, the base layers
and V4 to M9 are release 3.0's, and the outline, the pins with their layers,
shapes and order, the clocks, the port budgets, the resets and the scan ports
are unchanged. The abstract (LEF) is release 3.0's in size and pins. The
release's masks to order are M1, V1, M2, V2, M3, V3 and M4.

Release 3.1's views (run r19, ``runs/reports/r19_views.md``) keep release
3.0's size, 215.46 x 109.89 um, and its 403 pins with the same direction,
use, layer and shapes; the abstract matches the GDS. The constraints differ
only in the reference pins of the port budgets (460 lines of the functional
SDC, 64 of the shift SDC), which name the register nearest each clock's mean
arrival. In the timing models 134 of 556 arcs moved at SS and 133 at FF, the
same at both grades:

* ``s_axil_araddr[*]`` setup at cfg_clk: +24.3 to +25.3 ps at SS, +11.6 to
  +12.0 ps at FF, since the read address now also reaches the new read data
  function of ``s_axil_rdata[0]``; hold up to -4.1 ps at SS. The port budget
  is unchanged, and the block meets it with +147.7 ps at 889 ps and +35.7 ps
  at 833 ps at SS (release 3.0: +174.5 and +62.5 ps).
* ``s_axil_wdata[*]`` setup up to +3.4 ps and hold up to -3.5 ps at SS (the
  write decode).
* AXI4-Lite read data clock-to-output (``s_axil_rdata[*]``) +0.01 to +1.1 ps
  at SS, read response (``s_axil_rresp``) +0.01 ps, write response
  (``s_axil_bresp``, ``s_axil_bvalid``) +0.09 ps, the ready outputs up to
  +0.6 ps, and ``cfg_clk``'s tree path +1.7 ps (the new settings clock sink).
* Every other moved arc changed by less than 1.5 ps (``scan_in`` at cfg_clk
  +1.4 ps), and no core_clk or rd_clk arc by more than 0.05 ps.

The two new registers are spare flip-flops that join no scan chain. ATPG
therefore cannot set or observe them, and the ``trig_q`` term of the stop
logic, which they gate, loses test coverage with them. Holding both resets
low in the last shift cycle sets both registers to 0.


Release 3.0
===========

Release 3.0 is the layout of run r18. Software sees release 2.2's block, with
``ID`` 0x4745_1002, and the Goethite-EYE interface is unchanged. For the chip
the outline, the pins with their layers, shapes and order, the clocks, the port
budgets, the resets and the scan ports are release 2.2's. Inside, the block
carries 56 groups of spare cells for a metal-only fix, its memories are
clocked ahead of their driving registers, its clock leaves are smaller, and
99% of its cells are LVT or RVT. The table gives the figures that you balance
and budget the chip against, beside release 2.2's.

.. list-table:: Release 3.0 (r18) against release 2.2 (r17)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r17
     - r18
   * - core_clk insertion at SS (mean)
     - 269.6 to 332.5 ps (287.6)
     - 253.2 to 325.5 ps (292.1)
   * - core_clk skew at SS and FF
     - 62.9 and 56.8 ps
     - 72.3 and 53.8 ps
   * - Mean clock arrival at SS, core_clk, cfg_clk and rd_clk (sign-off)
     - 287.5, 298.0 and 275.4 ps
     - 292.2, 278.0 and 275.6 ps
   * - Setup at SS, worst path, 889 and 833 ps
     - +66.0 and +25.1 ps
     - +81.3 and +40.1 ps
   * - Hold at FF, worst path
     - +5.7 ps
     - +11.0 ps
   * - Standard cells on the workload at SS, 889 and 833 ps (estimate)
     - 24.21 and 25.76 mW
     - 20.53 and 21.89 mW
   * - Idle at SS, 889 and 833 ps (estimate)
     - 2.58 and 2.66 mW
     - 1.43 and 1.50 mW
   * - Power on the workload, typical, memories included (estimate)
     - 159.9 mW
     - 157.8 mW
   * - Static IR drop, VDD and VSS, 889 ps
     - 1.98% and 2.04%
     - 1.98% and 2.04%

The per-region latency and skew report of each grade is among the views
(``goethite_eye_clock.md``, ``goethite_eye_1g2_clock.md``). ``make
views-compare VIEWS_BEFORE=...`` compares the views of two releases. For r18
against r17 the abstract has the same size and the same 403 pins with the same
layers and shapes, and the constraints differ only in the reference pin that
each port budget names, while every budget value is the same. Every timing arc
of the models moved. The most is 151 ps at SS, the clock-to-output of
``m_axis_tdata[18]`` from ``rd_clk``, and 56 ps at FF, ``scan_out[11]``,
because the power recovery took cells with slack to spare on those paths to
RVT. Each output still meets its port budget, which sign-off holds, but an
output valid arrives later within the budget, so time the chip with release
3.0's models. The ``cfg_clk`` mean arrival moved from 10 ps after the
``core_clk`` mean to 14 ps ahead of it, within the tree's 25 ps rule.

Release 2.2
===========

Release 2.2 adds a register and an event. Software sees these changes, and
the Goethite-EYE interface describes them in full.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.1
     - Release 2.2
   * - ``ID[7:0]``
     - 0x01 (``ID`` reads 0x4745_1001)
     - 0x02 (``ID`` reads 0x4745_1002)
   * - Address 0x24
     - SLVERR, reads 0
     - ``CONTROL``, OKAY. Bit 0 is ``STOP_ON_FULL``, reset 0 by ``cfg_rst_n``
   * - ``EVENTS[7]``, ``IRQ_ENABLE[7]``
     - Read 0, ignore writes
     - Stopped on full, and its enable
   * - Acquisition with ``STOP_ON_FULL`` = 1
     - No such mode
     - Stops by itself 8 records after the first counted write of 0xFFF0 or
       more, so no eye counter saturates in a run that starts from cleared
       counters

With ``STOP_ON_FULL`` = 0, the reset value, the block behaves as release 2.1.
An access with address bits [1:0] other than 00 answers SLVERR in both
releases, and a write there acts on the register of its word address, so
software must use word-aligned addresses.

For the chip nothing else changes: the outline, the pins, their layers,
shapes and order, the clocks, the port budgets, the resets and the scan ports
are release 2.1's. The ECO kept the placement of every cell of release 2.1,
added 323 cells (the stop-on-full logic and its repair buffers) and removed
98, and routed the block again from that placement. The rerouted wires move the
clock arrivals and the timing at the ports by a few picoseconds. The table gives
the figures of r17 that you balance the chip against, beside r16's.

.. list-table:: Release 2.2 (r17) against release 2.1 (r16), 1.125 GHz grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16
     - r17
   * - core_clk insertion at SS (mean)
     - 269.3 to 328.1 ps (285.2)
     - 269.6 to 332.5 ps (287.6)
   * - core_clk skew at SS and FF
     - 58.8 and 44.5 ps
     - 62.9 and 56.8 ps
   * - Setup at SS, worst path
     - +73.9 ps
     - +66.0 ps
   * - Hold at FF, worst path
     - +8.9 ps
     - +5.7 ps
   * - Power on the workload (typical)
     - 160.1 mW
     - 159.9 mW
   * - Static IR drop, VDD and VSS
     - 1.98% and 2.05%
     - 1.98% and 2.04%

The per-region latency and skew report of each grade is among the views
(``goethite_eye_clock.md``, ``goethite_eye_1g2_clock.md``). ``make
views-compare`` compares the views of both releases. For r17 against r16 the
abstract has the same size and the same 403 pins with the same layers and
shapes, and the constraints differ only in the reference pin that each port
budget names, the register whose clock arrival is nearest the mean, while every
budget value is the same. Every timing arc of the models moved, the most by
82 ps at SS (the setup of ``s_axil_araddr[1]``, whose read decode now includes
``CONTROL``) and 34 ps at FF (``scan_out[14]``, the cfg chain, which gained
three flip-flops). Time the chip with release 2.2's models.


Outline
=======

The block is a rectangle twice as wide as it is tall. Its size was fixed at the
RTL freeze, so a later synthesis run does not move it. Coordinates in these
notes are from the lower left corner of the die.

.. list-table:: Outline (r16)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height (um)
     - Area (um2)
   * - Die, the block's outline
     - 215.46 x 109.89
     - 23,677
   * - Core, 2.16 um inside the die on every side
     - 211.14 x 105.57
     - 22,290

In r16 the core holds 24 SRAM macros and 54,190 placed standard cells with
7,339 um2 of cell area.


Pins and edges
==============

The pins follow the neighbours' order, so that each neighbour can sit directly
against its edge. The table lists each group from west to east on the south
edge and from south to north on the west and east edges, with the pin centres
of r16, which are those of r13. The LEF gives each pin's exact shape.

.. list-table:: Pins (r16)
   :header-rows: 1
   :widths: 9 51 8 32

   * - Edge
     - Pins in order
     - Layer
     - Centres (um)
   * - South
     - ``rec_sample[0]`` to ``rec_sample[63]``, ``rec_bit``, ``rec_valid``,
       ``trig_stop``, ``core_clk``, ``core_rst_n``, ``rec_sample[64]`` to
       ``rec_sample[127]``
     - M5
     - 0.83 to 214.67 at a pitch of 1.62, with ``core_clk`` at 109.36
   * - South
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``, ``rd_clk``, ``rd_rst_n``
     - M7
     - 72.08 to 143.38 at a pitch of 0.54, over the record pins
   * - West
     - ``cfg_clk``, ``cfg_rst_n``, then the AXI4-Lite channels AW, W, B, AR
       and R, each with its payload bits from bit 0 followed by its valid and
       ready, then ``cfg_irq``
     - M4
     - 8.56 to 49.26 at a pitch of 0.41
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``
     - M4
     - 28.28 to 81.61 at a pitch of 1.62

The resampler drives ``rec_sample`` bit-major across lanes, as the
Goethite-EYE interface, section Record input, describes. The block's
constraints assume that each neighbour's pins lie within 20 um, with a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output. Signals
inside the block use M1 to M7, and the LEF blocks those layers over the whole
outline. M8 and M9 carry only the block's supply straps.


Supply pins and IR drop
=======================

The block's supply pins are its VDD and VSS straps on M8 and M9, where the chip
grid lands. Every strap is 1.6 um wide, and each net has one strap in every
10.8 um on both layers.

.. list-table:: Supply straps (r16)
   :header-rows: 1
   :widths: 14 18 20 48

   * - Layer
     - Direction
     - Straps per net
     - Extent
   * - M8
     - horizontal
     - 10
     - core width, 2.16 to 213.30 um
   * - M9
     - vertical
     - 19
     - core height, 2.15 to 107.74 um

Static IR drop inside the block must stay within 3% on VDD and on VSS, which is
21 mV at the typical corner's 0.7 V, where the drop is analysed. That 3% is the
block's share, and the drop of the chip grid down to the block's M9 straps adds
to it. Sign-off analysed r16 in each grade with ideal supplies on the 19 M9
straps of each net, at the power of that grade's workload run
(``test=workload``, with ``core_clk`` at the grade's period).

.. list-table:: Power and IR drop (r16)
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - Power at typical, 0.7 V, on the workload
     - 160.1 mW (estimate)
     - 168.2 mW (estimate)
   * - The 24 memories in it
     - 142.4 mW, 6.1 mW for each 128x64 and 5.6 mW for each 64x64
       (estimate)
     - 149.4 mW, 6.4 mW for each 128x64 and 5.9 mW for each 64x64
       (estimate)
   * - The standard cells in it
     - 17.7 mW
     - 18.8 mW
   * - Static drop on VDD
     - 1.98% (13.9 mV) at ``u_mean.g_ram[1]`` (estimate)
     - 2.08% (14.6 mV) at ``u_mean.g_ram[1]`` (estimate)
   * - Static drop on VSS
     - 2.05% (14.3 mV) at ``u_mean.g_ram[2]`` (estimate)
     - 2.15% (15.1 mV) at ``u_mean.g_ram[2]`` (estimate)
   * - Standard-cell power when idle, against full load, at SS, 0.63 V,
       100 C
     - 2.57 of 24.16 mW, 10.64% (limit 15%)
     - 2.65 of 25.71 mW, 10.30% (limit 15%)

Each memory's power is its Liberty power on the workload, 4.5 mW at 889 ps and
4.8 mW at 833 ps, plus the full-load allowance of the Goethite-EYE
specification, section Power, which is 1.6 mW for each 128x64 and 1.1 mW for
each 64x64 (34.4 mW for all 24) in both grades. The memories' Liberty is
typical-only, so the memory power and both drops are estimates. Idle means the
clock running, acquisition stopped and the record inputs still toggling.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 889 ps
     - From the acquisition PLL
   * - ``cfg_clk``
     - 1778 ps
     - From the same PLL, synchronous 2:1 with ``core_clk``. Its rising edges
       must be aligned with every second ``core_clk`` rising edge at the
       block's pins
   * - ``rd_clk``
     - 1250 ps
     - Asynchronous to both
   * - ``scan_clk``
     - 5000 ps
     - Shift mode only, driven on ``core_clk``, ``cfg_clk`` and ``rd_clk``
       together from one tester clock

Clock entry and latency
-----------------------

``core_clk`` enters the block at the middle of the south edge (x = 109.36 um on
M5). Its trunk runs north to a root buffer beside the readout and branches from
there on M5 to M7 to eight regional clock gates and one ungated control
branch, which are padded to equal mean leaf arrival. ``cfg_clk`` enters on the
west edge (y = 8.56 um) and ``rd_clk`` on the south edge (x = 142.80 um).

Every trunk net runs on M5 to M7 away from its pins. In release 2.0 (run r15)
the branch from the root to the ``bank1`` gate ran 1.4 um on M4 at y = 33.9 um;
the flow's trunk layer ECO now replaces that detour by an M6 run at
y = 34.13 um, which moves the ``bank1`` region's arrivals 0.3 to 0.4 ps earlier.

The table gives the arrival at every register and memory clock pin of each
region, measured from the clock pin with its driving cell, midway between the
early and late derates, on sign-off's extraction of r16. The ``shift`` mode
gives the same figures, and so does the 1.2 GHz grade, because the trees are
those of the one database. The chip spine must be balanced against these
latencies.

.. list-table:: Clock latency per region (r16)
   :header-rows: 1
   :widths: 22 12 12 21 12 21

   * - Region
     - Clock pins
     - SS mean (ps)
     - SS min to max (ps)
     - FF mean (ps)
     - FF min to max (ps)
   * - ``front_west``
     - 210
     - 287.7
     - 279.0 to 293.1
     - 162.7
     - 154.6 to 168.4
   * - ``front_east``
     - 192
     - 303.0
     - 298.6 to 307.6
     - 169.6
     - 166.0 to 174.0
   * - ``bank0``
     - 974
     - 293.8
     - 283.8 to 328.1
     - 171.1
     - 162.3 to 193.8
   * - ``bank1``
     - 974
     - 285.0
     - 278.4 to 312.9
     - 162.8
     - 157.3 to 178.4
   * - ``bank2``
     - 974
     - 283.9
     - 269.7 to 319.7
     - 162.8
     - 151.2 to 189.4
   * - ``bank3``
     - 974
     - 279.8
     - 269.3 to 304.5
     - 158.3
     - 149.3 to 171.1
   * - ``mean``
     - 1,606
     - 280.2
     - 274.1 to 306.7
     - 154.8
     - 150.2 to 169.8
   * - ``readout``
     - 1,246
     - 286.1
     - 282.5 to 289.5
     - 158.3
     - 155.5 to 161.0
   * - Control branch
     - 337
     - 288.8
     - 280.4 to 310.9
     - 168.6
     - 161.4 to 187.2
   * - All ``core_clk``
     - 7,487
     - 285.2
     - 269.3 to 328.1, skew 58.8
     - 161.3
     - 149.3 to 193.8, skew 44.5
   * - ``cfg_clk``
     - 114
     - 297.4
     - 289.1 to 300.1
     - 163.9
     - 160.7 to 165.1
   * - ``rd_clk``
     - 147
     - 274.9
     - 271.1 to 286.5
     - 151.5
     - 148.7 to 161.1

The limits at SS are 350 ps of ``core_clk`` insertion and 80 ps of skew over
all regions and the control branch. The region means lie within 23.2 ps of each
other at SS and 16.3 ps at FF. With the late derate, the latest pin is at
355.1 ps at SS and 208.6 ps at FF. Each bank region has 8 memory clock pins and
the mean region 16, and the latest pin at both corners is a memory clock pin in
``bank0``. Memory pins load the tree as the memories' typical-only view gives,
so the maxima of the bank and mean regions, the ``core_clk`` maximum and the
skew are estimates.

Timing against the chip
-----------------------

Paths between ``core_clk`` and ``cfg_clk`` are timed inside the block as
synchronous paths in one core period, with no exception. The block builds its
``cfg_clk`` tree to the mean of the ``core_clk`` leaves within 25 ps. In r16 the
``cfg_clk`` mean lies 12.2 ps after the ``core_clk`` mean at SS and 2.7 ps
after it at FF. Any offset between the two rising edges at the pins adds to
this and comes straight out of the one-period budget. In chip timing, define
``cfg_clk`` from the same source as ``core_clk`` so that the crossing is timed
rather than cut.

The offset that the block allows between the two rising edges at its pins
follows from the worst slack of the paths between the two clocks, which
already keeps the 27 ps setup and 8 ps hold uncertainty. A ``cfg_clk`` edge
that arrives later than its ``core_clk`` edge takes its lateness from the
setup slack of the ``cfg_clk`` to ``core_clk`` paths and from the hold slack
of the ``core_clk`` to ``cfg_clk`` paths, and an earlier one takes it from the
other two. The table gives release 3.2's slacks (run r20, ``make
offset-report`` on both grades' sign-off runs, func mode).

.. list-table:: Slack between core_clk and cfg_clk, release 3.2 (r20)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Setup at SS, 889 / 833 ps
     - Hold at FF
     - Hold at SS
   * - ``cfg_clk`` to ``core_clk``, 35 endpoints
     - +377.6 / +321.6 ps
     - +20.0 ps
     - +70.0 ps
   * - ``core_clk`` to ``cfg_clk``, 40 endpoints
     - +469.0 / +413.0 ps
     - +40.2 ps
     - +69.5 ps

``cfg_clk`` may therefore arrive at most 40 ps after ``core_clk`` at the pins
(the hold of ``core_clk`` to ``cfg_clk``, ``u_readout.events[7]`` to
``u_csr.events[7]``) and at most 19 ps before it (the hold of ``cfg_clk`` to
``core_clk``, ``u_csr.ignore_trig`` to ``u_readout.ignore_trig_run``, release
3.1's padded path), at both grades. Setup leaves far more in either direction.
Keep the chip's skew between the two clocks at the block's pins within these
bounds, including the spread of the chip's own clock paths.

``rd_clk`` needs no phase relation. The stream crosses an asynchronous FIFO
whose pointers and words are bounded inside the block, so at chip level you
only declare ``rd_clk`` asynchronous to the other two.

Port delays are counted from the mean clock arrival at the block's port
registers. The chip tree must therefore balance the neighbours' launching and
capturing registers against the block's clock pin plus that arrival.

.. list-table:: Port budgets, with the reference arrival of r16
   :header-rows: 1
   :widths: 28 36 36

   * - Interface
     - External delay allowed, each way
     - Mean arrival at the port registers, SS and FF
   * - Record input and ``trig_stop``
     - 320 ps input delay on ``core_clk``
     - 285.0 ps and 161.2 ps, 131 registers within 22.6 ps at SS
   * - AXI4-Stream
     - 625 ps input and output delay on ``rd_clk``
     - 274.9 ps and 151.5 ps, 137 registers within 11.6 ps at SS
   * - AXI4-Lite and ``cfg_irq``
     - 980 ps input and output delay on ``cfg_clk``
     - 297.4 ps and 163.9 ps, 66 registers within 5.7 ps at SS


Resets and power-up
===================

Each clock domain has its own active-low reset (``core_rst_n``, ``cfg_rst_n``,
``rd_rst_n``). Each is asserted asynchronously and released through a
synchronizer inside the block, so you can release it at any time. The logic
behind each reset is reset synchronously, so the clocks that the table names
must run during the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (14.2 ns)
     - ``core_clk``, ``cfg_clk``
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (14.2 ns)
     - ``cfg_clk``, ``core_clk``
   * - ``rd_rst_n``
     - 13 ``rd_clk`` cycles (16.3 ns)
     - ``rd_clk``, ``core_clk``

At power-up, bring up the supplies and the three clocks, assert all three
resets together with ``test_mode`` and ``scan_en`` at 0, hold each for at least
its minimum length, and release them in any order. Only all three together
define all outputs from an unknown state. After that you can reset any domain
alone, with the outcomes given in the Goethite-EYE interface, section Resets.
The AXI4-Lite readies stay low until both the cfg and core resets have ended
and for two ``cfg_clk`` cycles more, so the host simply waits for them.

The stream receiver must be reset by ``rd_rst_n`` as well, because a stream
reset cuts a frame that the receiver would otherwise join to the next one.


Scan
====

In ``shift`` mode, ``scan_en`` and ``test_mode`` are 1 and the tester drives
the three clock ports together from one 200 MHz scan clock. ``test_mode``
bypasses the reset synchronizers, so the resets come straight from their ports.
Every clock gate passes the clock through its ``SE`` pin, and no lockup latch
is used. In functional operation both ``scan_en`` and ``test_mode`` must be 0.

.. list-table:: Scan chains (r16)
   :header-rows: 1
   :widths: 12 34 14 14 26

   * - Chain
     - Ports
     - Clock
     - Length
     - ``scan_out`` polarity
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 530
     - as shifted in
   * - 1 to 13
     - ``scan_in[13:1]``, ``scan_out[13:1]``
     - ``core_clk``
     - 531
     - inverted
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``cfg_clk``
     - 110
     - as shifted in
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``rd_clk``
     - 145
     - inverted

The chains hold all 7,688 scan flip-flops, and the longest sets the shift at
531 cycles. They use SDFH cells, which have only a QN output, so each stage
inverts. A bit comes out of ``scan_out`` as many cycles after it went into
``scan_in`` as its chain has flip-flops, and it is inverted when that number is
odd. The chain lengths come from the stitching step, so a later layout can
change them and their polarity, as the commit stage did against r13. The shift
simulation of r16 passed a pattern through every chain of the routed netlist
with the three resets held high.

The shift constraints let the tester launch ``scan_in`` and strobe
``scan_out`` within 1 ns of the scan clock's mean arrival at the chains' first
and last flip-flops, which in r16 is 285.0 ps at SS and 161.0 ps at FF.


Estimates
=========

The memories have only a typical timing view, which the flow derates by 10%.
Every figure above that depends on the memories is an estimate. These are the
power and the IR drop, and the clock arrivals at the memory clock pins with the
``core_clk`` maximum and the skew. The slack of paths that start or end at a
memory is an estimate too. In r16 the worst hold path (+8.9 ps at FF) ends at
a bank memory's read address. At 1.2 GHz the worst setup path (+46.6 ps at SS)
starts at a bank memory's read data. At 1.125 GHz the same path has +102.6 ps,
and the worst setup path (+73.9 ps) runs from ``m_axis_tready`` into a clock
gate of the stream output without touching a memory.


Hand-off views
==============

You get the views from ``make views``, which writes them into ``build/views/``
from the routed database without running a flow stage again. They are the GDS,
an abstract LEF, the netlist with and without physical-only cells, the routed
SPEF, one SDC for each mode, Liberty models at SS and FF for the functional
mode, and the per-region clock report. The functional SDC, the models and the
clock report are written for each grade, as the section 1.2 GHz grade lists. A
listing with sizes and the commit is written beside them.

.. list-table:: Checks that ``make views`` makes
   :header-rows: 1
   :widths: 30 70

   * - View
     - Check
   * - SDC, ``func`` and ``shift``
     - Resolved at SS on the routed parasitics, so it needs no sign-off helper.
       Read back, it must give the project constraints' slack at every port and
       endpoint within 0.1 ps
   * - Liberty, SS and FF
     - Written one corner a session, from a copy of the SDC with input
       transitions in place of driving cells and without port loads, so that
       your own drivers and loads are not counted twice. Input setup and hold
       and the latest clock-to-output at the record, AXI4-Stream and
       AXI4-Lite pins must match the flat block within 3 ps
   * - LEF
     - Every pin must lie on its GDS pin shape and layer, VDD and VSS on M8 and
       M9, and the obstructions must cover the outline on M1 to M9
   * - Netlist without physical-only cells
     - Must equal the flow's final netlist

The models carry only the latest clock-to-output, so check hold at your
receiving registers with the flat netlist, whose earliest output can be up to
66 ps earlier at SS. The models carry no derate either, so add about 25 ps of
margin to the setup and hold requirements at the block's inputs. On
``scan_out`` the models are 5.5 to 17.8 ps optimistic. These figures come from
``make views`` on r16's database and are the same for both grades, and each
grade's clock report meets every limit.


1.2 GHz grade
=============

The 1.2 GHz grade is the same layout with ``core_clk`` at 833 ps and
``cfg_clk`` at 1666 ps. ``cfg_clk`` stays synchronous 2:1 with ``core_clk``,
and its rising edges must still be aligned with every second ``core_clk`` rising
edge at the block's pins. ``rd_clk`` stays at 1250 ps and the scan clock at
5000 ps. The grade's sign-off tightens only the two periods, and every other
limit, uncertainty and derate is that of the 1.125 GHz grade.

Clocks, ports and resets
------------------------

The clock trees are those of the one database, so the latencies, the skew, the
``cfg_clk`` offset and the reference arrivals at the port registers given above
hold in this grade too. Paths between ``core_clk`` and ``cfg_clk`` are timed in
one core period of 833 ps, from which the tree offset and any offset of the
edges at the pins are taken.

The external budgets stay at 320, 625 and 980 ps, so the time left inside the
block shrinks with the period. The table gives the period less the external
delay and the 27 ps setup uncertainty, and the worst setup slack of each group
of ports in the SDC readback of r16's views, at SS.

.. list-table:: Port budgets of both grades
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Interface
     - External delay
     - Left inside, 1.125 / 1.2 GHz
     - Worst slack at 1.125 GHz
     - Worst slack at 1.2 GHz
   * - Record input and ``trig_stop``
     - 320 ps on ``core_clk``
     - 542 / 486 ps
     - +237.9 ps
     - +181.9 ps
   * - AXI4-Stream
     - 625 ps on ``rd_clk``
     - 598 / 598 ps
     - +73.9 ps
     - +73.9 ps
   * - AXI4-Lite and ``cfg_irq``
     - 980 ps on ``cfg_clk``
     - 771 / 659 ps
     - +177.4 ps
     - +65.4 ps

The minimum reset lengths stay the same in cycles. At 833 ps, 16 ``core_clk``
cycles and 8 ``cfg_clk`` cycles both take 13.3 ns, and ``rd_rst_n`` keeps its 13
``rd_clk`` cycles (16.3 ns), one more than its derivation needs at 833 ps.

Timing and power
----------------

Hold and the whole ``shift`` mode do not depend on the core period, so both
grades share their figures. The setup slack of the functional mode and of the
regional gate enables shrinks with the period.

.. list-table:: Slack of both grades (r16)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - Setup at SS, worst path
     - +73.9 ps
     - +46.6 ps (estimate, from a bank memory)
   * - Setup at FF, worst path
     - +329.9 ps (estimate)
     - +273.9 ps (estimate)
   * - Regional gate enables, setup at SS, worst of 8
     - +395.7 ps
     - +339.7 ps
   * - Regional gate enables, hold at FF, worst of 8
     - +135.2 ps
     - +135.2 ps
   * - Hold at FF and SS, ``func`` and ``shift``
     - +8.9 ps and +32.5 ps
     - +8.9 ps and +32.5 ps

The power and IR drop of both grades are given in the Power and IR drop table.
At 1.2 GHz the workload takes 168.2 mW at typical, 8.1 mW more than at
1.125 GHz, of which the memories take 7.0 mW. Both figures and the drops are
estimates. The idle check at SS gives 10.30% of full load, against 10.64% at
1.125 GHz, because the full-load cell power rises with the clock by 1.55 mW and
the idle cell power by 0.08 mW.

Views of each grade
-------------------

Both grades' views are written from the one database. The GDS, the abstract
LEF, the netlists, the routed SPEF and the shift SDC serve both. The functional
SDC, the Liberty models and the clock report depend on the core period, so each
grade has its own, with ``_1g2`` after the block's name for the 1.2 GHz grade.
Each Liberty library is named after its file (``goethite_eye_ss``,
``goethite_eye_1g2_ss`` and so on), so you can load the models of both grades
in one session.

.. list-table:: Views of each grade
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - 1.125 GHz
     - 1.2 GHz
   * - Functional SDC
     - ``goethite_eye_func.sdc``
     - ``goethite_eye_1g2_func.sdc``
   * - Shift SDC
     - ``goethite_eye_shift.sdc``
     - ``goethite_eye_shift.sdc``
   * - Liberty, SS and FF
     - ``goethite_eye_ss.lib``, ``goethite_eye_ff.lib``
     - ``goethite_eye_1g2_ss.lib``, ``goethite_eye_1g2_ff.lib``
   * - Clock report
     - ``goethite_eye_clock.md`` (``func`` and ``shift``)
     - ``goethite_eye_1g2_clock.md`` (``func``)
   * - SDC readback
     - ``goethite_eye_sdc_check.md`` (``func`` and ``shift``)
     - ``goethite_eye_1g2_sdc_check.md`` (``func``)
   * - Model check
     - ``goethite_eye_model_check.md``
     - ``goethite_eye_1g2_model_check.md``
   * - GDS, LEF, netlists, SPEF and the LEF check
     - ``goethite_eye.gds``, ``goethite_eye.lef``, ``goethite_eye.v``,
       ``goethite_eye_nofill.v``, ``goethite_eye.spef``,
       ``goethite_eye_lef_check.txt``
     - the same files
