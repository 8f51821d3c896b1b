# r19 clock leaves with new sinks

`make eco31-reports` (eco/leaf_report.py) on the release run's databases and sign-off folders, at 889 ps; the 833 ps report (`leaves-1g2.md`) gives the same figures.

Netlist `build/eco31/flow/results/6_final.v`, arrivals from `build/signoff` and `build/signoff/clock_trunk-eco31` (clock_trunk, func), hold from `build/signoff/goethite_eye` and `build/signoff/goethite_eye-eco31` (sign-off, FF).

## SS

| Leaf | New sink | Sinks | Late arrival of the other sinks, before | After | New sink, late | Spread on the leaf, after |
|---|---|---:|---|---|---:|---:|
| `clknet_2_2__leaf_u_csr.settings_clk` | `spare_csr2_12` | 13 | 301.5 to 301.8 | 302.1 to 303.4 | 303.6 | 1.6 |
| `clknet_leaf_1_clock_control_net7752` | `spare_stop2_12` | 16 | 317.9 to 318.5 | 320.0 to 320.7 | 321.1 | 1.1 |

## FF

| Leaf | New sink | Sinks | Late arrival of the other sinks, before | After | New sink, late | Spread on the leaf, after |
|---|---|---:|---|---|---:|---:|
| `clknet_2_2__leaf_u_csr.settings_clk` | `spare_csr2_12` | 13 | 164.4 to 164.7 | 164.6 to 166.0 | 166.2 | 1.6 |
| `clknet_leaf_1_clock_control_net7752` | `spare_stop2_12` | 16 | 186.5 to 187.2 | 187.5 to 188.3 | 188.7 | 1.1 |

## Hold at FF on the leaves' registers

| Mode | Leaf | Worst hold before | After |
|---|---|---:|---:|
| func | `clknet_2_2__leaf_u_csr.settings_clk` | 29.6 ps | 27.8 ps |
| func | `clknet_leaf_1_clock_control_net7752` | 20.0 ps | 19.7 ps |
| shift | `clknet_2_2__leaf_u_csr.settings_clk` | 29.6 ps | 27.8 ps |
| shift | `clknet_leaf_1_clock_control_net7752` | 20.0 ps | 19.7 ps |
