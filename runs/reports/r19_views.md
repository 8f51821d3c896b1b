# r19 hand-off views of release 3.1

Written by `make views-eco31` from the metal-only ECO's database of the release run r19 (clean clone of commit
f2b9f27), with the parasitics of its two sign-off runs, after `make views` had written release 3.0's views
from the rebuilt release 3.0 of the same run. `make views-compare VIEWS_BEFORE=build/views
VIEWS_AFTER=build/views-eco31` compared them in the run and passed; the arc listing below comes from
`eco/compare_views.py` of commit a43bb4e, which adds the listing and nothing else, run again on the same two
folders.

```
Goethite-EYE hand-off views from /work/release31/build/eco31/flow/results/6_final.odb
Checkout: commit f2b9f27
Written in 845 s

goethite_eye.gds                   69259630 bytes
goethite_eye.lef                      65156 bytes
goethite_eye.v                     12896286 bytes
goethite_eye_nofill.v               6652179 bytes
goethite_eye.spef                  78295988 bytes
goethite_eye_shift.sdc                97204 bytes
goethite_eye_func.sdc                341681 bytes
goethite_eye_ss.lib                  316216 bytes
goethite_eye_ff.lib                  315200 bytes
goethite_eye_clock.md                 10416 bytes
goethite_eye_sdc_check.md              1813 bytes
goethite_eye_model_check.md           11717 bytes
goethite_eye_1g2_func.sdc            341681 bytes
goethite_eye_1g2_ss.lib              316220 bytes
goethite_eye_1g2_ff.lib              315204 bytes
goethite_eye_1g2_clock.md              6977 bytes
goethite_eye_1g2_sdc_check.md          1100 bytes
goethite_eye_1g2_model_check.md        11715 bytes
goethite_eye_lef_check.txt              520 bytes
```

## Checks of the views

- Functional SDC of both grades and the shift SDC resolved at SS and read back without the sign-off helper:
  every port and endpoint agrees within 0.1 ps (0.0000 ps at every group); the copy with the first record input
  budget 1 ps short fails, as it must.
- SS and FF models of both grades against the flat block: every judged figure agrees within 3 ps; the crossed
  corners fail, as they must.
- Both clock reports: every limit is met.
- Worst AXI4-Lite port setup at SS: +147.74 ps at 889 ps and +35.74 ps at 833 ps (release 3.0 from the same run:
  +174.45 and +62.45 ps), the read address into the new read data function; hold at FF +58.63 ps (55.90).

## Abstract against the GDS
```
reading /work/release31/build/views-eco31/goethite_eye.lef and /work/release31/build/views-eco31/goethite_eye.gds
PASS  outline 215.46 x 109.89 um matches the layout's die area
PASS  401 signal pins and 2 supply pins: 459 shapes lie on the layout's pin shapes, on the same layer, with their labels
PASS  VDD (power) has 29 straps on M8 and M9
PASS  VSS (ground) has 29 straps on M8 and M9
PASS  obstructions cover the whole outline on M1 to M9, the highest metal in the layout
lef_check: the abstract matches the layout
```

## Against release 3.0's views

### Abstract

| Item | Earlier | This release |
|---|---|---|
| Size (um) | 215.46 x 109.89 | 215.46 x 109.89 |
| Pins | 403 | 403 |
| Pins with the same direction, use, layer and shapes | | 403 |

### Timing models

| View | Pins | Arcs | Arcs changed | Largest change (ps) | Arc |
|---|---|---|---|---|---|
| goethite_eye_ss.lib | 403 | 556 | 134 | 25.27 | s_axil_araddr[3] from cfg_clk (setup_rising) |
| goethite_eye_ff.lib | 403 | 556 | 133 | 11.95 | s_axil_araddr[3] from cfg_clk (setup_rising) |
| goethite_eye_1g2_ss.lib | 403 | 556 | 134 | 25.27 | s_axil_araddr[3] from cfg_clk (setup_rising) |
| goethite_eye_1g2_ff.lib | 403 | 556 | 133 | 11.95 | s_axil_araddr[3] from cfg_clk (setup_rising) |

### Arcs that moved

Each row counts the arcs of one bus, clock and type whose tables changed, with the smallest and
largest of their largest changes (new less old, ps).

#### goethite_eye_ss.lib

