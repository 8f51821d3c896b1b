# r17 standard-cell power breakdown

Release 2.2 (run r17) was broken down on the ECO's routed database at SS, with each grade's sign-off parasitics and the window activity that `idle_power` wrote for the release. The breakdown did not simulate again. At both grades and in both windows, the class sums came within 0.03% of report_power's standard-cell total, and the totals match the release figures (24.207 and 2.582 mW at 889 ps, 25.762 and 2.661 mW at 833 ps). You can repeat the runs with these commands, where `R` is the release build folder:

```
python3 signoff/power_breakdown.py --odb $R/eco/flow/results/6_final.odb \
  --spef $R/signoff/goethite_eye-eco/parasitics/SS.spef --activity $R/idle_power-eco \
  --core-period-ps 889 --out power_r17 --threads 4
python3 signoff/power_breakdown.py --odb $R/eco/flow/results/6_final.odb \
  --spef $R/signoff/goethite_eye-eco-1g2/parasitics/SS.spef --activity $R/idle_power-eco-1g2 \
  --core-period-ps 833 --out power_r17_1g2 --threads 4
```

## Classes

Total power in mW, run r17.

| Class | Cells | 889 ps full | 889 ps idle | 833 ps full | 833 ps idle |
|---|---:|---:|---:|---:|---:|
| Clock tree | 1,597 | 7.826 | 0.758 | 8.345 | 0.799 |
| Registers | 7,723 | 9.574 | 0.665 | 10.204 | 0.695 |
| Hold delay cells | 3,646 | 0.319 | 0.033 | 0.340 | 0.035 |
| Other buffers and inverters | 8,780 | 2.215 | 0.152 | 2.358 | 0.156 |
| Combinational logic | 32,137 | 4.274 | 0.974 | 4.508 | 0.975 |
| Tie, filler, tap and decap | 70,091 | 0.000 | 0.000 | 0.000 | 0.000 |
| Standard cells | 123,974 | 24.207 | 2.582 | 25.762 | 2.661 |
| Memories (estimate, not in the sum) | 24 | 148.335 | 3.094 | 158.100 | 3.094 |

The clock tree holds every cell that drives a clock net, including the 661 clock load cells and the 12 clock gates, and its sum equals report_power's own Clock group. The hold class holds the 3,507 HB4xp67 delay cells and the 139 BUFx2 buffers that the hold repair names `hold<N>`.

## Leakage by threshold voltage

Leakage in mW, run r17. The figures are the same at both grades.

| Threshold | Cells | Full | Idle | Share of idle leakage |
|---|---:|---:|---:|---:|
| RVT | 28,706 | 0.037 | 0.042 | 3.1% |
| LVT | 13,101 | 0.277 | 0.330 | 24.6% |
| SLVT | 12,076 | 0.798 | 0.970 | 72.3% |

## Clock regions

Total power in mW, run r17. A cell without a clock pin is counted in the region of the nearest register or memory that it feeds.

| Region | Registers | 889 ps full | 889 ps idle | Idle leakage | 833 ps full | 833 ps idle |
|---|---:|---:|---:|---:|---:|---:|
| front_west | 210 | 0.866 | 0.078 | 0.010 | 0.924 | 0.082 |
| front_east | 192 | 0.726 | 0.058 | 0.009 | 0.775 | 0.061 |
| bank0 | 970 | 3.855 | 0.244 | 0.243 | 4.101 | 0.244 |
| bank1 | 970 | 3.803 | 0.243 | 0.243 | 4.045 | 0.243 |
| bank2 | 970 | 3.853 | 0.242 | 0.241 | 4.099 | 0.242 |
| bank3 | 970 | 3.866 | 0.249 | 0.248 | 4.113 | 0.249 |
| mean | 1,590 | 5.930 | 0.246 | 0.245 | 6.315 | 0.246 |
| readout | 1,246 | 0.120 | 0.056 | 0.056 | 0.124 | 0.056 |
| core_clk ungated (trunk and control branch) | 341 | 1.033 | 1.012 | 0.019 | 1.101 | 1.078 |
| cfg_clk, ungated and its three gates | 117 | 0.064 | 0.064 | 0.008 | 0.068 | 0.068 |
| rd_clk, ungated and the beat gate | 147 | 0.091 | 0.091 | 0.019 | 0.091 | 0.091 |

## Where the power goes

At full load the clock dominates. The clock tree (7.83 mW) and the registers (9.57 mW, of which 8.67 mW is internal power at their clock pins) take 72% of the 24.21 mW at 889 ps. Of the 924 clock buffers, 898 are BUFx12 or BUFx12f, because the clock tree script gives the tree builder BUFx12_ASAP7_75t_L as its only buffer. The other 26 are the BUFx2 pad buffers of the trunk. Hold delay cells take 1.3%.

In the idle window, leakage takes 1.34 of the 2.58 mW (52%), and SLVT cells alone 0.97 mW. The gated regions draw almost nothing but leakage. The ungated core_clk region draws 1.01 mW (39% of idle). Of that, the 40 buffers of the control subtree take 0.42 mW, its 341 registers (328 of them in `u_readout`) 0.42 mW, nearly all of it internal power at their clock pins, and the trunk 0.13 mW. The front regions still toggle slightly (0.14 mW together, in their buffers and hold cells).

## Levers

These gains are estimates from the per-cell figures of run r17 and the SS Liberty tables. No design was rebuilt to measure them.

1. SLVT leakage. An SLVT cell leaks six to eight times as much as its LVT version (OAI21x1 90 nW against 11 nW at full load). Moving half of the 12,076 SLVT cells to LVT on paths with slack would save about 0.4 mW idle (16% of idle) and 0.34 mW at full load.
2. The ungated control branch. The `u_readout` state registers on the control branch and the 40 buffers of their subtree cost 0.83 mW idle (32% of idle), so gating the registers that hold still between acquisitions, or building the control subtree from smaller buffers, would remove most of it.
3. Clock buffer size at full load. The clock buffers draw 7.52 mW at full load, 3.97 mW of it internal. In the SS Liberty a BUFx6f at half the load takes about half the internal energy of a BUFx12 per edge, so a buffer list with smaller leaf buffers could save on the order of 1.5 to 2 mW (6 to 8% of full load). This lowers full-load power and leaves idle almost unchanged, so it raises the idle share.

## Power limits in idle_power

`idle_power` now takes `--full-limit-mw` and `--idle-limit-mw`. It was run with `--reuse-activity` on a copy of the 889 ps activity, first without limits (same line as the release), then with limits of 30 and 3 mW (PASS), and then with an idle limit below the figure, where it failed as it must:

```
idle_power: the idle window's standard-cell power 2.5821 mW is over its limit of 2.5 mW
idle_power: FAIL idle_power_pct 10.67 (idle 2.5821 mW, full 24.2070 mW, limit 15, core_clk at 889 ps) full_mw 24.2070 (limit 30) idle_mw 2.5821 (limit 2.5, over)
```

The breakdown's `--self-check` was run once at 889 ps. Its planted missing idle window and its sums without the registers both failed as they must.

## Not checked

- The clocks are ideal in these figures, as `idle_power` reads the SDC. One trial with `set_propagated_clock` on the 889 ps full window moved the standard-cell total by -0.003 mW.
- The kit has no Liberty model for the DECAP, filler and tap cells, so their power is in no figure.
- The memory figures rest on the abstract `fakeregfile` models and are estimates.
- The region of a cell without a clock pin follows the rule above and is not traced from its toggles.
