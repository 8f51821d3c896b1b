# Goethite-EYE

Goethite-EYE is the pattern-conditioned eye-diagram accumulator of one channel of a real-time oscilloscope
acquisition ASIC. In every core cycle it takes one unit interval (16 samples of 8 bits, the decided bit and a
valid) from the resampler, counts each sample into a 64-bin amplitude histogram for its time bin on one of
eight planes chosen by the previous, current and next bit, and adds the samples into per-pattern sums for the
mean waveform. The host sets it up over AXI4-Lite, and the planes are drained over a 128-bit AXI4-Stream after
a stop, which the block can also take by itself before any eye counter saturates (`CONTROL` at 0x24). It is
hardened flat in ASAP7 as one level, `goethite_eye`, with 24 SRAM macros. One layout serves two speed grades:
1.125 GHz (core_clk 889 ps), the specification's, and 1.2 GHz (833 ps). Release 3.0 is a new layout of
release 2.2's function on the same outline and pins, with spare cells for a metal-only fix, memories clocked
ahead of their drivers, and the standard cells' power recovered. Release 3.1 is release 3.0 with two register
changes made on the metal layers alone, with its spare cells: a misaligned write changes nothing, and
`CONTROL[1]` (`IGNORE_TRIG`) lets a run ignore `trig_stop`. Release 3.2 is release 3.1 with four mends made
the same way: a STOP in stopping cancels a held START, `STATUS[6]` shows a stream reset, a stream reset that
cancels a pending closing beat sets frame aborted, and the core takes every reset's assertion at one clock
edge. HEAD rebuilds release 3.0 (`make signoff`), `make eco31` builds release 3.1 from it, and `make eco32`
builds release 3.2 from release 3.1.

![Routed layout](runs/images/r18_routed.png)

The picture is the routed layout of run r18, release 3.0. Cells are coloured by the unit that they serve:
bank regions 0 to 3 orange, yellow, teal and light green from west to east, the mean unit blue, the readout
green, the front end (record input) red, the csr purple, the clock cells black and other logic light grey. The
24 macros are dark grey, and the 56 spare cell groups are magenta.

## Targets and results

