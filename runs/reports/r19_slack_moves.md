# r19 endpoint slack moves

Excerpt of `make eco31-reports` (eco/slack_moves.py) on the release run, 889 ps against release 3.0 rebuilt in the same run. The 833 ps report gives the same counts. The full lists are `slack_moves.tsv` and `slack_moves-1g2.tsv` in the ECO's report folder.

## Summary

| Mode | Check | Corner | Endpoints | Within threshold | Moved, touched | Moved, untouched | Only before | Only after | Largest move (ps) |
|---|---|---|---|---|---|---|---|---|---|
| func | setup | SS | 18571 | 17995 | 399 | 175 | 0 | 2 | -104.58 |
| func | hold | FF | 18516 | 18413 | 6 | 95 | 0 | 2 | 11.28 |
| shift | setup | SS | 18568 | 18405 | 68 | 93 | 0 | 2 | -105.29 |
| shift | hold | FF | 18254 | 18212 | 7 | 33 | 0 | 2 | 7.29 |

Every moved endpoint is listed in `slack_moves.tsv`. The tables below hold the largest 100 moves of each kind.

## Untouched endpoints that moved

Causes: coupling 107, leaf load 130, unexplained 159.

| Mode | Check | Endpoint | Before (ps) | After (ps) | Move (ps) | Cause |
|---|---|---|---|---|---|---|
| func | setup | u_readout.event_pending[0]$_SDFF_PP0_/D | 309.59 | 305.08 | -4.50 | coupling: _02039_ (M3) 0.000 um from changed _30916_ (M4); coupling: _02039_ (M3) 0.000 um from changed _31021_ (M2) |
| shift | setup | u_readout.ui_count[0]$_SDFFE_PP0P_/SI | 4731.22 | 4727.29 | -3.93 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _03814_ (M3) 0.000 um from changed _31059_ (M4); coupling: _03814_ (M3) 0.000 um from changed _44428_ (M4) |
| func | setup | u_readout.ui_count[0]$_SDFFE_PP0P_/SI | 620.22 | 616.29 | -3.93 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _03814_ (M3) 0.000 um from changed _31059_ (M4); coupling: _03814_ (M3) 0.000 um from changed _44428_ (M4) |
| func | setup | u_readout.record_index[11]$_SDFF_PP0_/D | 336.63 | 332.82 | -3.81 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| func | setup | u_readout.stop_index[3]$_SDFFE_PP0P_/D | 156.95 | 160.57 | 3.62 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _10215_ (M2) 0.000 um from changed _44428_ (M3); coupling: _10215_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3) |
| shift | setup | u_readout.stop_index[3]$_SDFFE_PP0P_/D | 4267.95 | 4271.57 | 3.62 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _10215_ (M2) 0.000 um from changed _44428_ (M3); coupling: _10215_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3) |
| shift | setup | u_readout.record_index[12]$_SDFF_PP0_/D | 4420.79 | 4417.18 | -3.61 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| func | setup | u_readout.record_index[12]$_SDFF_PP0_/D | 309.78 | 306.17 | -3.61 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| shift | setup | u_readout.stop_index[4]$_SDFFE_PP0P_/D | 4268.29 | 4271.84 | 3.55 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _14353_ (M4) 0.000 um from changed _01906_ (M3); coupling: _14354_ (M3) 0.000 um from changed _02032_ (M4) |
| func | setup | u_readout.stop_index[4]$_SDFFE_PP0P_/D | 157.29 | 160.84 | 3.55 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _14353_ (M4) 0.000 um from changed _01906_ (M3); coupling: _14354_ (M3) 0.000 um from changed _02032_ (M4) |
| shift | setup | u_readout.stop_index[5]$_SDFFE_PP0P_/D | 4261.24 | 4264.77 | 3.53 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _10213_ (M2) 0.000 um from changed _44428_ (M3); coupling: _10213_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3) |
| func | setup | u_readout.stop_index[5]$_SDFFE_PP0P_/D | 150.24 | 153.77 | 3.53 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _10213_ (M2) 0.000 um from changed _44428_ (M3); coupling: _10213_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3) |
| func | setup | u_readout.record_index[10]$_SDFF_PP0_/D | 335.92 | 332.40 | -3.52 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| func | setup | u_readout.record_index[25]$_SDFF_PP0_/D | 336.47 | 332.95 | -3.52 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| func | setup | u_readout.record_index[26]$_SDFF_PP0_/D | 307.26 | 303.75 | -3.52 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| shift | setup | u_readout.record_index[26]$_SDFF_PP0_/D | 4418.26 | 4414.75 | -3.52 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| func | setup | u_readout.record_index[9]$_SDFF_PP0_/SI | 651.60 | 655.02 | 3.42 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: net9321 (M3) 0.049 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| shift | setup | u_readout.record_index[9]$_SDFF_PP0_/SI | 4762.60 | 4766.02 | 3.42 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: net9321 (M3) 0.049 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| func | setup | u_readout.record_index[29]$_SDFF_PP0_/D | 301.95 | 298.56 | -3.40 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |
| shift | setup | u_readout.record_index[29]$_SDFF_PP0_/D | 4412.95 | 4409.56 | -3.40 | leaf load: after clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: after clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; leaf load: before clock net clknet_leaf_1_clock_control_net7752 changed; leaf load: before clock passes clknet_leaf_1_clock_control_net7752, new load spare_stop2_12; coupling: _00018_ (M2) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M3); coupling: _00018_ (M3) 0.000 um from changed clknet_leaf_1_clock_control_net7752 (M2) |


The 159 endpoints that the script leaves unexplained are port paths (the record fronts' lane inputs and the AXI4-Lite outputs). Their budgets refer to the register nearest each clock's mean arrival, which the two new sinks changed (cfg_clk: `u_csr.write_data[1]` to `[2]`, core_clk: `u_mean.commit_row[423]` to `u_readout.bank_drain_enable[3]`).
