# Goethite-EYE

Goethite-EYE is the pattern-conditioned eye-diagram accumulator of one channel of a real-time oscilloscope
acquisition ASIC. In every core cycle it takes one unit interval (16 samples of 8 bits, the decided bit and a
valid) from the resampler, counts each sample into a 64-bin amplitude histogram for its time bin on one of
eight planes chosen by the previous, current and next bit, and adds the samples into per-pattern sums for the
mean waveform. The host sets it up over AXI4-Lite, and the planes are drained over a 128-bit AXI4-Stream after
a stop. It is hardened flat in ASAP7 as one level, `goethite_eye`, with 24 SRAM macros. One layout serves two
speed grades: 1.125 GHz (core_clk 889 ps), the specification's, and 1.2 GHz (833 ps). Release 2.2 adds a stop
before any eye counter saturates (`CONTROL` at 0x24), made as a functional ECO on release 2.1's routed database.

![Routed layout](runs/images/r17_routed.png)

The picture is the routed layout of run r17, release 2.2. Cells are coloured by the unit that they serve:
bank regions 0 to 3 orange, yellow, teal and light green from west to east, the mean unit blue, the readout
green, the front end (record input) red, the csr purple, the clock cells black and other logic light grey. The
24 macros are dark grey.

## Targets and results

