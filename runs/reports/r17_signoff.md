# r17 sign-off excerpts

Release 2.2, the ECO's database, from `make signoff` and `make signoff-1g2` at commit b6b879e, and `signoff run --release` at each grade on the same database.

## 1.125 GHz (889 ps)
```
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  lock         2 of 2 items passed, 0 s
N/A   antenna      the kit has no antenna rules
PASS  placement    4 of 4 items passed, 37 s
PASS  grid         7 of 7 items passed, 52 s
PASS  size         2 of 2 items passed, 61 s
PASS  structure    7 of 7 items passed, 71 s
PASS  macros       11 of 11 items passed, 100 s
PASS  parasitics   3 of 3 items passed, 115 s
PASS  electrical   13 of 13 items passed, 117 s
PASS  bench        17 of 17 items passed, 121 s
PASS  slack        42 of 42 items passed, 123 s
PASS  crossings    7 of 7 items passed, 130 s
PASS  corners      11 of 11 items passed, 132 s
PASS  equiv        6 of 6 items passed, 149 s
PASS  design       14 of 14 items passed, 150 s
PASS  frozen       7 of 7 items passed, 176 s
PASS  coverage     3 of 3 items passed, 176 s
PASS  lvs          7 of 7 items passed, 264 s
PASS  clocks       16 of 16 items passed, 300 s
PASS  exceptions   3 of 3 items passed, 300 s
PASS  sdc          22 of 22 items passed, 301 s
PASS  constrained  19 of 19 items passed, 301 s
PASS  routing      5 of 5 items passed, 372 s
PASS  mutants      2 of 2 items passed, 377 s
PASS  gatesim      24 of 24 items passed, 405 s
PASS  rtl          6 of 6 items passed, 418 s
PASS  power        5 of 5 items passed, 418 s
PASS  drc          3 of 3 items passed, 438 s
PASS  ir           2 of 2 items passed, 484 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
PASS  faults       4 of 4 items passed, 130 s
N/A   record       18 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS goethite_eye-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
```

## 1.2 GHz (833 ps)
```
SIGNOFF PASS goethite_eye-eco-1g2: 30 passed; not applicable: antenna, rebuilt, levels, record
```

## Release bars
```
SIGNOFF PASS goethite_eye-eco: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS goethite_eye-eco-1g2: 31 passed; not applicable: antenna, rebuilt, levels
```

## Worst setup paths at SS
```
goethite_eye-eco
  0.0660 Startpoint: m_axis_tready (input port clocked by rd_clk) | Endpoint: u_stream_out.u_gate_beat.u_cell
  0.0811 Startpoint: u_readout.tag[2][4]$_SDFF_PP0_ | Endpoint: u_readout.g_region_drain[2].word[61]$_DFF_P_
  0.0833 Startpoint: u_mean.g_ram[0].u_ram.u_macro | Endpoint: u_mean.commit_wen$_SDFF_PP0_
goethite_eye-eco-1g2
  0.0251 Startpoint: u_readout.tag[2][4]$_SDFF_PP0_ | Endpoint: u_readout.g_region_drain[2].word[61]$_DFF_P_
  0.0273 Startpoint: u_mean.g_ram[0].u_ram.u_macro | Endpoint: u_mean.commit_wen$_SDFF_PP0_
  0.0275 Startpoint: u_readout.tag[2][4]$_SDFF_PP0_ | Endpoint: u_readout.g_region_drain[2].word[45]$_DFF_P_
```

## Worst hold paths at FF (889 ps)
```
0.0057 Startpoint: u_stream_fifo.write_gray[3]$_SDFFE_PP0P_ | Endpoint: u_readout.claim_pointer[3]$_SDFFE_PP0P_
0.0058 Startpoint: g_bank[14].u_bank.saturated$_SDFF_PP0_ | Endpoint: u_readout.saturated_q[14]$_SDFF_PP0_
0.0059 Startpoint: u_readout.record_index[21]$_SDFF_PP0_ | Endpoint: u_readout.record_index[22]$_SDFF_PP0_
0.0060 Startpoint: g_bank[12].u_bank.saturated$_SDFF_PP0_ | Endpoint: u_readout.saturated_q[12]$_SDFF_PP0_
```

## Own checks
```
core_clk over 7507 register and memory clock pins: insertion 150.1 to 206.9 ps (mean 163.0, late 221.2), skew 56.8 ps, region means within 16.9 ps.
core_clk over 7507 register and memory clock pins: insertion 269.6 to 332.5 ps (mean 287.6, late 357.1), skew 62.9 ps, region means within 24.4 ps.
floorplan_rules: every rule met
idle_power: PASS idle_power_pct 10.33 (idle 2.6606 mW, full 25.7618 mW, limit 15, core_clk at 833 ps)
idle_power: PASS idle_power_pct 10.67 (idle 2.5821 mW, full 24.2070 mW, limit 15, core_clk at 889 ps)
info  placed utilization 61.61% in build/eco/flow/results/6_final.odb (cells 7365.6, memories 6367.0 um2, taps and fill left out)
ok    longest chain 535 within 15% of the core mean 532.4 (core chains 530 to 535)
reset_x PASS
scan_shift: PASS
scan_shift_tb: longest chain 535, shifting 1102 cycles
slvt_share: PASS slvt_share_pct 22.19 (limit 25)
```
