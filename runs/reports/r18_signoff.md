# r18 sign-off excerpts

Release 3.0, from `make signoff SIGNOFF_FLAGS=--record` on a clean clone with an empty build folder (flow inputs of commit aaa3a50), `make signoff-1g2` on the same database, and `signoff run --release` at each grade.

## 1.125 GHz (889 ps)
```
N/A   rebuilt      no [[rebuilt]] view is listed
N/A   frozen       the configuration freezes nothing
PASS  lock         3 of 3 items passed, 0 s
N/A   antenna      the kit has no antenna rules
PASS  placement    4 of 4 items passed, 23 s
PASS  size         2 of 2 items passed, 32 s
PASS  structure    7 of 7 items passed, 34 s
PASS  grid         7 of 7 items passed, 37 s
PASS  design       14 of 14 items passed, 41 s
PASS  crossings    7 of 7 items passed, 75 s
PASS  macros       11 of 11 items passed, 78 s
PASS  equiv        6 of 6 items passed, 84 s
PASS  bench        17 of 17 items passed, 86 s
PASS  parasitics   3 of 3 items passed, 87 s
PASS  electrical   13 of 13 items passed, 88 s
PASS  slack        42 of 42 items passed, 89 s
PASS  corners      11 of 11 items passed, 90 s
PASS  coverage     3 of 3 items passed, 92 s
PASS  lvs          7 of 7 items passed, 172 s
PASS  clocks       16 of 16 items passed, 246 s
PASS  constrained  19 of 19 items passed, 247 s
PASS  sdc          22 of 22 items passed, 247 s
PASS  exceptions   3 of 3 items passed, 247 s
PASS  routing      5 of 5 items passed, 265 s
PASS  power        5 of 5 items passed, 279 s
PASS  rtl          6 of 6 items passed, 307 s
PASS  mutants      2 of 2 items passed, 324 s
PASS  gatesim      24 of 24 items passed, 325 s
PASS  drc          3 of 3 items passed, 340 s
PASS  ir           2 of 2 items passed, 365 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        5 of 5 items passed, 0 s
PASS  faults       4 of 4 items passed, 63 s
N/A   record       18 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS goethite_eye: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
```

## 1.2 GHz (833 ps)
```
SIGNOFF PASS goethite_eye-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
```

## Release bars
```
SIGNOFF PASS goethite_eye: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS goethite_eye-1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
```

## Worst setup paths at SS
```
goethite_eye
  0.0813 Startpoint: m_axis_tready (input port clocked by rd_clk) | Endpoint: u_stream_out.u_gate_beat.u_cell
  0.0961 Startpoint: u_front_east.lane_sample[0][158]$_DFF_P_ | Endpoint: g_bank[7].u_bank.u_binner.product_rows[0][11]$_DFF_P_
  0.0964 Startpoint: g_bank[5].u_bank.hit_newer$_SDFF_PP0_ | Endpoint: g_bank[5].u_bank.commit_word[20]$_SDFFCE_PP0P_
goethite_eye-1g2
  0.0401 Startpoint: u_front_east.lane_sample[0][158]$_DFF_P_ | Endpoint: g_bank[7].u_bank.u_binner.product_rows[0][11]$_DFF_P_
  0.0404 Startpoint: g_bank[5].u_bank.hit_newer$_SDFF_PP0_ | Endpoint: g_bank[5].u_bank.commit_word[20]$_SDFFCE_PP0P_
  0.0406 Startpoint: g_bank[14].u_bank.hit_older$_SDFF_PP0_ | Endpoint: g_bank[14].u_bank.commit_word[3]$_SDFFCE_PP0P_
```

## Worst hold paths at FF (889 ps, func; shift gives the same four)
```
0.0110 Startpoint: u_mean.commit_row[325]$_SDFFCE_PP0P_ | Endpoint: u_readout.mean_pair[23]$_DFF_P_
0.0133 Startpoint: u_front_east.lane_sample[0][63]$_DFF_P_ | Endpoint: u_front_east.lane_sample[0][119]$_DFF_P_
0.0135 Startpoint: u_mean.commit_row[329]$_SDFFCE_PP0P_ | Endpoint: u_mean.commit_row[328]$_SDFFCE_PP0P_
0.0137 Startpoint: g_bank[4].u_bank.commit_word[13]$_SDFFCE_PP0P_ | Endpoint: g_bank[4].u_bank.older_word[13]$_DFF_P_
```

## Global route congestion
```
M6              393183         43890           11.16%             0 /  0 /  0
M7              343753          1057            0.31%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          2730236        492228           18.03%             0 /  0 /  0
```

