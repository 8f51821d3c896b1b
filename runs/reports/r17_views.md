# r17 hand-off views

Written by `make views NUM_CORES=4 -o final -o eco` from the ECO's database of run r17, then compared with release 2.1's views (r16) by `make views-compare`.

```
Goethite-EYE hand-off views from /work/release17/build/eco/flow/results/6_final.odb
Checkout: commit b6b879e with local changes
Written in 743 s

goethite_eye.gds                   69993368 bytes
goethite_eye.lef                      65156 bytes
goethite_eye.v                     13038984 bytes
goethite_eye_nofill.v               6702309 bytes
goethite_eye.spef                  80035654 bytes
goethite_eye_shift.sdc                97780 bytes
goethite_eye_func.sdc                342013 bytes
goethite_eye_ss.lib                  316239 bytes
goethite_eye_ff.lib                  315135 bytes
goethite_eye_clock.md                  9130 bytes
goethite_eye_sdc_check.md              1811 bytes
goethite_eye_model_check.md           11724 bytes
goethite_eye_1g2_func.sdc            342013 bytes
goethite_eye_1g2_ss.lib              316243 bytes
goethite_eye_1g2_ff.lib              315139 bytes
goethite_eye_1g2_clock.md              6299 bytes
goethite_eye_1g2_sdc_check.md          1098 bytes
goethite_eye_1g2_model_check.md        11722 bytes
goethite_eye_lef_check.txt              508 bytes
```

The local change of the checkout is `runs/signoff.csv`, which the two recorded sign-offs had written.

## Checks of the views

- Functional and shift SDC of the 1.125 GHz grade, and the functional SDC of the 1.2 GHz grade, resolved and
  read back without the sign-off helper: every port and endpoint agrees within 0.1 ps; the copy with the first
  record input budget 1 ps short fails, as it must.
- SS and FF models of both grades against the flat block: every judged figure agrees within 3 ps.
- Both clock reports meet every limit.

## Abstract against the GDS
```
reading /work/release17/build/views/goethite_eye.lef and /work/release17/build/views/goethite_eye.gds
PASS  outline 215.46 x 109.89 um matches the layout's die area
PASS  401 signal pins and 2 supply pins: 459 shapes lie on the layout's pin shapes, on the same layer, with their labels
PASS  VDD (power) has 29 straps on M8 and M9
PASS  VSS (ground) has 29 straps on M8 and M9
PASS  obstructions cover the whole outline on M1 to M9, the highest metal in the layout
lef_check: the abstract matches the layout
```


Earlier release: /var/cache/goethite/release16_build/views
This release: /work/release17/build/views

### Abstract

| Item | Earlier | This release |
|---|---|---|
| Size (um) | 215.46 x 109.89 | 215.46 x 109.89 |
| Pins | 403 | 403 |
| Pins with the same direction, use, layer and shapes | | 403 |

### Timing models

| View | Pins | Arcs | Arcs changed | Largest change (ps) | Arc |
|---|---|---|---|---|---|
| goethite_eye_ss.lib | 403 | 556 | 556 | 82.30 | s_axil_araddr[1] from cfg_clk (setup_rising) |
| goethite_eye_ff.lib | 403 | 556 | 556 | 33.51 | scan_out[14] from cfg_clk (rising_edge) |
| goethite_eye_1g2_ss.lib | 403 | 556 | 556 | 82.30 | s_axil_araddr[1] from cfg_clk (setup_rising) |
| goethite_eye_1g2_ff.lib | 403 | 556 | 556 | 33.51 | scan_out[14] from cfg_clk (rising_edge) |

### Constraints

| View | Lines | Lines changed | Of them only in the reference pin |
|---|---|---|---|
| goethite_eye_func.sdc | 3839 | 722 | 722 |
| goethite_eye_1g2_func.sdc | 3839 | 722 | 722 |
| goethite_eye_shift.sdc | 1426 | 64 | 64 |

### Result

PASS: same size and pins, constraints the same but for reference pins, arcs reported
