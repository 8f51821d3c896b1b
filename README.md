# Goethite-EYE

Goethite-EYE is the pattern-conditioned eye-diagram accumulator of one channel of a real-time oscilloscope
acquisition ASIC. In every core cycle it takes one unit interval (16 samples of 8 bits, the decided bit and a
valid) from the resampler, counts each sample into a 64-bin amplitude histogram for its time bin on one of
eight planes chosen by the previous, current and next bit, and adds the samples into per-pattern sums for the
mean waveform. The host sets it up over AXI4-Lite, and the planes are drained over a 128-bit AXI4-Stream after
a stop. It is hardened flat in ASAP7 as one level, `goethite_eye`, at 1.125 GHz (889 ps), with 24 SRAM macros.

![Routed layout](runs/images/r12_routed.png)

The picture is the routed layout of run r12, which r13 repeated exactly. Cells are coloured by the unit that they serve: bank regions 0 to
3 orange, yellow, teal and light green from west to east, the mean unit blue, the readout green, the front end
(record input) red, the csr purple, the clock cells black and other logic light grey. The 24 macros are dark
grey.

## Targets and results

Figures come from run r13, a `make signoff` on a clean checkout of commit 4fb2cda with an empty build folder
(RTL of commit 6ca9823), with `signoff`'s own figures where it measures them. Slack that ends at a macro,
power and IR drop rest on the macros' typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 UI per cycle | 1.0 (`bench_ui_per_cycle`) | bench, test=workload |
| Size | about 50,000 placed instances, 24 macros | 50,645 placed cells, 24 macros | `signoff` |
| Outline | die 215.46 x 109.89 um and core 211.14 x 105.57 um, exactly | as fixed, 54.97% placed (r13) | `floorplan_rules` |
| Setup at SS | 889 ps, 27 ps uncertainty, 5% OCV | +22.9 ps (func), ending at a bank memory (estimate) | `signoff` |
| Hold at FF and SS | 8 ps uncertainty | func +5.9 ps (FF), +34.4 ps (SS); shift +5.9 ps (FF), +32.2 ps (SS) | `signoff` |
| core_clk insertion | at most 350 ps | 276.0 to 339.1 ps at SS, mean 296.8 | `clock_trunk` |
| core_clk skew | at most 80 ps | 63.0 ps at SS, 42.8 ps at FF | `clock_trunk` |
| Regional gate enables | met without exceptions | +400.4 ps setup (SS), +135.6 ps hold (FF), worst of 8 gates | `clock_trunk` |
| Trunk layers | M5 to M7 | met: no trunk wire below M5 beyond pin access | `clock_trunk` |
| Idle power | at most 15% of full load | 11.28% (idle 2.17 mW, full load 19.25 mW, sign-off's SPEF) | `idle_power` |
| SLVT share | at most 25% of cells | 13.36% | `slvt_share` |
| Static IR drop | 3% per rail | VDD 1.98% (13.9 mV), VSS 2.06% (14.4 mV) | `signoff` |
| Scan chains | longest within 15% of the core mean | 14 core chains of 393 to 394, cfg_clk 110, rd_clk 145; 5,770 flip-flops shifted | `scan_shift` |
| Reset | no X at the outputs after reset | clean, both broken inputs caught | `reset_x` |
| DRC, LVS, routing | clean | 0 router and 0 deck violations, LVS clean | `signoff` |
| Bench | every run passes, mutants caught | 12 runs pass on the RTL, `gatesim` 24 of 24 on the synthesized and final netlists, each from four start states; 28 of 30 mutants caught (7 and 16 proved equal at the ports) | `signoff`, `make formal` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed) | `signoff`, r13 |

## Status

