# r18 views

`make views` on the r18 database (clean clone at commit aaa3a50, with the run's `runs/signoff.csv` rows as its only local change), then `make views-compare VIEWS_BEFORE=` release 2.2's views of run r17.

```
Goethite-EYE hand-off views from /work/release18/build/flow/results/6_final.odb
Checkout: commit aaa3a50 with local changes
Written in 701 s

goethite_eye.gds                   69231068 bytes
goethite_eye.lef                      65156 bytes
goethite_eye.v                     12895601 bytes
goethite_eye_nofill.v               6651494 bytes
goethite_eye.spef                  78237633 bytes
goethite_eye_shift.sdc                97652 bytes
goethite_eye_func.sdc                340371 bytes
goethite_eye_ss.lib                  316217 bytes
goethite_eye_ff.lib                  315198 bytes
goethite_eye_clock.md                 10408 bytes
goethite_eye_sdc_check.md              1813 bytes
goethite_eye_model_check.md           11716 bytes
goethite_eye_1g2_func.sdc            340371 bytes
goethite_eye_1g2_ss.lib              316221 bytes
goethite_eye_1g2_ff.lib              315202 bytes
goethite_eye_1g2_clock.md              6970 bytes
goethite_eye_1g2_sdc_check.md          1100 bytes
goethite_eye_1g2_model_check.md        11714 bytes
goethite_eye_lef_check.txt              508 bytes
```

## Abstract

| Item | Earlier | This release |
|---|---|---|
| Size (um) | 215.46 x 109.89 | 215.46 x 109.89 |
| Pins | 403 | 403 |
| Pins with the same direction, use, layer and shapes | | 403 |

## Timing models

| View | Pins | Arcs | Arcs changed | Largest change (ps) | Arc |
|---|---|---|---|---|---|
| goethite_eye_ss.lib | 403 | 556 | 556 | 150.84 | m_axis_tdata[18] from rd_clk (rising_edge) |
| goethite_eye_ff.lib | 403 | 556 | 556 | 55.80 | scan_out[11] from core_clk (rising_edge) |
| goethite_eye_1g2_ss.lib | 403 | 556 | 556 | 150.84 | m_axis_tdata[18] from rd_clk (rising_edge) |
| goethite_eye_1g2_ff.lib | 403 | 556 | 556 | 55.80 | scan_out[11] from core_clk (rising_edge) |

## Constraints

| View | Lines | Lines changed | Of them only in the reference pin |
|---|---|---|---|
| goethite_eye_func.sdc | 3839 | 722 | 722 |
| goethite_eye_1g2_func.sdc | 3839 | 722 | 722 |
| goethite_eye_shift.sdc | 1426 | 64 | 64 |

## Result

PASS: same size and pins, constraints the same but for reference pins, arcs reported

## Clock report of the views (1.125 GHz)
```
## Result

Every limit is met.
```