Figures come from run r18 (`runs/r18_release_3_0.rst`), release 3.0: `make signoff SIGNOFF_FLAGS=--record` on
a clean clone with an empty build folder (flow inputs of commit aaa3a50, which the release commit keeps in
content), then `make signoff-1g2` on the same database, and `signoff run --release` at both grades.
`signoff`'s own figures are used where it measures them. Slack that ends at a macro, power and IR drop rest on
the macros' typical-only views and are estimates.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Throughput | 1 UI per cycle | 1.0 (`bench_ui_per_cycle`) | the same RTL | bench, test=workload |
| Size | about 50,000 placed instances, 24 macros | 54,004 placed cells, 24 macros | the same layout | `signoff` |
| Spare cells | at least 1% of the instances, every point within 20 um of a group | 728 in 56 groups, 1.35% of 54,028 instances, farthest point 18.4 um | the same layout | `spare_cells` |
| Outline | die 215.46 x 109.89 um and core 211.14 x 105.57 um, exactly | as fixed, 61.72% of the core, taps and fill left out | the same | `floorplan_rules`, `signoff` |
| Setup at SS | release 2.2's, +66.0 and +25.1 ps (goals) | +81.3 ps (func) | +40.1 ps (func), bank merge path `g_bank[7]` binner from the front end | `signoff` |
| Hold at FF and SS | release 2.1's +8.9 ps at FF (goal) | func and shift +11.0 ps (FF), +28.8 ps (SS) | the same | `signoff` |
| core_clk insertion | at most 350 ps | 253.2 to 325.5 ps at SS, mean 292.1 | the same | `clock_trunk` |
| core_clk skew | at most 80 ps | 72.3 ps at SS, 53.8 ps at FF, over register and memory pins | the same | `clock_trunk` |
| Memory clocks | no later than their earliest driving register, at most 30 ps ahead (SS) | 3.0 to 27.0 ps ahead at SS, 1.8 to 18.1 ps at FF; 0 of 3,440 memory inputs with hold delay (702 in release 2.2) | the same | `clock_trunk` |
| Regional gate enables | met without exceptions | +393.3 ps setup (SS), +137.9 ps hold (FF) | +337.3 ps setup (SS) | `clock_trunk` |
| Trunk layers | M5 to M7, 1 um of jogs a net | within the rule, no wire below M5 away from the pins | the same layout | `clock_trunk` |
| Standard-cell power on the workload (SS) | at most 21.79 mW at 889 ps | 20.53 mW (release 2.2: 24.21) | 21.89 mW, reported (release 2.2: 25.76) | `idle_power` |
| Idle power | at most 2.06 mW at 889 ps, and 15% of full load | 1.43 mW, 6.97% (release 2.2: 2.58 mW) | 1.50 mW, 6.87% (release 2.2: 2.66 mW) | `idle_power` |
| SLVT share | at most 15% of cells | 0.87% (release 2.2: 22.19%) | the same | `slvt_share` |
| Static IR drop | 3% per rail | VDD 1.98%, VSS 2.04% (14.3 mV) | VDD 2.08%, VSS 2.15% (15.0 mV) | `signoff` |
| Scan chains | longest within 15% of the core mean | 14 core chains of 532 to 533, all 16 within 15% | the same | `scan_shift`, `floorplan_rules` |
| Reset | no X at the outputs after reset | clean, both broken inputs caught | the same RTL | `reset_x` |
| DRC, LVS, routing | clean | 0 router and 0 deck violations, LVS clean | the same | `signoff` |
| Bench | every run passes, mutants caught | 12 runs pass, `gatesim` 24 of 24, mutants 100%, 4 planted faults caught | the same | `signoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks), `--release` PASS (30), every own check passes | SIGNOFF PASS (29 checks), `--release` PASS (30), every own check passes | `signoff`, r18 |

### Release 3.2

Figures come from run r20 (`runs/r20_release_3_2.rst`), the metal-only ECO of release 3.2 on release 3.1's
database: `make eco32` and then `make signoff-eco32` and `make signoff-eco32-1g2` with `SIGNOFF_FLAGS=--record`
at commit 98ec9f2, on a build folder whose release 3.0 and 3.1 this run rebuilt from synthesis (release 3.1's
GDS is the one that `signoff/release-3.1.masks` digests). Verdicts and excerpts are in
`runs/reports/r20_signoff.md`. Every release 3.0 target above holds for release
3.2 too; the table gives the ECO's own targets and the figures that moved.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Base layers | no cell added, removed, moved or resized, fill kept, V4 to M9 unchanged | 0, 0, 0, 0; `frozen` 15 of 15 | the same | `signoff` (`frozen`, goals) |
| Masks | only M1 to M4 and V1 to V3 change, reference equal to release 3.1's digest | M1, V1, M2, V2, M3, V3 and M4 changed, every other layer and every placement equal | the same | `mask_compare` |
| Nets rerouted | at most 100, the nets that the fix changes | 46, the 46 of the fix's changed-net list | the same | `signoff` (goals) |
| Spares | at least 1% left, reach of the complete groups reported | 695 free (1.29%), 14 used in 6 groups; 50 of 56 groups still hold every kind, farthest point 36.3 um from one | the same | `spare_cells` |
| Setup at SS | +66.0 and +25.1 ps (goals) | +81.2 ps | +35.7 ps | `signoff` |
| Hold at FF | +8.9 ps (goal) | +11.0 ps, func and shift | the same | `signoff` |
| core_clk skew and insertion | 80 ps, 350 ps | 72.3 ps, 253.2 to 325.5 ps at SS; 53.8 ps at FF | the same | `clock_trunk` |
| Standard-cell power (SS) | 21.79 mW full, 2.06 mW idle, 15% | 20.57 mW, 1.44 mW, 7.00% | 21.93 mW, 1.51 mW, 6.90% | `idle_power` |
| cfg_clk offset at the pins | from the worst slack between core_clk and cfg_clk | at most 40 ps after and 19 ps before the core_clk edge | the same | `offset-report` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks), every own check passes | SIGNOFF PASS (30 checks), every own check passes | `signoff`, r20 |

### Release 3.1

Figures come from run r19 (`runs/r19_release_3_1.rst`), the metal-only ECO of release 3.1 on release 3.0's
database: on a clean clone of commit f2b9f27 with an empty build folder, `make signoff` rebuilt release 3.0
(its GDS equal to r18's committed digest), `make eco31` made the ECO, and `make signoff-eco31` and `make
signoff-eco31-1g2` signed it off with `SIGNOFF_FLAGS=--record`, followed by `signoff run --release` at both
grades (verdicts in `runs/reports/r19_signoff.md`). Every release 3.0
target above holds for release 3.1 too; the table gives the ECO's own targets and the figures that moved.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Base layers | no cell added, removed, moved or resized, fill kept, V4 to M9 unchanged | 0, 0, 0, 0; `frozen` 15 of 15 | the same | `signoff` (`frozen`, goals) |
| Masks | only M1 to M4 and V1 to V3 change, reference equal to release 3.0's digest | M1, V1, M2, V2, M3, V3 and M4 changed, every other layer and every placement equal | the same | `mask_compare` |
| Nets rerouted | at most 100, the nets that the fix changes | 50, the 50 of the fix's changed-net list | the same | `signoff` (goals) |
| Spares | at least 1% left, reach of the complete groups reported | 709 free (1.31%), 19 used in 5 groups; 52 of 56 groups still hold every kind, farthest point 34.5 um from one | the same | `spare_cells` |
| Setup at SS | +66.0 and +25.1 ps (goals) | +81.3 ps | +35.7 ps | `signoff` |
| Hold at FF | +8.9 ps (goal) | +11.0 ps, func and shift | the same | `signoff` |
| core_clk skew and insertion | 80 ps, 350 ps | 72.3 ps, 253.2 to 325.5 ps at SS; 53.8 ps at FF | the same | `clock_trunk` |
| Standard-cell power (SS) | 21.79 mW full, 2.06 mW idle, 15% | 20.54 mW, 1.43 mW, 6.98% | 21.90 mW, 1.51 mW, 6.88% | `idle_power` |
| Views | release 3.0's size, pins and shapes; moved arcs listed | 215.46 x 109.89 um, 403 of 403 pins equal; 134 of 556 arcs moved at SS, largest +25.3 ps (`s_axil_araddr` setup) | the same | `views-compare` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks), `--release` PASS (31), every own check passes | SIGNOFF PASS (30 checks), `--release` PASS (31), every own check passes | `signoff`, r19 |

## Status

Release 3.2, the metal-only ECO on release 3.1, is signed off at both grades (run r20, recorded in
`runs/signoff.csv` under `goethite_eye-eco32` and `goethite_eye-eco32-1g2`): SIGNOFF PASS with 30 checks, `[frozen]` among them, and every own check passes at both grades, the mask comparison against release 3.1's digest included. `signoff/pending`
is empty. The release database was made by `make eco32` from synthesis of the committed patch onward, and its
GDS equals, in every layer and placement, that of the trial before it, which was signed off at both grades
with the same results but for one flag (run record, Sign-off). Not run for release 3.2: `signoff run
--release`, the views (`make views-eco32`) and their comparison with release 3.1's, the slack-move and
clock-leaf reports against release 3.1, and a rebuild of release 3.0 and 3.1 from an empty build folder in
the same run.

Release 3.1, the metal-only ECO on release 3.0, is signed off at both grades (run r19, recorded in
`runs/signoff.csv` under `goethite_eye-eco31` and `goethite_eye-eco31-1g2`): SIGNOFF PASS with 30 checks,
`[frozen]` among them, `signoff run --release` PASS with 31 checks, and every own check passes at both
grades, the mask comparison against release 3.0's digest included. Its views match release 3.0's in size,
pins and pin shapes, and 134 of 556 timing arcs moved, the read address setup at cfg_clk most, by
+25.3 ps at SS (`runs/reports/r19_views.md`). HEAD keeps release 3.0's RTL and bench, so `make signoff` rebuilds and signs
off release 3.0, which r19 did first: its GDS matched r18's committed digest in every layer, placement and
cell, and its recorded figures equalled r18's. `make eco31` then builds release 3.1. Release 3.1's figures
come from the release run on commit f2b9f27; `signoff/pending` is empty.

Release 3.0 is signed off at both grades (run r18, recorded in `runs/signoff.csv` under `goethite_eye` and
`goethite_eye-1g2`), and `signoff/pending` is empty. Its RTL is release 2.2's, identical in content to the
release 2.2 patch applied to release 2.1's RTL, and the bench is release 2.2's. Against release 2.2 the
standard cells draw 15% less at full load and 45% less idle at 889 ps, the clock tree 6.16 mW in place of
7.83 mW, and no memory input needs a hold delay cell.

Earlier releases are rebuilt from their own commits: release 2.2 from commit b6b879e (figures in 175090d, run
r17), release 2.1 from commit 90c9186 (run r16). Release 3.1's own sign-off, bench, reports and views run at
commit 7cf3c85 (see Using it).

Limitations and open points:

- Release 3.2's three copy registers are unscanned spare flip-flops. In `test_mode` the reset ports bypass them,
  so scan never needs them, but faults on their paths to the test multiplexers go untested. Each is one stage,
  the only register that can go metastable on a reset's assertion (design review rows 90 and 98).
- Release 3.2's patch plan (`eco/release-3.2.plan.json`) is the search's plan with two fixes changed by hand
  and proved again by the ECO: the search does not weigh timing, so it fed two buffers of the inverted stream
  reset through two inverters, and it took a constant from the nearest tie net by name, 166 um away, where the
  spare group's own tie serves (run r20).
- `test=release32` sees only the ports, so its cases 4b and 4c also pass on release 3.1. The reset skew check
  (`tests/reset_skew`, run by `make eco32-bench`) holds one consumer one edge late from inside the design and
  fails on release 3.1 and on the planted bypass (rows 94 and 95). Some older bench tasks assert a reset in
  step with a clock edge, because Verilator misses a falling edge that the same process waits on.
- A stream reset while `core_rst_n` is in effect cuts an open frame with no event (row 89, stated in the
  interface). A double frame-aborted event found by the review is mended but not run by the bench (row 88).

- The power recovery leaves a wall of endpoints just above its floors: at 833 ps 367 endpoints have
  between +40 and +60 ps, where release 2.2 had 27 below +50 ps (histogram in the run record). The timing
  ECO repairs a later reroute to +30 ps at 833 ps and +75 ps on rd_clk paths, but a metal-only fix can not
  swap a threshold voltage.
- The memory clock schedule reads SS on placement estimates. Routed, every memory stays ahead of its earliest
  driver at both corners, by 1.8 ps at least at FF. The skew over register and memory pins is 72.3 ps at SS,
  8 ps inside the limit, and its earliest sink is a memory clock pin.
- A spare flip-flop has its clock tied and joins no chain, so a register added by a fix is not scanned and
  needs a spare gate for its reset (the specification's Spare cells).
- Cells on shift paths alone have no functional constraint, so the recovery takes them to RVT unless their
  slew forbids it. Shift keeps over 3.6 ns of setup at 200 MHz.
- Every slack that ends at a memory, the memory clock pins' load, power and IR drop rest on the memories'
  typical-only views and are estimates.
- The timing ECO (`flow/eco.tcl`) mends misses only by threshold-voltage swaps, with no new cells and no
  rerouting. The trunk layer ECO runs only where a trunk net is over the rule's 1 um below M5.
- The hold repair after the tree may use the HB delay cells, which the platform's dont-use list bars with every
  xp cell.
- The root net of the clock trunk runs below M5 within pin reach, which the trunk rule allows as pin access.
- The top-level bench changes `BINNING`'s offset and gain only together, so it passes when the settings
  compare needs both to differ. The settings-differ check (`make settings`) changes each field alone at the
  ports and catches that fault (design review row 100).
- Mutant survivors of earlier draws (lost resets of the forward selects and commit count bits, the commit
  address load) are proved equal at the ports (`make formal`). The lost count-bit reset shows at the eye
  bank's `full` port and the unit bench catches it.
- After a cfg reset from a random start, `test=resets` ignores the three done events, because a CLEAR, stop or
  drain of that state may finish after the reset and set its event.
- The bench runs without delays, so the FIFO crossing is tested for every order of core_clk and rd_clk edges
  but not for metastability or pointer skew.
- In release 3.0 and earlier, an access with address bits [1:0] other than 00 answers SLVERR, but a write there
  still acts on the register of its word address (design review row 53). Release 3.1 ignores such a write.
- Release 3.1's new registers are spare flip-flops outside the scan chains, so ATPG neither sets nor observes
  them, and the `trig_q` term of the stop logic loses coverage with them (design review row 81).
- `test=release31` leaves out a STOP and a `trig_stop` in one cycle with `IGNORE_TRIG` set, aligned `CONTROL`
  writes with `wstrb` 0x0 or 0x2, and a `trig_stop` pulse at the first open edge with the bit set (row 82).
  The reset check simulates the patched RTL, not the ECO's netlist (row 80).
- The metal route checks the convex corner spacing of M2 and M3 against the held wiring itself, because the
  router does not; M1 and M4 rest on the router and on sign-off's `routing` and `drc` (row 79).
- After release 3.1, four spare groups in the south-west corner (csr2, grid1, grid2, stop2) lack some kinds,
  so a point there lies up to 34.5 um from a group that still holds every kind; a cell of a missing kind is
  still within 20 um in a neighbouring group.
- The timing models carry no derate and no early clock-to-output, as the integration notes say.
- The clear sequence keeps the bank and mean regions clocked one edge beyond the last commit write. Transport
  registers on edges 8 and 9 would need a longer clear (`tests/guard` catches a held write) and would add two
  records to the stop-on-full bound (the specification's Stop on full).

## Release notes

Release 3.2 is the layout of run r20: release 3.1 (run r19) with a metal-only ECO. Software sees `ID`
0x4745_1004; a STOP that reaches the core in stopping cancels a held START, as in clearing; `STATUS[6]` reads
1 during a stream reset; a stream reset that cancels a closing beat waiting for room sets frame aborted; and the
core acts on each reset from the second `core_clk` edge after its assertion to the third after its release, so
a cfg reset while acquiring marks the record of the first edge after the assertion. The chip sees release 3.1's
outline, pins, pin order, clocks and budgets, a `rd_rst_n` minimum of 13 `rd_clk` cycles (16.3 ns, was 12), and
a `cfg_clk` edge at most 40 ps after or 19 ps before its `core_clk` edge at the pins (integration notes, Timing against the chip); only the masks M1 to M4 and V1 to V3 change. 14 spare cells in 6 groups carry the change, with 46 nets rerouted on M1 to M4 and every other wire held. Setup at SS is +81.2 ps at 1.125 GHz and +35.7 ps at 1.2 GHz (release 3.1: +81.3 and +35.7), hold at FF +11.0 ps, and the standard cells draw 20.57 mW on the workload and 1.44 mW idle at 889 ps (release 3.1: 20.54 and 1.43).

Release 3.1 is the layout of run r19: release 3.0 (run r18) with a metal-only ECO. Software sees `ID`
0x4745_1003, writes at a misaligned address that change nothing (they still answer SLVERR), and
`CONTROL[1]` (`IGNORE_TRIG`), which a run takes at START and which then keeps `trig_stop` from stopping it;
a host STOP, the stop on full and a cfg reset still stop it. The chip sees release 3.0's outline, pins, pin
order, clocks, budgets and abstract; only the masks M1 to M4 and V1 to V3 change, and 134 of the timing
models' 556 arcs moved, by +25.3 ps at most (the read address setup at SS; integration notes, Release 3.1). 19 spare cells in 5 groups carry the change, with 50 nets rerouted on M1 to M4 and every
other wire held. Setup at SS is +81.3 ps at 1.125 GHz and +35.7 ps at 1.2 GHz (release 3.0: +81.3 and
+40.1), hold at FF +11.0 ps, and power is release 3.0's within 0.01 mW.

Release 3.0 is the layout of run r18 (flow inputs of commit aaa3a50): release 2.2's function, laid out again
from synthesis. Software sees release 2.2's block (`ID` 0x4745_1002). The chip sees the same outline, pins, pin
order, layers, clocks and budgets, and the same abstract (integration notes, Release 3.0). What changed is
inside: 56 groups of spare cells (1.35% of the instances) for a metal-only fix, every memory clocked ahead of
the registers that drive it, BUFx6f clock leaves, and threshold-voltage recovery of every cell with setup to
spare. The standard cells draw 20.53 mW on the workload at 889 ps and 1.43 mW idle, against 24.21 and 2.58 mW,
and 0.87% of them are SLVT, against 22.19%. Setup at SS rose from +66.0 to +81.3 ps at 1.125 GHz
(from +25.1 to +40.1 ps at 1.2 GHz), and hold at FF from +5.7 to +11.0 ps.

Release 2.2 was the layout of run r17 (commit b6b879e): release 2.1 with the stop on full made as a functional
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
| `make test` | the CI checks: lock, design, bench, mutants and coverage in `signoff`, the unit benches, the mutant survivor proofs, the commit stage guard, the settings-differ check with its planted fault, the reset check, the ECO's self-tests, the mask comparison's self-test, release 3.2's bench with its settings-differ check, reset check and reset skew check, the flow through global placement, `signoff run --early` on the placed database, the floorplan rules and the spare cell rules with their planted faults |
| `make bench` | lock, design, bench, mutants and coverage only |
| `make formal` | the proofs that the lost-reset mutants of the forward selects and commit count bits, and the commit address load, change no port, with their failing cases (SymbiYosys) |
| `make guard` | the commit stage guard bound into every bench run, then a planted CLEAR that must fail it |
| `make settings` | the settings-differ check at the ports (`tests/settings`): each of offset, gain, first bin and last bin alone sets `STATUS[4]` and makes START refused, in idle and in frozen; then a planted compare that needs offset and gain to differ together, which must fail it |
| `make place`, `make final` | the flow's stages under `build/flow`, to placement or to GDS |
| `make signoff` | `make final`, then `signoff run signoff/goethite_eye.toml` at 1.125 GHz (core_clk 889 ps) and the project's own checks; `SIGNOFF_FLAGS=--record` records the figures under `goethite_eye` in `runs/signoff.csv` |
| `make signoff-1g2` | the same at 1.2 GHz (core_clk 833 ps, cfg_clk 1666 ps), recorded under `goethite_eye-1g2` |
| `make views` | the hand-off views of both grades (GDS, LEF, netlist, SPEF and shift SDC once; functional SDC, Liberty at SS and FF and clock report for each grade); needs the parasitics of both sign-offs |
| `make views-compare` | the views against an earlier release's in `VIEWS_BEFORE` (`eco/compare_views.py`) |
| `make eco-selftest` | the ECO's netlist comparison on planted netlist pairs and the spare mapping on a planted change, with a broken patch, a flipped tie and spares out of reach |
| `make eco31` | release 3.1: the metal-only ECO of `eco/release-3.1.patch` on the final database, in `build/eco31` |
| `make eco32` | release 3.2: the metal-only ECO of `eco/release-3.2.patch` on release 3.1's database, in `build/eco32` |
| `make signoff-eco32`, `make signoff-eco32-1g2` | release 3.2's sign-off (`signoff/goethite_eye_eco32.toml`) at each grade, with the own checks and the mask comparison against release 3.1 |
| `make eco32-bench` | release 3.2's bench on the patched copy, the settings-differ check on it, its reset check, and the reset skew check (`tests/reset_skew` in the patch) with its planted bypass |
| `make eco32-reports`, `make eco32-picture` | release 3.2's spares and rerouted nets, and the picture of its spares and changed nets |
| `make views-eco32` | release 3.2's views from the ECO's database, in `build/views-eco32` |
| `make offset-report` | after both grades' sign-offs of release 3.2: the worst slack between core_clk and cfg_clk in each direction at SS and FF |
| `make masks31` | the digest of release 3.1's GDS (`signoff/release-3.1.masks`), the reference of release 3.2's mask comparison |
| `make mask-selftest` | the mask comparison on planted GDS files |

The project's own checks in `make signoff` are `clock_trunk` (insertion, skew, memory clock rule, gate enables,
trunk layers), `scan_shift`, `slvt_share`, `idle_power` (with the full and idle limits at 889 ps),
`power_breakdown` (a report by class, threshold voltage and region, which fails when its classes do not add up
to the total), `reset_x`, `spare_cells` on the final database and the floorplan rules with their bad cases.
`make signoff-eco32` adds `mask_compare`, which checks release 3.1's GDS against its committed digest
(`signoff/release-3.1.masks`) and fails when the ECO changes any layer but M1 to M4 and V1 to V3.

Release 3.2 no longer needs some targets of earlier releases, and they run at commit 7cf3c85: the functional
ECO (`make eco`, with `eco/functional_eco.py`, `eco_route.tcl`, `eco_fill.tcl` and `eco_slew.tcl`), and release
3.1's own sign-off, bench, reports and views (`make signoff-eco31`, `signoff-eco31-1g2`, `eco31-bench`,
`eco31-reports`, `views-eco31`, with `signoff/goethite_eye_eco31.toml`, `eco/design31.json`, `eco/faults/`,
`signoff/release-3.0.masks`, `eco/leaf_report.py` and `eco/slack_moves.py`). Their files stay in the tree.
Two reports for the run records are run by hand with `openroad`: `flow/slack_histogram.tcl` (endpoints per
slack bin) and `flow/memory_timing.tcl` (setup and hold at the memory pins), each configured by its
environment variables.

The layout is built once, for 1.2 GHz, and signed off at both speed grades. `make signoff` and
`make signoff-1g2` judge the same database and differ only in the core period that they give the functional
SDC. The grade's clock limits (core_clk 0.833 ns, cfg_clk 1.666 ns), its power workload at 833 ps and the
release's setup and hold goals are in `signoff/grade-1g2.limits.toml` and `signoff/grade.limits.toml`, and
every other limit is the specification's. Run both before `make views`, because each grade's clock report
reads the parasitics of its own sign-off. By hand, the sign-off at the faster grade is

    signoff run signoff/goethite_eye.toml -D grade=-1g2 -D core_period_ps=833 --out build/signoff/goethite_eye-1g2

and the own checks that depend on the period take it as an argument (`--core-period-ps`). The flow reads
`CORE_PERIOD_PS` from `flow/config.mk` (833). A different value in the environment or on the `make` command
line rebuilds every stage.

`build/` may be a link to a cache folder. A stage runs again when the content of its inputs changes
(`flow/stamp.py`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the macro models |
| `model/` | the Python reference model |
| `tests/` | unit benches, survivor proofs (`tests/formal/`), the commit stage guard (`tests/guard/`), the settings-differ check (`tests/settings/`), planted faults of the stop-on-full logic and the settings compare (`tests/faults/`), generated directed cases (`tests/cases/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow on ORFS, with Python reports |
| `signoff/` | the sign-off configuration (`goethite_eye.toml`), the grades' limits, the locked limits, the pending list and the project's own checks |
| `eco/` | the ECO scripts and their Makefile (functional and metal-only), each release's patch, pad list, design description and planted faults (`faults/` for release 3.1, `faults32/` for 3.2), release 3.2's patch plan, merged-register and avoid lists, and the view comparison |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