## Clock latency at SS, func (889 ps)


| Group | Sinks | Memories | Min (ps) | Mean (ps) | Max (ps) | Spread (ps) | Gate input (ps) |
|---|---|---|---|---|---|---|---|
| front_west | 210 | 0 | 283.4 | 288.0 | 291.9 | 8.5 | 152.8 |
| front_east | 192 | 0 | 278.3 | 282.3 | 286.9 | 8.6 | 162.7 |
| bank0 | 978 | 8 | 267.3 | 297.8 | 309.8 | 42.5 | 129.3 |
| bank1 | 978 | 8 | 267.4 | 284.5 | 299.6 | 32.2 | 127.5 |
| bank2 | 978 | 8 | 253.2 | 279.7 | 300.9 | 47.7 | 116.5 |
| bank3 | 978 | 8 | 297.4 | 311.9 | 325.5 | 28.1 | 117.4 |
| mean | 1606 | 16 | 262.9 | 294.9 | 309.9 | 46.9 | 93.6 |
| readout | 1246 | 0 | 282.0 | 286.6 | 291.9 | 9.9 | 148.0 |
| control | 341 | 0 | 279.9 | 291.6 | 305.4 | 25.5 | - |
| cfg_clk domain | 117 | 0 | 270.9 | 278.0 | 280.9 | 9.9 | - |
| rd_clk domain | 147 | 0 | 272.4 | 275.6 | 284.9 | 12.6 | - |

core_clk over 7507 register and memory clock pins: insertion 253.2 to 325.5 ps (mean 292.1, late 352.6), skew 72.3 ps, region means within 32.2 ps.
Earliest `g_bank[11].u_bank.u_ram.u_macro/wclk` (bank2), latest `g_bank[12].u_bank.commit_word[21]$_SDFFCE_PP0P_/CLK` (bank3).

Memory clock lead over their earliest driving register: most 27.0 ps at `u_mean.g_ram[6].u_ram.u_macro/rclk` (memory 262.9 ps, drivers 289.9 to 302.6 ps), least 3.0 ps.
Memory clock after their earliest driving register: worst -3.0 ps at `g_bank[12].u_bank.u_ram.u_macro/rclk` (memory 301.6 ps, earliest driver 304.6 ps), 0 of 48 pins later than their earliest driver.
Memory inputs with hold delay: 0 of 3440 data, address and enable pins, 0 delay cells and hold buffers in all.

At FF:
```
core_clk over 7507 register and memory clock pins: insertion 140.0 to 193.8 ps (mean 165.1, late 208.6), skew 53.8 ps, region means within 23.9 ps.
Memory clock after their earliest driving register: worst -1.8 ps at `g_bank[8].u_bank.u_ram.u_macro/rclk` (memory 154.1 ps, earliest driver 156.0 ps), 0 of 48 pins later than their earliest driver.
```

## Own checks

Where a check runs at both grades, its 889 ps line comes first.
```
floorplan_rules: every rule met
idle_power: PASS idle_power_pct 6.87 (idle 1.5033 mW, full 21.8936 mW, limit 15, core_clk at 833 ps)
idle_power: PASS idle_power_pct 6.97 (idle 1.4316 mW, full 20.5333 mW, limit 15, core_clk at 889 ps) full_mw 20.5333 (limit 21.79) idle_mw 1.4316 (limit 2.06)
ok    spare cells 728 are 1.35% of 54028 placed instances without taps and fill (at least 1%, ties and 0 spares in use left out)
ok    spare cells 728 are 1.48% of 49114 placed instances without taps and fill (at least 1%, ties and 0 spares in use left out)
power_breakdown: full: clock 6.1631, registers 9.0740, hold 0.1755, buffers 2.0839, logic 3.0386, physical 0.0000, memories 148.3355 mW
power_breakdown: full: clock 6.5709, registers 9.6784, hold 0.1873, buffers 2.2229, logic 3.2352, physical 0.0000, memories 158.0996 mW
power_breakdown: idle: clock 0.6570, registers 0.5215, hold 0.0333, buffers 0.0775, logic 0.1419, physical 0.0000, memories 3.0936 mW
power_breakdown: idle: clock 0.6932, registers 0.5506, hold 0.0355, buffers 0.0814, logic 0.1423, physical 0.0000, memories 3.0936 mW
reset_x PASS
scan_shift: PASS
slvt_share: PASS slvt_share_pct 0.87 (limit 15)
spare_cells: every rule met
```
