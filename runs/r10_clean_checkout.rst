============================================================
r10: make signoff from a clean checkout, timing met
============================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on a fresh clone of commit
c38b282 with an empty build folder. It carries r09's two fixes: the scan
inputs' tighter budget in the shift hold pass, and the timing ECO at the end
of the route stage.

Sign-off::

   placed_cells=50664 cell_area_um2=6363.2 wire_length_um=262593
   setup_slack_func_SS_ns=0.031777 hold_slack_func_FF_ns=0.005043
   hold_slack_shift_SS_ns=0.027162 hold_slack_shift_FF_ns=0.005043
   ir_drop_pct=2.064 (14.4 mV) power_mw=156.5
   FAIL  slack  42 of 43 items passed
         fail pending/*: nothing fails under the pending row goethite_eye:slack: remove the row
   SIGNOFF FAIL goethite_eye (not signed off): 27 passed; failed: slack

Every timing item passed, in both modes at SS, TT and FF. The check failed
only because ``signoff/pending`` still held the row for r08's hold miss, and a
row with nothing under it is an error. The row was removed in the next commit,
and r11 runs the same layout again with it.

The shift hold pass added 26 buffers (r08: 7,590), and the ECO found no
endpoint below its targets, so it swapped nothing. The worst setup path is a
bank's ``write_addr`` into its memory (``runs/reports/r10_setup_func_SS.txt``),
and the worst hold path, at FF in both modes, ends at a bank memory
(``runs/reports/r10_hold_shift_FF.txt``).

.. list-table:: r08 against r10 (sign-off figures)
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - Placed cells
     - 58,161
     - 50,664
   * - Cell area (um2)
     - 6,909.7
     - 6,363.2
   * - Setup at SS, ``func`` (ps)
     - +13.9
     - +31.8
   * - Hold at FF, ``func`` (ps)
     - +7.3
     - +5.0
   * - Hold at FF, ``shift`` (ps)
     - -0.9
     - +5.0
   * - Hold at SS, ``shift`` (ps)
     - +8.8
     - +27.2

Own checks: ``scan_shift`` passed (16 chains, 5,770 flip-flops),
``slvt_share`` 13.36%, ``idle_power`` 11.32% on sign-off's SPEF. ``clock_trunk``
met insertion (SS 273.6 to 338.1 ps, FF 154.0 to 197.4 ps), skew (64.6 ps at
SS, 43.4 ps at FF) and every gate enable, but failed its layer rule on two
branches (``runs/reports/r10_clock_latency.md``)::

   trunk net clock_branch_net_mean8735 has 2.4 um below M5 farther than 5 um from its pins
   trunk net clock_branch_net_front_west8736 has 1.1 um below M5 farther than 5 um from its pins

Both runs are on M4, about 10 um west of the root's cluster of branch buffers,
where the nine branches leave with double spacing on M6 (the only horizontal
trunk layer). The layer range holds in global routing only, and the detailed
router took M4 where M6 ran out. The row ``clock_trunk`` in
``signoff/pending`` keeps it open. Spreading the branch buffers, or giving the
branches their own M6 tracks before routing, was not tried.
