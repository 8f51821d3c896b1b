# r20 release 3.2: sign-off verdicts

`make eco32` and both sign-offs at commit 98ec9f2, in one build folder whose release 3.0 and 3.1 were rebuilt from
synthesis in the same run (`runs/r20_release_3_2.rst`). Steps with their exit codes (UTC, 2026-12-26):

```
19:43:16 make eco32 -o final -o eco31 NUM_CORES=8                                            rc=0  (synthesis onward)
19:58:52 make signoff-eco32 -o eco32 SIGNOFF_FLAGS="--record -j 7"                           rc=0
19:58:53 make signoff-eco32-1g2 -o eco32 SIGNOFF_FLAGS="--record -j 7"                       rc=0
20:28:30 make offset-report                                                                  rc=0
```

## Sign-off
```
SIGNOFF PASS goethite_eye-eco32: 30 passed; not applicable: antenna, rebuilt, levels, record
SIGNOFF PASS goethite_eye-eco32-1g2: 30 passed; not applicable: antenna, rebuilt, levels, record
PASS  frozen       15 of 15 items passed, 184 s
PASS  goals        10 of 10 items passed, 0 s
```

## Own checks (889 ps, then 833 ps)

```
core_clk over 7511 register and memory clock pins: insertion 253.2 to 325.5 ps (mean 292.2, late 352.6), skew 72.3 ps, region means within 32.2 ps.
floorplan_rules: every rule met
idle_power: PASS idle_power_pct 7.00 (idle 1.4407 mW, full 20.5707 mW, limit 15, core_clk at 889 ps) full_mw 20.5707 (limit 21.79) idle_mw 1.4407 (limit 2.06)
info  50 of 56 groups hold a free cell of every kind; used cells leave csr2, grid1, grid2, grid3, stop1, stop2 short
mask_compare: PASS: 0 failures in 275.1 s, peak memory 2003 MB
mask_compare: reference digest: 0 of 239 entries differ
ok    every spare and tie net dont_touch
ok    spare cells 695 are 1.29% of 54028 placed instances without taps and fill (at least 1%, ties and 33 spares in use left out)
power_breakdown: PASS
reset_x PASS
scan_shift: PASS
slvt_share: PASS slvt_share_pct 0.87 (limit 15)
core_clk over 7511 register and memory clock pins: insertion 253.2 to 325.5 ps (mean 292.2, late 352.6), skew 72.3 ps, region means within 32.2 ps.
floorplan_rules: every rule met
idle_power: PASS idle_power_pct 6.90 (idle 1.5130 mW, full 21.9326 mW, limit 15, core_clk at 833 ps)
info  50 of 56 groups hold a free cell of every kind; used cells leave csr2, grid1, grid2, grid3, stop1, stop2 short
mask_compare: PASS: 0 failures in 279.0 s, peak memory 1804 MB
mask_compare: reference digest: 0 of 239 entries differ
ok    every spare and tie net dont_touch
ok    spare cells 695 are 1.29% of 54028 placed instances without taps and fill (at least 1%, ties and 33 spares in use left out)
power_breakdown: PASS
reset_x PASS
scan_shift: PASS
slvt_share: PASS slvt_share_pct 0.87 (limit 15)
```

The release database's GDS equals that of trial g (commit 4107ffa), which the first sign-off judged, in every layer,
placement and cell (`mask_compare` of the two files: "Every placement is unchanged", no layer changed).
That first sign-off gave SIGNOFF PASS with 30 checks at both grades and failed one `spare_cells` rule:
```
FAIL  every spare and tie net dont_touch (0 cells and 1 nets not, such as spare_grid1_tie5)
```
