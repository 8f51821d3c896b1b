# Clock latency and skew per region

The figures are the propagated clock arrivals at every register and memory clock pin of `build/flow/results/6_final.odb`, measured from the clock port with its driving cell, midway between the early and late derates, from routed parasitics. One corner is loaded at a time. The limits are 350 ps of core_clk insertion, 80 ps of skew over all regions and the control branch, a memory lead of 20 ps at the slow corner, and 25 ps between the cfg_clk and core_clk means.

### Slow corner, func mode

| Group | Sinks | Memories | Min (ps) | Mean (ps) | Max (ps) | Spread (ps) | Gate input (ps) |
|---|---|---|---|---|---|---|---|
| front_west | 210 | 0 | 287.3 | 298.5 | 304.2 | 16.8 | 166.7 |
| front_east | 192 | 0 | 299.3 | 302.9 | 307.6 | 8.3 | 181.2 |
| bank0 | 625 | 8 | 273.6 | 284.0 | 316.1 | 42.5 | 125.2 |
| bank1 | 625 | 8 | 293.4 | 298.4 | 325.6 | 32.2 | 143.0 |
| bank2 | 625 | 8 | 288.2 | 298.0 | 327.6 | 39.4 | 134.7 |
| bank3 | 625 | 8 | 291.0 | 302.1 | 338.1 | 47.2 | 136.7 |
| mean | 1084 | 16 | 278.8 | 287.6 | 317.6 | 38.8 | 93.3 |
| readout | 1246 | 0 | 288.4 | 293.6 | 301.2 | 12.8 | 145.8 |
| control | 337 | 0 | 290.4 | 297.3 | 323.1 | 32.7 | - |
| cfg_clk domain | 114 | 0 | 293.1 | 298.7 | 301.0 | 8.0 | - |
| rd_clk domain | 147 | 0 | 275.3 | 277.8 | 287.7 | 12.4 | - |

core_clk over 5569 register and memory clock pins: insertion 273.6 to 338.1 ps (mean 294.1, late 365.1), skew 64.6 ps, region means within 18.8 ps.
Earliest `g_bank[3].u_bank.u_binner.bin[4]$_SDFF_PP0_/CLK` (bank0), latest `g_bank[14].u_bank.u_ram.u_macro/rclk` (bank3).

Memory clock lead over their driving registers: worst -15.0 ps at `g_bank[3].u_bank.u_ram.u_macro/wclk` (memory 309.4 ps, drivers 273.6 to 294.4 ps), least -31.6 ps.
cfg_clk mean leaf arrival lies +4.7 ps from the core_clk mean.
Gate enables: worst setup slack 380.2 ps, worst hold slack 256.5 ps over 8 gates.
Worst slack over every path: setup 31.8 ps, hold 35.5 ps.
| bank2 | 625 | 8 | 163.1 | 170.5 | 187.7 | 24.6 | 74.5 |
| bank3 | 625 | 8 | 167.0 | 174.7 | 197.4 | 30.4 | 75.9 |
| mean | 1084 | 16 | 154.0 | 159.3 | 176.6 | 22.6 | 51.5 |
| readout | 1246 | 0 | 157.7 | 162.1 | 168.2 | 10.6 | 78.9 |
| control | 337 | 0 | 167.9 | 173.9 | 192.9 | 25.0 | - |
| cfg_clk domain | 114 | 0 | 163.4 | 164.7 | 165.6 | 2.2 | - |
| rd_clk domain | 147 | 0 | 151.2 | 153.3 | 161.3 | 10.1 | - |

core_clk over 5569 register and memory clock pins: insertion 154.0 to 197.4 ps (mean 165.9, late 212.3), skew 43.4 ps, region means within 15.4 ps.
Earliest `u_mean.samples_write[56]$_DFF_P_/CLK` (mean), latest `g_bank[14].u_bank.u_ram.u_macro/rclk` (bank3).

Memory clock lead over their driving registers: worst -4.7 ps at `g_bank[8].u_bank.u_ram.u_macro/wclk` (memory 186.8 ps, drivers 163.8 to 182.1 ps), least -18.3 ps.
cfg_clk mean leaf arrival lies -1.2 ps from the core_clk mean.
Gate enables: worst setup slack 619.4 ps, worst hold slack 137.7 ps over 8 gates.
Worst slack over every path: setup 300.8 ps, hold 5.0 ps.