| Pin | Related | Type | Arcs | Smallest (ps) | Largest (ps) |
|---|---|---|---|---|---|
| s_axil_araddr[*] | cfg_clk | setup_rising | 8 | +24.31 | +25.27 |
| s_axil_araddr[*] | cfg_clk | hold_rising | 8 | +0.13 | -4.10 |
| s_axil_wdata[*] | cfg_clk | hold_rising | 16 | -0.00 | -3.50 |
| s_axil_wdata[*] | cfg_clk | setup_rising | 16 | -0.01 | +3.43 |
| cfg_clk |  | max_clock_tree_path | 1 | +1.72 | +1.72 |
| scan_in[*] | cfg_clk | setup_rising | 1 | +1.44 | +1.44 |
| s_axil_rdata[*] | cfg_clk | rising_edge | 32 | +0.01 | +1.14 |
| s_axil_wvalid | cfg_clk | setup_rising | 1 | +0.59 | +0.59 |
| s_axil_wready | cfg_clk | rising_edge | 1 | +0.58 | +0.58 |
| s_axil_awready | cfg_clk | rising_edge | 1 | +0.58 | +0.58 |
| s_axil_arready | cfg_clk | rising_edge | 1 | +0.54 | +0.54 |
| s_axil_awvalid | cfg_clk | setup_rising | 1 | +0.38 | +0.38 |
| cfg_irq | cfg_clk | rising_edge | 1 | +0.16 | +0.16 |
| s_axil_awaddr[*] | cfg_clk | setup_rising | 8 | -0.01 | +0.14 |
| s_axil_awaddr[*] | cfg_clk | hold_rising | 8 | +0.01 | -0.14 |
| scan_out[*] | cfg_clk | rising_edge | 1 | +0.11 | +0.11 |
| s_axil_rvalid | cfg_clk | rising_edge | 1 | +0.10 | +0.10 |
| s_axil_rready | cfg_clk | hold_rising | 1 | +0.10 | +0.10 |
| s_axil_rready | cfg_clk | setup_rising | 1 | -0.09 | -0.09 |
| s_axil_bresp[*] | cfg_clk | rising_edge | 1 | +0.09 | +0.09 |
| s_axil_bvalid | cfg_clk | rising_edge | 1 | +0.09 | +0.09 |
| s_axil_bready | cfg_clk | hold_rising | 1 | +0.08 | +0.08 |
| s_axil_bready | cfg_clk | setup_rising | 1 | -0.08 | -0.08 |
| s_axil_arvalid | cfg_clk | hold_rising | 1 | +0.08 | +0.08 |
| core_rst_n | core_clk | setup_rising | 1 | -0.05 | -0.05 |
| cfg_clk |  | min_clock_tree_path | 1 | +0.05 | +0.05 |
| core_rst_n | cfg_clk | setup_rising | 1 | -0.03 | -0.03 |
| trig_stop | core_clk | setup_rising | 1 | -0.02 | -0.02 |
| trig_stop | core_clk | hold_rising | 1 | +0.02 | +0.02 |
| s_axil_wstrb[*] | cfg_clk | hold_rising | 2 | +0.02 | +0.02 |
| s_axil_wvalid | cfg_clk | hold_rising | 1 | +0.02 | +0.02 |
| s_axil_awvalid | cfg_clk | hold_rising | 1 | -0.01 | -0.01 |
| cfg_rst_n | cfg_clk | setup_rising | 1 | +0.01 | +0.01 |
| s_axil_rresp[*] | cfg_clk | rising_edge | 1 | +0.01 | +0.01 |
| s_axil_arvalid | cfg_clk | setup_rising | 1 | +0.01 | +0.01 |
| rec_sample[*] | core_clk | setup_rising | 2 | -0.01 | -0.01 |
| scan_in[*] | core_clk | setup_rising | 1 | -0.01 | -0.01 |
| s_axil_wstrb[*] | cfg_clk | setup_rising | 2 | -0.01 | -0.01 |
| cfg_rst_n | core_clk | setup_rising | 1 | -0.01 | -0.01 |
| rec_sample[*] | core_clk | hold_rising | 2 | +0.00 | +0.01 |
| m_axis_tready | rd_clk | setup_rising | 1 | +0.00 | +0.00 |

#### goethite_eye_ff.lib