Figures come from run r17 (`runs/r17_functional_eco.rst`), release 2.2: release 2.1's database built by
`make final` on a clean clone with an empty build folder (commit af9ec00, whose frozen inputs equal HEAD's in
content), then, on that clone at commit b6b879e, `make signoff` and `make signoff-1g2`, which made the ECO from
an empty ECO folder and signed its database off at both grades.
`signoff`'s own figures are used where it measures them. Slack that ends at a macro, power and IR drop rest on
the macros' typical-only views and are estimates.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Throughput | 1 UI per cycle | 1.0 (`bench_ui_per_cycle`) | the same RTL | bench, test=workload |
| Size | about 50,000 placed instances, 24 macros | 54,415 placed cells, 24 macros | the same layout | `signoff` |
| ECO | no start cell moved, a few hundred cells | 0 moved, 323 added, 98 removed, 8 resized (`frozen`) | the same | `signoff` |
| Outline | die 215.46 x 109.89 um and core 211.14 x 105.57 um, exactly | as fixed, 61.61% of the core in the final database (58.32% at release 2.1's global placement), taps and fill left out | the same | `floorplan_rules`, `signoff` |
| Setup at SS | the period, 27 ps uncertainty, 5% OCV | +66.0 ps (func) | +25.1 ps (func), drain path `u_readout.tag[2][4]` to a region word register | `signoff` |
| Hold at FF and SS | 8 ps uncertainty | func and shift +5.7 ps (FF) at a readout register, +18.1 ps (SS); memories +11.8 ps (FF, estimate) | the same | `signoff` |
| core_clk insertion | at most 350 ps | 269.6 to 332.5 ps at SS, mean 287.6 | the same | `clock_trunk` |
| core_clk skew | at most 80 ps | 62.9 ps at SS, 56.8 ps at FF | the same | `clock_trunk` |
| Regional gate enables | met without exceptions | +371.7 ps setup (SS), +139.5 ps hold (FF) | +315.7 ps setup (SS) | `clock_trunk` |
| Trunk layers | M5 to M7, 1 um of jogs a net | within the rule, 0.77 um at most (bank3 branch) | the same layout | `clock_trunk` |
| Idle power | at most 15% of full load | 10.67% (2.58 of 24.21 mW) | 10.33% (2.66 of 25.76 mW) | `idle_power` |
| SLVT share | at most 25% of cells | 22.19% | the same | `slvt_share` |
| Static IR drop | 3% per rail | VDD 1.98%, VSS 2.04% (14.3 mV) | VDD 2.08%, VSS 2.15% (15.0 mV) | `signoff` |
| Scan chains | longest within 15% of the core mean | 14 core chains of 530 to 535, cfg chain 113, all 16 within 15% | the same | `scan_shift`, `floorplan_rules` |
| Reset | no X at the outputs after reset | clean, both broken inputs caught | the same RTL | `reset_x` |
| DRC, LVS, routing | clean | 0 router and 0 deck violations, LVS clean | the same | `signoff` |
| Bench | every run passes, mutants caught | 12 runs pass on the patched RTL, `gatesim` 24 of 24; 30 of 30 and 20 of 20 mutants caught; 4 planted faults in the new logic caught | the same | `signoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks), every own check passes | SIGNOFF PASS (30 checks), every own check passes | `signoff`, r17 |

## Status

Release 2.2 is signed off at both grades. Run r17 gave SIGNOFF PASS on the ECO's database at 889 ps and, on
the same database, at 833 ps, `signoff run --release` passed at both grades (31 checks each, `record`
comparing the figures with `runs/signoff.csv`), and every own check passed (both recorded in `runs/signoff.csv` under `goethite_eye-eco` and
`goethite_eye-eco-1g2`; `signoff/pending` is empty). Release 2.1's RTL, flow scripts and constraints are
unchanged, and `make final` rebuilt its database in r17. `make signoff-frozen` and `make signoff-frozen-1g2`
sign it off alone with release 2.1's configuration; they were not run at HEAD, and their last run is r16.

The ECO (`eco/`, the specification's Functional ECO) found 88 changed endpoints on 65 cells between the frozen
and the patched synthesized netlists and proved the other 19,094 equal, copied 270 gates and 23 registers into
the routed database with 347 proved reuses of frozen nets, and swept 98 gates. The new registers joined a leaf
of their region's clock tree and their region's scan chain. The ECO then routed the block again from its
placement, because an incremental route stopped on a kept net's pin (DRT-1231, trial r17a). That reroute
moved the clock wires, so the worst hold at FF fell from +8.9 to +5.7 ps, at readout registers that the
frozen flow's timing ECO mended by swapping seven clock buffers for their slower twin; the memories' hold
margin rose from +8.9 to +11.8 ps.

Limitations and open points:

- The ECO routes every signal and clock wire again from the ECO placement. The cells and their places are
  release 2.1's, but the wiring, the clock arrivals (skew 62.9 ps against 58.8 at SS) and the parasitics are
  new, and the views differ from 2.1's in their timing arcs (run record r17).
- The timing ECO of the frozen flow swapped seven clock buffers from L to R for hold; `[frozen]` lists them.
  The ECO's own slew stage swapped six new gates to faster twins, one of them to SLVT.
- The copied gates take their synthesized cells, SLVT taken as RVT. The bank flag registers sit at the centre
  of their pins, near the stop logic, on a leaf of their own bank region's clock.
- An access with address bits [1:0] other than 00 answers SLVERR, but a write there still acts on the register
  of its word address, as in release 2.1 (design review row 53). Software must use aligned addresses.
- The trunk layer ECO mends one detour on a net, between two M6 runs. The ECO calls it only when a trunk net
  runs over the rule's 1 um below M5, because it stops on other detour shapes; in r17 no net needed it.
- Every slack that ends at a memory, the memory clock pins' load, power and IR drop rest on the memories'
  typical-only views and are estimates.
- The timing ECO (`flow/eco.tcl`) mends misses only by threshold-voltage swaps, with no new cells and no
  rerouting.
- The hold repair after the tree may use the HB delay cells, which the platform's dont-use list bars with every
  xp cell. The memories' data pins hang on flip-flops and need them.
- The root net of the clock trunk runs below M5 within pin reach, which the trunk rule allows as pin access.
- Mutant survivors of earlier draws (lost resets of the forward selects and commit count bits, the commit
  address load) are proved equal at the ports (`make formal`). In the patched eye bank the lost count-bit reset
  shows at the new `full` port and the unit bench catches it.
- After a cfg reset from a random start, `test=resets` ignores the three done events, because a CLEAR, stop or
  drain of that state may finish after the reset and set its event.
- The bench runs without delays, so the FIFO crossing is tested for every order of core_clk and rd_clk edges
  but not for metastability or pointer skew.
- The locked bench runs on release 2.1's RTL, and the ECO's bench is its patched copy. The workload runs at
  889 ps for activity in the 1.125 GHz sign-off; the grade's power and IR run it at 833 ps.
- The timing models carry no derate and no early clock-to-output, as the integration notes say.
- The clear sequence keeps the bank and mean regions clocked one edge beyond the last commit write. Transport
  registers on edges 8 and 9 would need a longer clear (`tests/guard` catches a held write) and would add two
  records to the stop-on-full bound (the specification's Stop on full).

## Release notes

Release 2.2 is the layout of run r17 (commit b6b879e): release 2.1 with the stop on full made as a functional
ECO. Software sees `ID` 0x4745_1002, `CONTROL` at 0x24 with `STOP_ON_FULL`, and `EVENTS[7]` with its enable;
with `STOP_ON_FULL` = 0 the block behaves as release 2.1. The chip sees the same outline, pins, pin order,
clocks and budgets (integration notes, Release 2.2). Against release 2.1 the setup slack at SS fell from +73.9 to +66.0 ps at 1.125 GHz and from +46.6 to +25.1 ps at 1.2 GHz, and the worst hold at FF from +8.9 to +5.7 ps, because the ECO routed the block again; the views keep the size, pins and budgets, and their timing arcs moved by up to 82 ps at SS (`runs/reports/r17_views.md`).

Release 2.1 was the layout of run r16 (commit 90c9186, figures in commit 3e04bca). It met every target at
both grades, with `signoff run --release` PASS at both. Against release 2.0 only the bank1 branch of the clock
trunk changed: its 1.4 um of M4 became an M6 run, which made the bank1 region's clock 0.3 to 0.4 ps earlier.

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
report reads the parasitics of its own sign-off. By hand, the ECO's sign-off at the faster grade is

    signoff run signoff/goethite_eye_eco.toml -D grade=-1g2 -D core_period_ps=833 --out build/signoff/goethite_eye-eco-1g2

and the own checks that depend on the period take it as an argument (`--core-period-ps`). The flow reads
`CORE_PERIOD_PS` from `flow/config.mk` (833). A different value in the environment or on the `make` command
line rebuilds every stage. The ECO's configuration reads the frozen database as `$frozen` (`build/flow`) and
its own as `$flow` (`build/eco/flow`), and both can be set with `-D`.

`build/` may be a link to a cache folder. A stage runs again when the content of its inputs changes, in the
frozen build (`build/flow`) and in the ECO's (`build/eco/flow`, whose stamps also cover the frozen build's).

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
