=====================================================
r11: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on a fresh clone of commit
4661783 with an empty build folder, recorded in ``runs/signoff.csv``. The
commit differs from r10's only in ``signoff/pending``: the stale slack row is
gone and ``clock_trunk`` is listed. At the same thread count the flow repeated
r10 exactly. The ECO logs, the 26 shift hold buffers and all 18 recorded
figures are the same.

Sign-off::

   PASS  slack        42 of 42 items passed, 112 s
   PASS  gatesim      22 of 22 items passed, 328 s
   PASS  drc          3 of 3 items passed, 414 s
   figures: ... cell_area_um2=6363.2 wire_length_um=2.6259e+05 power_mw=156.5
     period_ns=0.889 setup_slack_ns=0.031777 hold_slack_ns=0.005043 ...
   SIGNOFF PASS goethite_eye: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of r10's record (``runs/reports/r10_setup_func_SS.txt``,
``r10_hold_shift_FF.txt``, ``r10_clock_latency.md`` and the layout picture)
hold for r11 too.

Own checks, as in r10: ``scan_shift`` passed (16 chains, 5,770 flip-flops),
``slvt_share`` 13.36%, ``idle_power`` 11.32% on sign-off's SPEF, ``reset_x``
with both broken inputs failing as they must, and ``floorplan_rules`` with
every planted fault reported. ``clock_trunk`` met insertion (SS 273.6 to
338.1 ps), skew (64.6 ps) and the gate enables, and failed its layer rule on
the same two branches::

   FAIL  trunk net clock_branch_net_mean8735 has 2.4 um below M5 farther than 5 um from its pins
   FAIL  trunk net clock_branch_net_front_west8736 has 1.1 um below M5 farther than 5 um from its pins

So ``make signoff`` exits non-zero on that one own check, which stays in
``signoff/pending``. The whole run took 96 minutes on 8 threads.

``signoff run signoff/goethite_eye.toml --release`` on the same database gave
``SIGNOFF PASS goethite_eye: 29 passed``, with ``record`` comparing all 20
figures to ``runs/signoff.csv``. ``make views`` then wrote and checked the
hand-off views in 8 minutes on 4 threads (``runs/reports/r11_views.md``). The
SDC readback matched every port and endpoint, the models matched the flat
block within 2.4 ps where judged, and the LEF matched the GDS.