| Pin | Related | Type | Arcs | Smallest (ps) | Largest (ps) |
|---|---|---|---|---|---|
| s_axil_araddr[*] | cfg_clk | setup_rising | 8 | +11.63 | +11.95 |
| s_axil_araddr[*] | cfg_clk | hold_rising | 8 | +0.09 | -2.95 |
| s_axil_wdata[*] | cfg_clk | hold_rising | 16 | +0.00 | -1.53 |
| s_axil_wdata[*] | cfg_clk | setup_rising | 16 | +0.00 | +1.41 |
| cfg_clk |  | max_clock_tree_path | 1 | +1.34 | +1.34 |
| scan_in[*] | cfg_clk | setup_rising | 1 | +1.03 | +1.03 |
| s_axil_rdata[*] | cfg_clk | rising_edge | 32 | +0.01 | +0.56 |
| s_axil_wvalid | cfg_clk | setup_rising | 1 | +0.27 | +0.27 |
| s_axil_wready | cfg_clk | rising_edge | 1 | +0.27 | +0.27 |
| s_axil_awready | cfg_clk | rising_edge | 1 | +0.27 | +0.27 |
| s_axil_arready | cfg_clk | rising_edge | 1 | +0.26 | +0.26 |
| s_axil_awvalid | cfg_clk | setup_rising | 1 | +0.16 | +0.16 |
| cfg_irq | cfg_clk | rising_edge | 1 | +0.09 | +0.09 |
| s_axil_rready | cfg_clk | hold_rising | 1 | +0.08 | +0.08 |
| scan_out[*] | cfg_clk | rising_edge | 1 | +0.08 | +0.08 |
| s_axil_rvalid | cfg_clk | rising_edge | 1 | +0.06 | +0.06 |
| s_axil_awaddr[*] | cfg_clk | setup_rising | 8 | +0.01 | +0.06 |
| s_axil_awaddr[*] | cfg_clk | hold_rising | 8 | +0.01 | -0.06 |
| s_axil_rready | cfg_clk | setup_rising | 1 | -0.06 | -0.06 |
| s_axil_bready | cfg_clk | hold_rising | 1 | +0.05 | +0.05 |
| s_axil_arvalid | cfg_clk | hold_rising | 1 | +0.05 | +0.05 |
| core_rst_n | core_clk | setup_rising | 1 | -0.04 | -0.04 |
| s_axil_bvalid | cfg_clk | rising_edge | 1 | +0.04 | +0.04 |
| s_axil_bresp[*] | cfg_clk | rising_edge | 1 | +0.04 | +0.04 |
| s_axil_bready | cfg_clk | setup_rising | 1 | -0.04 | -0.04 |
| cfg_rst_n | core_clk | setup_rising | 1 | -0.04 | -0.04 |
| core_rst_n | cfg_clk | setup_rising | 1 | -0.01 | -0.01 |
| trig_stop | core_clk | setup_rising | 1 | -0.01 | -0.01 |
| trig_stop | core_clk | hold_rising | 1 | +0.01 | +0.01 |
| s_axil_wvalid | cfg_clk | hold_rising | 1 | +0.01 | +0.01 |
| s_axil_wstrb[*] | cfg_clk | hold_rising | 2 | +0.01 | +0.01 |
| s_axil_rresp[*] | cfg_clk | rising_edge | 1 | +0.01 | +0.01 |
| s_axil_wstrb[*] | cfg_clk | setup_rising | 2 | -0.01 | -0.01 |
| cfg_rst_n | cfg_clk | setup_rising | 1 | -0.01 | -0.01 |
| rec_sample[*] | core_clk | hold_rising | 2 | +0.00 | +0.00 |
| s_axil_awvalid | cfg_clk | hold_rising | 1 | -0.00 | -0.00 |
| rec_sample[*] | core_clk | setup_rising | 2 | -0.00 | -0.00 |
| s_axil_arvalid | cfg_clk | setup_rising | 1 | +0.00 | +0.00 |
| scan_in[*] | core_clk | setup_rising | 1 | -0.00 | -0.00 |
| cfg_clk |  | min_clock_tree_path | 1 | +0.00 | +0.00 |

#### goethite_eye_1g2_ss.lib and goethite_eye_1g2_ff.lib

The same rows as goethite_eye_ss.lib and goethite_eye_ff.lib, value for value.

### Constraints

| View | Lines | Lines changed | Of them only in the reference pin |
|---|---|---|---|
| goethite_eye_func.sdc | 3839 | 460 | 460 |
| goethite_eye_1g2_func.sdc | 3839 | 460 | 460 |
| goethite_eye_shift.sdc | 1426 | 64 | 64 |

### Result

PASS: same size and pins, constraints the same but for reference pins, arcs reported