HEAD is not signed off yet. It holds the 1.2 GHz grade: a commit stage in each bank and the mean unit
(the specification's Pipeline and Merge rules), a layout built at a core period of 833 ps, and two
sign-offs of that one database, `make signoff` at 1.125 GHz and `make signoff-1g2` at 1.2 GHz. The trials
at global routing (`runs/r14_grade_trials.rst`) met 833 ps with +29.7 ps and no overflow, and the release
run of HEAD has not finished. The figures in the table above are those of release 1.1, which stays signed
off at commit f792e46 (`git checkout f792e46; make signoff`).

Limitations and open points:

- Every slack that ends at a memory, the memory clock pins' load, power and IR drop rest on the memories'
  typical-only views and are estimates. The worst setup path (+22.9 ps) and the worst hold path (+5.9 ps)
  both end at a bank memory.
- The timing ECO (`flow/eco.tcl`) mends misses only by threshold-voltage swaps, with no new cells and no
  rerouting. An ECO that inserts cells and reroutes diverged in routing on r05 and is not in the flow. r13
  needed no swap.
- The root net of the clock trunk runs 10.2 um below M5, all of it within 5 um of a branch driver's pin, which
  the trunk rule allows as pin access. Its latency there follows the router.
- Mutant survivors 7 and 16 are proved equal at the ports (`make formal`), not killed by the bench.
- After a cfg reset from a random start, `test=resets` ignores the three done events, because a CLEAR, stop or
  drain of that state may finish after the reset and set its event.
- The bench runs without delays, so the FIFO crossing is tested for every order of core_clk and rd_clk edges
  (drains with `rd_clk` locked to `core_clk` in `test=stream`) but not for metastability or pointer skew.
- The timing models carry no derate and no early clock-to-output, as the integration notes say.

Closed: setup at SS, hold in both modes at both corners (the scan inputs' hold budget is tightened in the shift
hold pass, see the Timing closure section of the specification), static IR drop, the fixed outline, balanced scan
chains across regions, hold repair in shift after the tree, and the trunk layers. Mutant survivor 25
(`rtl/readout.sv`, `state_next[0]` stuck at 1 in the clearing compare of the clock requests) opens the bank and
mean clock gates while idle and changes no port. The macro models count their clock edges, and every bench run
but the workload fails when a bank or mean macro sees an edge in 100 idle cycles after power-up, so it is
caught. The reset tests of `test=reset_timing` cover a write in the first cycle after each reset, a DRAIN
against the end of `rd_rst_n`, `rd_rst_n` alone in `test_mode`, and a core reset in each cycle of the event
crossing into cfg_clk.

## Release notes

Release 1.1 is the layout of run r13 (commit 4fb2cda) with the hand-off views that `make views` wrote from it.
`signoff run signoff/goethite_eye.toml --release` on r13's database gives SIGNOFF PASS (29 checks, `record` comparing all 20 figures with `runs/signoff.csv`), and every
own check of `make signoff` passed, so the block is signed off at every target. It contains the GDS, LEF,
netlists with and without physical-only cells, SPEF, SDC for `func` and `shift`, Liberty at SS and FF and the
per-region clock report, each checked as the integration notes describe (`runs/reports/r13_views.md`). Against
release 1.0 the clock trunk's branch drivers are spread around the root, so the trunk layer rule is met, and
the clock latencies and slacks moved by a few picoseconds (integration notes). The bench gained the reset
timing tests and the idle clock check. The RTL is unchanged.

Release 1.0 was the layout of run r11 (commit 4661783). It met every target but the trunk layer rule.

RTL freeze: the RTL is frozen at commit 6ca9823. The core is fixed at 211.14 x 105.57 um and the die at
215.46 x 109.89 um (23,677 um2), sized once from the frozen netlist at 53% starting utilization and fixed
since for the chip. The floorplan rules fail on any other die or core and report the utilization as a
figure. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Using it

Tools: the installed `signoff` command (the project's sign-off, required), OpenROAD with ORFS in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, mutants and coverage in `signoff`, the unit benches, the mutant survivor proofs, the flow through global placement, `signoff run --early` on the placed database, and the floorplan rules |
| `make bench` | lock, design, bench, mutants and coverage only |
| `make formal` | the proofs that the lost-reset mutants of the forward selects and commit count bits, and the commit address load, change no port, with their failing cases (SymbiYosys) |
| `make guard` | the commit stage guard bound into every bench run, then a planted CLEAR that must fail it |
| `make place` | synthesis, floorplan and placement under `build/` |
| `make final` | every stage to GDS |
| `make signoff` | every stage to GDS, then `signoff run` at 1.125 GHz (core_clk 889 ps) and the project's own checks at that period; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make signoff-1g2` | every stage to GDS, then `signoff run` at 1.2 GHz (core_clk 833 ps, cfg_clk 1666 ps) and the own checks at that period, into `build/signoff/goethite_eye-1g2/`; `SIGNOFF_FLAGS=--record` records its figures under `goethite_eye-1g2` |
| `make views` | the hand-off views of both grades from the finished database (GDS, LEF, netlist, SPEF and shift SDC once; functional SDC, Liberty at SS and FF and clock report for each grade); needs the parasitics of both sign-offs |

The layout is built once, for 1.2 GHz, and signed off at both speed grades. `make signoff` and
`make signoff-1g2` judge the same database and differ only in the core period that they give the functional
SDC. The grade's clock limits (core_clk 0.833 ns, cfg_clk 1.666 ns) are in `signoff/grade-1g2.limits.toml`,
and every other limit is the specification's. Run both before `make views`, because each grade's clock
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
| `tests/` | unit benches, generated directed cases (`tests/cases/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow on ORFS, with Python reports |
| `signoff/` | the sign-off configuration, the locked limits, the pending list and the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
