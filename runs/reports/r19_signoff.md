# r19 release run: sign-off verdicts

Release run r19 on a clean clone of commit f2b9f27 with an empty build folder, not moved while it ran
(`runs/r19_release_3_1.rst`, The release run). Steps in order, with their exit codes (UTC, 2026-12-26):

```
03:42:03 start f2b9f273bbaa8b1852f78c8f17c14935a3e2352a
05:38:24 make signoff SIGNOFF_FLAGS=--record                         rc=0   (release 3.0 from synthesis, 889 ps)
05:58:27 make eco31 -o final                                         rc=0
06:07:37 make signoff-1g2 -o final SIGNOFF_FLAGS=--record            rc=0   (release 3.0, 833 ps)
07:04:08 make signoff-eco31-1g2 -o final -o eco31 SIGNOFF_FLAGS=--record   rc=0
07:04:35 make signoff-eco31 -o final -o eco31 SIGNOFF_FLAGS=--record       rc=0
07:11:33 make eco31-reports -o final -o eco31                        rc=0
07:30:17 signoff run signoff/goethite_eye_eco31.toml --release -D core_period_ps=889 --out build/signoff/release-eco31   rc=0
07:30:43 signoff run signoff/goethite_eye_eco31.toml --release -D grade=-1g2 -D core_period_ps=833 --out build/signoff/release-eco31-1g2   rc=0
```

The four recorded sign-offs wrote `runs/signoff.csv` rows equal to those committed before the run, so the
clone had no local change.

## Release 3.0, rebuilt

```
SIGNOFF PASS goethite_eye: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
SIGNOFF PASS goethite_eye-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
idle_power: PASS idle_power_pct 6.97 (idle 1.4316 mW, full 20.5333 mW, limit 15, core_clk at 889 ps)
idle_power: PASS idle_power_pct 6.87 (idle 1.5033 mW, full 21.8936 mW, limit 15, core_clk at 833 ps)
slvt_share: PASS slvt_share_pct 0.87 (limit 15)
ok    spare cells 728 are 1.35% of 54028 placed instances without taps and fill (at least 1%, ties and 0 spares in use left out)
info  every standard-cell point lies within 18.52 um of such a group
```

Release 3.0's GDS, as this run rebuilt it, matched the committed digest of r18's GDS (`mask_compare`:
"reference digest: 0 of 239 entries differ").

## Release 3.1, the metal-only ECO

```
SIGNOFF PASS goethite_eye-eco31: 30 passed; not applicable: antenna, rebuilt, levels, record
SIGNOFF PASS goethite_eye-eco31-1g2: 30 passed; not applicable: antenna, rebuilt, levels, record
figures: ... synth_cells=48059 ... cell_area_um2=7277.2 wire_length_um=2.8455e+05 power_mw=157.85 period_ns=0.889
         setup_slack_ns=0.081274 hold_slack_ns=0.011001 timed_endpoints=37139 exceptions=22 excepted_endpoints=2656
figures: ... power_mw=165.8 period_ns=0.833 setup_slack_ns=0.035741 hold_slack_ns=0.011001 ...
scan_shift: PASS
slvt_share: PASS slvt_share_pct 0.87 (limit 15)
idle_power: PASS idle_power_pct 6.98 (idle 1.4340 mW, full 20.5357 mW, limit 15, core_clk at 889 ps)
idle_power: PASS idle_power_pct 6.88 (idle 1.5058 mW, full 21.8962 mW, limit 15, core_clk at 833 ps)
power_breakdown: PASS
ok    spare cells 709 are 1.31% of 54028 placed instances without taps and fill (at least 1%, ties and 19 spares in use left out)
info  52 of 56 groups hold a free cell of every kind; used cells leave csr2, grid1, grid2, stop2 short
info  every standard-cell point lies within 34.46 um of such a group
mask_compare: reference digest: 0 of 239 entries differ
mask_compare: PASS: 0 failures in 472.9 s, peak memory 2017 MB          (889 ps run)
mask_compare: PASS: 0 failures in 454.5 s, peak memory 1876 MB          (833 ps run)
clock_trunk: Every limit is met.                                          (both grades)
```

`reset_x` (patched RTL and bench), `floorplan_rules` against release 3.0's floorplan and `clock_trunk` passed
at both grades; the `reset_x FAIL` lines in the logs are its broken inputs, each caught.

## `signoff run --release`, both grades

```
PASS  frozen       15 of 15 items passed
PASS  slack        42 of 42 items passed
PASS  gatesim      24 of 24 items passed
PASS  drc          3 of 3 items passed
PASS  goals        10 of 10 items passed
PASS  faults       10 of 10 items passed
PASS  record       20 of 20 items passed
SIGNOFF PASS goethite_eye-eco31: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS goethite_eye-eco31-1g2: 31 passed; not applicable: antenna, rebuilt, levels
```

Every other check of the 31 passed too (lock, placement, size, grid, structure, design, crossings, equiv,
macros, bench, parasitics, electrical, corners, coverage, lvs, clocks, exceptions, constrained, sdc, routing,
power, rtl, mutants, ir). `drc` ran the deck on 49 of the die's 242 windows, as `signoff` chooses; `faults`
ran on copies of the project without its 650 built files of over 1 MB, as `signoff` notes.
