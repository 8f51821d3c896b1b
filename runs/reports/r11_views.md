# make views on r11's database (run at commit 67a4de5), flow/Makefile views

Goethite-EYE hand-off views from /work/release11/build/flow/results/6_final.odb
Checkout: commit 67a4de5 with local changes
Written in 471 s

goethite_eye.gds                   62854294 bytes
goethite_eye.lef                      65156 bytes
goethite_eye.v                     12040870 bytes
goethite_eye_nofill.v               5885814 bytes
goethite_eye.spef                  70397938 bytes
goethite_eye_func.sdc                341597 bytes
goethite_eye_shift.sdc                98164 bytes
goethite_eye_ss.lib                  316440 bytes
goethite_eye_ff.lib                  315270 bytes
goethite_eye_clock.md                  9540 bytes
goethite_eye_sdc_check.md              1772 bytes
goethite_eye_model_check.md           11728 bytes
goethite_eye_lef_check.txt              512 bytes

# Goethite-EYE SDC readback

Each mode's SDC was resolved at SS on the routed database and its parasitics, and then read
back in a session of its own without the sign-off helper. The table gives the worst slack
of each group of ports in both sessions and the largest difference at any port of the group.
Every port and every endpoint must agree within 0.1 ps.

### Func mode

| Ports | Count | Setup, project SDC (ps) | Setup, resolved SDC (ps) | Hold, project SDC (ps) | Hold, resolved SDC (ps) | Largest difference (ps) |
|---|---|---|---|---|---|---|
| record | 131 | 299.34 | 299.34 | 37.67 | 37.67 | 0.0000 |
| AXI4-Stream | 131 | 81.19 | 81.19 | 80.30 | 80.30 | 0.0000 |
| AXI4-Lite | 99 | 77.33 | 77.33 | 43.24 | 43.24 | 0.0000 |
| scan | 32 | 595.19 | 595.19 | - | - | 0.0000 |
| resets | 3 | 792.14 | 792.14 | - | - | 0.0000 |
| test controls | 2 | - | - | - | - | 0.0000 |
| clocks | 3 | 31.78 | 31.78 | 35.46 | 35.46 | 0.0000 |
| every endpoint | 29319 | 31.7766 | 31.7766 | 35.4563 | 35.4563 | 0.0000 |

Every port and endpoint agrees within 0.1 ps.

### Shift mode

| Ports | Count | Setup, project SDC (ps) | Setup, resolved SDC (ps) | Hold, project SDC (ps) | Hold, resolved SDC (ps) | Largest difference (ps) |
|---|---|---|---|---|---|---|
| record | 131 | 4799.25 | 4799.25 | - | - | 0.0000 |
| AXI4-Stream | 131 | 4626.14 | 4626.14 | - | - | 0.0000 |
| AXI4-Lite | 99 | 4349.56 | 4349.56 | - | - | 0.0000 |
| scan | 32 | 3663.06 | 3663.06 | 33.65 | 33.65 | 0.0000 |
| resets | 3 | 4276.74 | 4276.74 | - | - | 0.0000 |
| test controls | 2 | - | - | - | - | 0.0000 |
| clocks | 3 | 3675.15 | 3675.15 | 27.16 | 27.16 | 0.0000 |
| every endpoint | 29054 | 3663.0619 | 3663.0619 | 27.1624 | 27.1624 | 0.0000 |

Every port and endpoint agrees within 0.1 ps.


# Goethite-EYE timing models against the flat block

Each corner's model was placed alone in a top level and timed with the drive, loads and
clocks of the functional SDC, and the flat block was timed with the same SDC on its routed
parasitics in the same corner. Setup and hold are the requirements at an input pin and
clock to output is the arrival at an output pin, all from the clock's edge at the driver of
its port. The plain columns leave out the derates, which the models do not carry, and the
derated column applies the SDC's global derates to both. Judged figures must agree within
3 ps without derates.

| Corner | Figure | Ports | Model - flat (ps) | Model - flat, derated (ps) | Judged |
|---|---|---|---|---|---|
| SS | setup | 13 | -2.4 to -0.3 | -23.9 to -13.9 | yes |
| SS | hold | 10 | -1.0 to -0.4 | -21.4 to -18.2 | yes |
| SS | clock to output, late | 8 | -1.4 to -0.4 | -1.5 to -0.4 | yes |
| SS | clock to output, late, scan outputs | 3 | -14.5 to -6.4 | -15.3 to -6.7 | no |
| SS | clock to output, early | 11 | +1.0 to +77.1 | +1.0 to +73.2 | no |
| FF | setup | 13 | -0.9 to +0.1 | -14.1 to -7.4 | yes |
| FF | hold | 10 | -0.5 to -0.1 | -11.4 to -9.9 | yes |
| FF | clock to output, late | 8 | -1.2 to -0.4 | -1.3 to -0.4 | yes |
| FF | clock to output, late, scan outputs | 3 | -16.6 to -8.4 | -17.5 to -8.8 | no |
| FF | clock to output, early | 11 | -8.7 to +34.9 | -8.2 to +33.2 | no |


reading /var/cache/goethite/views_r11/goethite_eye.lef and /var/cache/goethite/views_r11/goethite_eye.gds
PASS  outline 215.46 x 109.89 um matches the layout's die area
PASS  401 signal pins and 2 supply pins: 459 shapes lie on the layout's pin shapes, on the same layer, with their labels
PASS  VDD (power) has 29 straps on M8 and M9
PASS  VSS (ground) has 29 straps on M8 and M9
PASS  obstructions cover the whole outline on M1 to M9, the highest metal in the layout
lef_check: the abstract matches the layout
