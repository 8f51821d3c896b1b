====
Runs
====

Each row is one run of the flow on the full design at ``TIME_BINS`` = 16. Setup
and hold slack are at the slow (SS, 0.63 V, 100 C) and fast corners in the
``func`` mode, with 27 ps setup and 8 ps hold uncertainty and 5% derates. Macro
paths use the macros' typical-only timing view with a 10% derate, so every
slack that ends at a macro is an estimate. Before the clock tree, clocks are
ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Std-cell area (um2)
   * - r01_first_synthesis
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 47,035 cells
     - 5,813
   * - r02_first_placement
     - detailed placement
     - +38.8
     - 0
     - -10.2 (fast, before repair)
     - not routed
     - not routed
     - 49,883
     - 6,370
   * - r03_fifo_eight_placement
     - clock tree (stock builder)
     - +40.0 placed, +0.1 after tree and repair
     - 0
     - -5.4 placed, +4.1 after repair (fast)
     - not routed
     - not routed
     - 44,243 placed, 49,250 after tree
     - 5,080 synthesized
   * - r04_first_route
     - GDS and a whole sign-off
     - -2.6 at SS (sign-off)
     - -8.9
     - +5.5 func FF, -10.5 shift SS
     - 0
     - 0 router, 92 deck markers
     - 54,009 before fill (50,094 placed cells by sign-off)
     - 6,335
   * - r05_fixed_route
     - GDS and a whole sign-off (recorded)
     - -0.8 at SS (sign-off)
     - -1.0
     - +5.8 func FF, -0.5 shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,047 before fill (50,311 placed cells by sign-off)
     - 6,352
   * - r06_closure_fixes
     - GDS and a whole sign-off
     - +23.6 at SS (sign-off)
     - 0
     - +7.5 func FF, -0.7 shift SS
     - 0
     - 0 router, 0 deck markers
     - 50,583 placed cells by sign-off
     - 6,356
   * - r07_clean_checkout
     - ``make signoff`` from a clean checkout
     - +25.9 at SS (sign-off)
     - 0
     - +4.8 func FF, -0.4 shift FF
     - 0
     - 0 router, 0 deck markers
     - 50,650 placed cells by sign-off
     - 6,362
   * - r08_clean_checkout
     - ``make signoff`` from a clean checkout (recorded)
     - +13.9 at SS (sign-off)
     - 0
     - +7.3 func FF, -0.9 shift FF
     - 0
     - 0 router, 0 deck markers
     - 58,161 placed cells by sign-off
     - 6,910
   * - r09_scan_input_hold
     - route, then the ECO (flow extraction; databases lost before sign-off)
     - +31.8 at SS (flow extraction)
     - 0
     - +5.0 func FF, +5.0 shift FF
     - 0
     - 0 router violations
     - not counted
     - not measured
   * - r10_clean_checkout
     - ``make signoff`` from a clean checkout (recorded)
     - +31.8 at SS (sign-off)
     - 0
     - +5.0 func FF, +5.0 shift FF
     - 0
     - 0 router, 0 deck markers
     - 50,664 placed cells by sign-off
     - 6,363
   * - r11_clean_checkout
     - ``make signoff`` from a clean checkout (recorded), SIGNOFF PASS
     - +31.8 at SS (sign-off)
     - 0
     - +5.0 func FF, +5.0 shift FF
     - 0
     - 0 router, 0 deck markers
     - 50,664 placed cells by sign-off
     - 6,363
   * - r12_trunk_drivers
     - Branch drivers spread around the root, trial build from r11's placement
     - +22.9 at SS (sign-off)
     - 0
     - +5.9 func FF, +5.9 shift FF
     - 0
     - 0 router violations
     - 50,645 placed cells by sign-off
     - 6,362
   * - r13_clean_checkout
     - ``make signoff`` from a clean checkout (recorded), SIGNOFF PASS, every own check passed
     - +22.9 at SS (sign-off)
     - 0
     - +5.9 func FF, +5.9 shift FF
     - 0
     - 0 router, 0 deck markers
     - 50,645 placed cells by sign-off
     - 6,362
   * - r14a_grade_trials (release 1.1 RTL at 833 ps)
     - global routing
     - -84.1 before repair, +10.1 after (flow, 833 ps)
     - 0 after repair
     - +15.0 (flow, FF)
     - 0
     - not routed
     - 54,365
     - 6,463
   * - r14b_grade_trials (commit stage at 833 ps)
     - global routing
     - +5.6 before repair, +15.5 after (flow, 833 ps)
     - 0
     - +15.0 (flow, FF), 7,857 hold buffers after the tree
     - 0
     - not routed
     - 62,385
     - 7,588
   * - r14c_grade_trials (commit counter, HB delay cells, 833 ps)
     - global routing
     - +3.6 before repair, +29.7 after (flow, 833 ps)
     - 0
     - +14.1 (flow, FF), 347 hold buffers after the tree
     - 0
     - not routed
     - 58,105
     - 7,452
   * - r15_clean_checkout
     - ``make signoff`` from a clean checkout at 833 ps, both grades recorded, SIGNOFF PASS at 889 and 833 ps; ``clock_trunk`` trunk layers missed
     - +73.9 at 889 ps, +46.6 at 833 ps (sign-off, SS)
     - 0
     - +8.9 func FF, +8.9 shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,190 placed cells by sign-off
     - 7,339
   * - r16_clean_checkout
     - ``make signoff`` from a clean checkout with the trunk layer ECO, then ``make signoff-1g2``; SIGNOFF PASS at 889 and 833 ps, every own check passes
     - +73.9 at 889 ps, +46.6 at 833 ps (sign-off, SS)
     - 0
     - +8.9 func FF, +8.9 shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,190 placed cells by sign-off
     - 7,339
   * - r17a_functional_eco (incremental route of the ECO on r16)
     - detailed routing, stopped on DRT-1231 in its third pass
     - not timed
     - not timed
     - not timed
     - 0
     - 421 router violations when it stopped
     - 54,385 (293 added, 98 swept)
     - not measured
   * - r17b_functional_eco (whole block routed again on r16's ECO placement)
     - detailed routing, 0 violations; result lost at the fill
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router
     - 54,385
     - not measured
   * - r17c_functional_eco (``eco/Makefile`` to GDS on r16)
     - GDS, sign-off at 889 ps: 28 checks pass, slew, ``frozen`` list and record fail
     - +65.5 at 889 ps (sign-off, SS)
     - 0
     - +10.4 func FF, +10.4 shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,385 placed cells by sign-off
     - 7,362
   * - r17_functional_eco (release 2.2)
     - release 2.1 from a clean clone, then the ECO from an empty ECO folder and ``make signoff``, ``make signoff-1g2``; SIGNOFF PASS at 889 and 833 ps, every own check passes; ``--release`` PASS at both
     - +66.0 at 889 ps, +25.1 at 833 ps (sign-off, SS)
     - 0
     - +5.7 func FF, +5.7 shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,415 placed cells by sign-off (323 added, 98 removed)
     - 7,366
   * - r18a_release_3_0 (trial: folded RTL, memory clock schedule, BUFx12 leaves, no spares)
     - routed database with the recovery, no finish
     - +40.1 at 833 ps (flow extraction, SS)
     - 0
     - +11.2 func FF (flow extraction)
     - 0
     - 0 router
     - not counted
     - not measured
   * - r18b_release_3_0 (trial: BUFx6f leaves, memory schedule at SS and FF)
     - clock tree, rejected (skew 87.1 ps)
     - +11.0 at 889 ps (placement estimate)
     - not measured
     - +15.0 func FF (placement estimate)
     - not routed
     - not routed
     - not counted
     - not measured
   * - r18c_release_3_0 (trial: moved memory buffers beside their upper driver)
     - clock tree, rejected (memories up to 56 ps late)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not counted
     - not measured
   * - r18d_release_3_0 (release candidate, from synthesis in the main build)
     - GDS; sign-off at 889 ps failed on ``rd_clk`` setup (+53.6 ps against the +66.0 ps goal) and two port buffers' slew
     - +53.6 at 889 ps, +40.1 at 833 ps (sign-off, SS)
     - 0
     - +11.0 func FF (flow extraction)
     - 0
     - 0 router, 0 deck markers
     - 54,028 placed cells by ``spare_cells``, 728 of them spares
     - not measured

   * - r18_release_3_0 (release 3.0)
     - clean clone with an empty build folder, ``make signoff`` and ``make signoff-1g2``; SIGNOFF PASS at 889 and 833 ps, every own check passes; ``--release`` PASS at both; views
     - +81.3 at 889 ps, +40.1 at 833 ps (sign-off, SS)
     - 0
     - +11.0 func FF, +11.0 shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,004 placed cells by sign-off (728 spares)
     - 7,277

   * - r19a_eco31_trial (release 3.1, first trial on r18's database)
     - metal-only ECO to GDS; sign-off at 889 ps failed on 7 corner spacings at pin access vias (``routing``, ``drc``), hold -4.6 ps at FF (cfg_clk to core_clk into ``ignore_trig_run``) and the release31 bench under ``gatesim``; -32.6 ps setup at 833 ps into ``s_axil_rdata[0]``
     - +79.4 at 889 ps, -32.6 at 833 ps (sign-off, SS)
     - not measured
     - -4.6 func FF
     - 0
     - 7 corner spacings (``routing``), 4 deck markers
     - 54,004 placed cells, 18 spares used
     - 7,277
   * - r19b_eco31_candidate (release 3.1 candidate, the same database)
     - metal-only ECO to GDS and sign-off at both grades; every check but ``faults`` (full disk, then 10 of 10 alone) and ``record``; every own check passes
     - +81.3 at 889 ps, +35.7 at 833 ps (sign-off, SS)
     - 0
     - +11.0 func and shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,004 placed cells, 19 spares used, 50 nets rerouted
     - 7,277
   * - r19_release_3_1 (release 3.1)
     - clean clone of f2b9f27 with an empty build folder: ``make signoff`` (release 3.0, equal to r18), ``make eco31``, ``make signoff-eco31`` and ``make signoff-eco31-1g2``; SIGNOFF PASS at 889 and 833 ps with ``frozen``, every own check passes; ``--release`` at both; views
     - +81.3 at 889 ps, +35.7 at 833 ps (sign-off, SS)
     - 0
     - +11.0 func and shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,004 placed cells, 0 added, removed, moved or resized; 19 spares used, 50 nets rerouted
     - 7,277
   * - r20a to r20g (release 3.2 trials on release 3.1's database)
     - metal-only ECO; a to e stopped in the search, placement, rewiring or route (method faults mended), f and g routed with a setup and a hold miss against the goals, then a 166 um tie route; g signed off at both grades with every check, every own check but one ``spare_cells`` rule
     - +22.5 at 833 ps in f; +81.2 at 889 ps, +35.7 at 833 ps in g (sign-off, SS)
     - 0
     - +5.2 in f; +11.0 in g, func and shift FF
     - 0
     - 0 router, 0 deck markers in g
     - 54,004 placed cells, 14 spares used, 46 nets rerouted in g
     - 7,277
   * - r20_release_3_2 (release 3.2)
     - ``make eco32`` at 98ec9f2 on release 3.1 rebuilt in the same build folder, ``make signoff-eco32`` and ``make signoff-eco32-1g2``; SIGNOFF PASS at 889 and 833 ps with ``frozen``, every own check passes
     - +81.2 at 889 ps, +35.7 at 833 ps (sign-off, SS)
     - 0
     - +11.0 func and shift FF
     - 0
     - 0 router, 0 deck markers
     - 54,004 placed cells, 0 added, removed, moved or resized; 14 spares used, 46 nets rerouted
     - 7,277
