# Goethite-EYE

Goethite-EYE is the pattern-conditioned eye-diagram accumulator of one channel of a real-time oscilloscope
acquisition ASIC. In every core cycle it takes one unit interval (16 samples of 8 bits, the decided bit and a
valid) from the resampler, counts each sample into a 64-bin amplitude histogram for its time bin on one of
eight planes chosen by the previous, current and next bit, and adds the samples into per-pattern sums for the
mean waveform. The host sets it up over AXI4-Lite, and the planes are drained over a 128-bit AXI4-Stream after
a stop. It is hardened flat in ASAP7 as one level, `goethite_eye`, with 24 SRAM macros. One layout serves two
speed grades: 1.125 GHz (core_clk 889 ps), the specification's, and 1.2 GHz (833 ps).

![Routed layout](runs/images/r16_routed.png)

The picture is the routed layout of run r16, built at 833 ps. Cells are coloured by the unit that they serve:
bank regions 0 to 3 orange, yellow, teal and light green from west to east, the mean unit blue, the readout
green, the front end (record input) red, the csr purple, the clock cells black and other logic light grey. The
24 macros are dark grey.

## Targets and results

Figures come from run r16 (`runs/r16_clean_checkout.rst`): `make signoff` from a clean checkout of commit
90c9186 with an empty build folder, then `make signoff-1g2` on the same database and commit.
`signoff`'s own figures are used where it measures them. Slack that ends at a macro, power and IR drop rest on
the macros' typical-only views and are estimates.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Throughput | 1 UI per cycle | 1.0 (`bench_ui_per_cycle`) | the same RTL | bench, test=workload |
| Size | about 50,000 placed instances, 24 macros | 54,190 placed cells, 24 macros | the same layout | `signoff` |
| Outline | die 215.46 x 109.89 um and core 211.14 x 105.57 um, exactly | as fixed, 58.32% placed (62.0% with taps and fill) | the same | `floorplan_rules`, `signoff` |
| Setup at SS | the period, 27 ps uncertainty, 5% OCV | +73.9 ps (func) | +46.6 ps (func), from a bank memory read (estimate) | `signoff` |
| Hold at FF and SS | 8 ps uncertainty | func and shift +8.9 ps (FF), +32.5 ps (SS), at a bank memory (estimate) | the same | `signoff` |
| core_clk insertion | at most 350 ps | 269.3 to 328.1 ps at SS, mean 285.2 | the same | `clock_trunk` |
| core_clk skew | at most 80 ps | 58.8 ps at SS, 44.5 ps at FF | the same | `clock_trunk` |
| Regional gate enables | met without exceptions | +395.7 ps setup (SS), +135.2 ps hold (FF) | +339.7 ps setup (SS) | `clock_trunk` |
| Trunk layers | M5 to M7, 1 um of jogs a net | 0 um below M5 away from the pins on every trunk net, after the trunk layer ECO | the same layout | `clock_trunk` |
| Idle power | at most 15% of full load | 10.64% (2.57 of 24.16 mW) | 10.30% (2.65 of 25.71 mW) | `idle_power` |
| SLVT share | at most 25% of cells | 22.29% | the same | `slvt_share` |
| Static IR drop | 3% per rail | VDD 1.98%, VSS 2.05% (14.3 mV) | VDD 2.08%, VSS 2.15% (15.1 mV) | `signoff` |
| Scan chains | longest within 15% of the core mean | 14 core chains of 530 to 531, all 16 within 15% | the same | `scan_shift`, `floorplan_rules` |
| Reset | no X at the outputs after reset | clean, both broken inputs caught | the same RTL | `reset_x` |
| DRC, LVS, routing | clean | 0 router and 0 deck violations, LVS clean | the same | `signoff` |
| Bench | every run passes, mutants caught | 12 runs pass on the RTL, `gatesim` 24 of 24; 30 of 30 mutants caught | the same | `signoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks), every own check passes | SIGNOFF PASS (28 checks), every own check passes | `signoff`, r16 |

## Status

HEAD is signed off at both grades. Run r16, a `make signoff` from an empty build folder at commit 90c9186,
gave SIGNOFF PASS at 889 ps and, on the same database, at 833 ps, and every own check passes at both periods
(both recorded in `runs/signoff.csv`; `signoff/pending` is empty). The layout is that of r15 with one change:
the trunk layer ECO (`flow/eco_trunk.py`) replaced the bank1 branch's M4 detour by an M6 run three tracks up
(`runs/images/r16_trunk_detour.png`). The figures of the table are r15's. The bank1 region's clock arrives 0.3
to 0.4 ps earlier, and of sign-off's other figures the slack that moved most is the shift setup at FF
(+3,754.7 to +3,757.3 ps); no worst figure above moved. The commits after 90c9186 change only documents, run
records, `signoff/pending` and the picture script `flow/wire_image.py`, which no flow stage or check reads.

The 1.2 GHz grade needed a commit stage in each bank and the mean unit, so that the merge loops end at
flip-flops and the memories' write setup leaves them (trials `runs/r14_grade_trials.rst`, the specification's
Pipeline and Merge rules). It adds 1,930 register bits, and the placed design grows from 50,645 to 54,190 cells
inside the same outline.

Limitations and open points:

- The trunk layer ECO mends one detour on a net, between two M6 runs, with a new M6 run and M5 steps. A detour
  of another shape, or one with no free track within 12 tracks, stops the flow with an error (the second seen
  on a planted M6 obstruction, the first not run on a planted input). Sign-off's DRC samples 49 of the die's
  242 windows, and none held the patch in r16; the flow's KLayout deck on a 22 x 14 um clip around it gave the
  same markers as r15's layout less four V4 markers of the removed vias.
- Every slack that ends at a memory, the memory clock pins' load, power and IR drop rest on the memories'
  typical-only views and are estimates. The worst setup path at 833 ps (+46.6 ps) starts at a bank memory's
  read, and the worst hold path (+8.9 ps) ends at a bank memory.
- The timing ECO (`flow/eco.tcl`) mends misses only by threshold-voltage swaps, with no new cells and no
  rerouting. r16 needed no swap.
- The hold repair after the tree may use the HB delay cells, which the platform's dont-use list bars with every
  xp cell. The memories' data pins now hang on flip-flops and need them.
- The root net of the clock trunk runs below M5 within pin reach, which the trunk rule allows as pin access.
- Mutant survivors of earlier draws (lost resets of the forward selects and commit count bits, the commit
  address load) are proved equal at the ports (`make formal`), not killed by the bench.
- After a cfg reset from a random start, `test=resets` ignores the three done events, because a CLEAR, stop or
  drain of that state may finish after the reset and set its event.
- The bench runs without delays, so the FIFO crossing is tested for every order of core_clk and rd_clk edges
  but not for metastability or pointer skew.
- The bench is locked and runs the workload at 889 ps for activity in the 1.125 GHz sign-off; the grade's
  power and IR run it at 833 ps.
- The timing models carry no derate and no early clock-to-output, as the integration notes say.
- The clear sequence keeps the bank and mean regions clocked one edge beyond the last commit write. Transport
  registers on edges 8 and 9 would need a longer clear (`tests/guard` catches a held write).

## Release notes

Release 2.1 is the layout of run r16 (commit 90c9186) with the hand-off views of both grades that `make views`
wrote from it. It meets every target at both grades: SIGNOFF PASS at 889 and 833 ps, every own check, and
`signoff run --release` PASS at both grades (29 checks each, `record` comparing 20 figures with
`runs/signoff.csv`); the views pass their checks (`runs/reports/r16_views.md`). Against release 2.0 only the
bank1 branch of the clock trunk changed: its 1.4 um of M4 at y = 33.9 um became an M6 run at y = 34.13 um,
which makes the bank1 region's clock 0.3 to 0.4 ps earlier. The netlist is the same file, and the two final
DEFs differ only in that net's wiring.

Release 2.0 was the layout of run r15 (figures in commit accb93d). It added the 1.2 GHz grade on the same
outline, pins and pin order. The RTL gained the commit stage (design review rows 45 to 51), the bench is
unchanged, and the floorplan rule checks the fixed outline instead of a 53% utilization. Both sign-offs passed,
and every own check but the trunk layer rule. Against release 1.1 the chip sees a core_clk insertion 6 to 11 ps
earlier and a skew 4 ps lower, a stop-done event one core cycle later (a record's counters are written at edge 7
in place of 6, and STOP_INDEX is unchanged), and 3.6 mW more power on the workload at 1.125 GHz (integration
notes).

Release 1.1 was the layout of run r13 (commit 4fb2cda, figures in commit f792e46). It met every target at
1.125 GHz. Release 1.0 was the layout of run r11 (commit 4661783). It met every target but the trunk layer rule.

The core is fixed at 211.14 x 105.57 um and the die at 215.46 x 109.89 um (23,677 um2), sized once from the
netlist frozen at commit 6ca9823 at 53% starting utilization and fixed since for the chip. The floorplan rules
fail on any other die or core and report the utilization as a figure. An RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD with ORFS in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, mutants and coverage in `signoff` for release 2.1's RTL and for the ECO's patched copy, the unit benches, the mutant survivor proofs and the commit stage guard on both, the reset check on both, the flow through global placement, `signoff run --early` on the placed database, and the floorplan rules |
| `make bench` | lock, design, bench, mutants and coverage of release 2.1's RTL only |
| `make formal` | the proofs that the lost-reset mutants of the forward selects and commit count bits, and the commit address load, change no port, with their failing cases (SymbiYosys) |
| `make guard` | the commit stage guard bound into every bench run, then a planted CLEAR that must fail it |
| `make place`, `make final` | release 2.1's stages under `build/flow`, to placement or to GDS |
| `make eco-src` | the patched copy of the RTL, benches and tests in `build/eco/src` (`eco/release-2.2.patch`, then `eco/bench/reset_x_tb.patch`) |
| `make eco` | release 2.1's database, then the functional ECO under `build/eco/flow` (`eco/Makefile`) |
| `make signoff` | `make eco`, then `signoff run signoff/goethite_eye_eco.toml` at 1.125 GHz (core_clk 889 ps) and the project's own checks on the ECO's database; `SIGNOFF_FLAGS=--record` records the figures under `goethite_eye-eco` in `runs/signoff.csv` |
| `make signoff-1g2` | the same at 1.2 GHz (core_clk 833 ps, cfg_clk 1666 ps), recorded under `goethite_eye-eco-1g2` |
| `make signoff-frozen`, `make signoff-frozen-1g2` | release 2.1 alone: `make final`, then `signoff run signoff/goethite_eye.toml` and the own checks at each grade |
| `make views` | the hand-off views of both grades from the ECO's database (GDS, LEF, netlist, SPEF and shift SDC once; functional SDC, Liberty at SS and FF and clock report for each grade); needs the parasitics of both ECO sign-offs |
| `make views-frozen`, `make views-compare` | release 2.1's views in `build/views-frozen`, and the comparison of release 2.2's views with them (`eco/compare_views.py`; `VIEWS_BEFORE` names another folder) |

The layout is built once, for 1.2 GHz, and signed off at both speed grades. `make signoff` and
`make signoff-1g2` judge the same database and differ only in the core period that they give the functional
SDC. The grade's clock limits (core_clk 0.833 ns, cfg_clk 1.666 ns) and its power workload at 833 ps are in
`signoff/grade-1g2.limits.toml`, and every other limit is the specification's. Run both before `make views`, because each grade's clock
report reads the parasitics of its own sign-off. By hand, the grade's sign-off is

    signoff run signoff/goethite_eye.toml -D grade=-1g2 -D core_period_ps=833 --out build/signoff/goethite_eye-1g2

and the own checks that depend on the period take it as an argument (`--core-period-ps`). The flow reads
`CORE_PERIOD_PS` from `flow/config.mk` (833). A different value in the environment or on the `make` command
line rebuilds every stage.

`build/` may be a link to a cache folder. A stage runs again when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the macro models |
| `model/` | the Python reference model |
| `tests/` | unit benches, survivor proofs (`tests/formal/`), the commit stage guard (`tests/guard/`), generated directed cases (`tests/cases/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow on ORFS, with Python reports |
| `signoff/` | the sign-off configurations of release 2.1 (`goethite_eye.toml`) and of the ECO (`goethite_eye_eco.toml`), the locked limits, the pending list and the project's own checks |
| `eco/` | the release 2.2 ECO: the RTL and bench patch, its design description, the ECO scripts and their Makefile, the planted faults of the new logic, and the view comparison |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
