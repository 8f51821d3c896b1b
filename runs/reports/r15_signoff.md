# r15 excerpts

Lines copied from the sign-off and flow reports of run r15 (runs/r15_clean_checkout.rst).

## Clock latency per region, SS, func, 889 ps (clock_trunk)


| Group | Sinks | Memories | Min (ps) | Mean (ps) | Max (ps) | Spread (ps) | Gate input (ps) |
|---|---|---|---|---|---|---|---|
| front_west | 210 | 0 | 279.0 | 287.7 | 293.1 | 14.1 | 151.0 |
| front_east | 192 | 0 | 298.6 | 303.0 | 307.6 | 9.0 | 182.3 |
| bank0 | 974 | 8 | 283.8 | 293.8 | 328.1 | 44.3 | 129.3 |
| bank1 | 974 | 8 | 278.7 | 285.4 | 313.2 | 34.4 | 125.7 |
| bank2 | 974 | 8 | 269.7 | 283.9 | 319.7 | 50.0 | 116.3 |
| bank3 | 974 | 8 | 269.3 | 279.8 | 304.5 | 35.2 | 94.9 |
| mean | 1606 | 16 | 274.1 | 280.2 | 306.7 | 32.6 | 91.7 |
| readout | 1246 | 0 | 282.5 | 286.1 | 289.5 | 7.0 | 144.6 |
| control | 337 | 0 | 280.4 | 288.8 | 310.9 | 30.4 | - |
| cfg_clk domain | 114 | 0 | 289.1 | 297.4 | 300.1 | 11.0 | - |
| rd_clk domain | 147 | 0 | 271.1 | 274.9 | 286.5 | 15.4 | - |

core_clk over 7487 register and memory clock pins: insertion 269.3 to 328.1 ps (mean 285.2, late 355.1), skew 58.8 ps, region means within 23.2 ps.
Earliest `u_readout.g_region_drain[3].word[21]$_DFF_P_/CLK` (bank3), latest `g_bank[0].u_bank.u_ram.u_macro/wclk` (bank0).

Memory clock lead over their driving registers: worst -12.6 ps at `g_bank[15].u_bank.u_ram.u_macro/wclk` (memory 299.0 ps, drivers 270.9 to 286.5 ps), least -30.6 ps.
cfg_clk mean leaf arrival lies +12.1 ps from the core_clk mean.
Gate enables: worst setup slack 395.7 ps, worst hold slack 254.4 ps over 8 gates.
Worst slack over every path: setup 74.3 ps, hold 32.5 ps.

## Fast corner summary (clock_trunk)

Gate enables: worst setup slack 4506.7 ps, worst hold slack 254.4 ps over 8 gates.
core_clk over 7487 register and memory clock pins: insertion 149.3 to 193.8 ps (mean 161.3, late 208.6), skew 44.5 ps, region means within 16.3 ps.
cfg_clk mean leaf arrival lies +2.6 ps from the core_clk mean.

## Gate enables at 833 ps (clock_trunk, grade)

Gate enables: worst setup slack 339.7 ps, worst hold slack 254.4 ps over 8 gates.

## Trunk layers (clock_trunk)


Each trunk net must run on M5 to M7. Wire below M5 within 5 um of one of the net's pins is pin access. Farther away, jogs of at most 1 um in all per net (around a blockage) are allowed, and more fails.

| Net | M1 (um) | M2 (um) | M3 (um) | M4 (um) | M5 (um) | M6 (um) | M7 (um) | Below M5 (um) | Away from pins (um) |
|---|---|---|---|---|---|---|---|---|---|
| clock_branch_net_bank07846 | 0.0 | 0.0 | 0.3 | 0.7 | 36.5 | 61.9 | 0.0 | 1.0 | 0.0 |
| core_clk | 0.0 | 0.0 | 0.0 | 0.0 | 10.5 | 0.0 | 0.0 | 0.0 | 0.0 |
| clock_branch_net_mean7844 | 0.0 | 0.0 | 0.6 | 0.7 | 32.5 | 0.6 | 0.0 | 1.3 | 0.0 |
| clock_branch_net_bank17845 | 0.0 | 0.0 | 0.2 | 1.7 | 42.7 | 49.6 | 0.0 | 2.0 | 1.4 |
| clock_branch_net_readout7843 | 0.0 | 0.0 | 0.5 | 0.2 | 9.4 | 6.7 | 0.0 | 0.7 | 0.0 |
| clock_branch_net_front_west7848 | 0.0 | 0.4 | 0.0 | 0.2 | 24.3 | 18.0 | 0.0 | 0.6 | 0.0 |
| clock_pad_net_readout7888 | 0.0 | 0.2 | 0.2 | 0.0 | 0.0 | 0.0 | 0.0 | 0.4 | 0.0 |
| clock_branch_net_bank37841 | 0.0 | 0.0 | 0.0 | 1.0 | 35.4 | 27.6 | 0.0 | 1.1 | 0.0 |
| clock_branch_net_front_east7840 | 0.0 | 0.1 | 0.1 | 0.1 | 6.8 | 15.4 | 0.0 | 0.3 | 0.0 |
| clock_branch_net_bank27842 | 0.0 | 0.0 | 0.1 | 0.2 | 39.5 | 14.2 | 0.0 | 0.4 | 0.0 |
| clock_branch_net_control7847 | 0.0 | 0.0 | 0.0 | 1.0 | 29.2 | 20.2 | 0.0 | 1.0 | 0.0 |

## Global-route congestion (5_1_grt)

```
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M1                   0             0            0.00%             0 /  0 /  0
M2              437365        142672           32.62%             0 /  0 /  0
M3              587333        195505           33.29%             0 /  0 /  0
M4              461016         68096           14.77%             0 /  0 /  0
M5              508077         38432            7.56%             0 /  0 /  0
M6              393183         42898           10.91%             0 /  0 /  0
M7              343753           942            0.27%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          2730727        488545           17.89%             0 /  0 /  0
```

## Worst setup path at 833 ps, func, SS (signoff timing, goethite_eye-1g2)

```
Startpoint: g_bank[11].u_bank.u_ram.u_macro
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: g_bank[11].u_bank.commit_counter[3]$_SDFFCE_PP0P_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    8.2834    0.0664    0.0305    0.0305 ^ core_clk (in)
     9   23.0941    0.0335    0.0368    0.0672 ^ clock_root_buffer7840/Y (BUFx12f_ASAP7_75t_L)
     1    7.2344    0.0152    0.0286    0.0958 ^ clock_branch_buffer_bank27843/Y (BUFx12f_ASAP7_75t_L)
     1    2.0634    0.0174    0.0303    0.1262 ^ clock_pad_buffer_bank27879/Y (BUFx2_ASAP7_75t_L)
     1    1.4304    0.0259    0.0289    0.1550 ^ u_clock_regions.u_gate_bank2.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     4    9.9505    0.0212    0.0326    0.1876 ^ clkbuf_0_g_bank[10].u_bank.clk/Y (BUFx12_ASAP7_75t_L)
     2    6.2239    0.0161    0.0336    0.2212 ^ clkbuf_2_2_0_g_bank[10].u_bank.clk/Y (BUFx12_ASAP7_75t_L)
    11   25.6173    0.0376    0.0343    0.2555 ^ clkbuf_3_5__f_g_bank[10].u_bank.clk/Y (BUFx12_ASAP7_75t_L)
     2   50.1590    0.0649    0.0847    0.3403 ^ clock_macro_buffer_bank27854/Y (BUFx12_ASAP7_75t_L)
                    0.0498    0.0056    0.3459 ^ g_bank[11].u_bank.u_ram.u_macro/rclk (fakeregfile_128x64)
     2    5.5801    0.0093    0.2398    0.5857 v g_bank[11].u_bank.u_ram.u_macro/rdata_out[48] (fakeregfile_128x64)
     1    2.0557    0.0579    0.0264    0.6120 ^ _54947_/Y (NAND2x1_ASAP7_75t_R)
     2    1.6873    0.0335    0.0556    0.6677 ^ _54948_/Y (AO22x1_ASAP7_75t_R)
     1    0.6838    0.0433    0.0198    0.6874 v _54949_/Y (NOR2x1_ASAP7_75t_R)
     4    4.8851    0.0317    0.0491    0.7366 v _54961_/Y (OR3x2_ASAP7_75t_SL)
     5    5.0604    0.0629    0.0370    0.7736 ^ _54962_/Y (NAND2x1_ASAP7_75t_SL)
     3    3.9736    0.0493    0.0344    0.8080 v _54998_/Y (NOR2x1_ASAP7_75t_SL)
     3    3.4278    0.0364    0.0273    0.8353 ^ _55068_/Y (NAND2x2_ASAP7_75t_SL)
     5    4.7927    0.0278    0.0180    0.8533 v _55073_/Y (INVx2_ASAP7_75t_SL)
     6    8.4887    0.0543    0.0335    0.8867 ^ _55093_/Y (NAND2x2_ASAP7_75t_SL)
    12   19.7504    0.0875    0.0480    0.9347 v _55176_/Y (INVx2_ASAP7_75t_SL)
     1    4.1528    0.0350    0.0682    1.0029 v _55421_/Y (OA21x2_ASAP7_75t_R)
     1    0.6499    0.0155    0.0263    1.0292 v _55422_/Y (AO21x1_ASAP7_75t_SL)
                    0.0155    0.0000    1.0293 v g_bank[11].u_bank.commit_counter[3]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0293   data arrival time

                              0.8330    0.8330   clock core_clk (rise edge)
                              0.0000    0.8330   clock source latency
     1    7.7512    0.0624    0.0259    0.8589 ^ core_clk (in)
     9   18.3045    0.0285    0.0311    0.8899 ^ clock_root_buffer7840/Y (BUFx12f_ASAP7_75t_L)
     1    7.1030    0.0148    0.0241    0.9140 ^ clock_branch_buffer_bank27843/Y (BUFx12f_ASAP7_75t_L)
     1    1.3648    0.0134    0.0253    0.9393 ^ clock_pad_buffer_bank27879/Y (BUFx2_ASAP7_75t_L)
     1    1.1379    0.0216    0.0230    0.9623 ^ u_clock_regions.u_gate_bank2.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     4    8.7804    0.0195    0.0278    0.9901 ^ clkbuf_0_g_bank[10].u_bank.clk/Y (BUFx12_ASAP7_75t_L)
     2    8.4040    0.0189    0.0306    1.0207 ^ clkbuf_2_1_0_g_bank[10].u_bank.clk/Y (BUFx12_ASAP7_75t_L)
    14   24.5498    0.0354    0.0378    1.0585 ^ clkbuf_3_2__f_g_bank[10].u_bank.clk/Y (BUFx12_ASAP7_75t_L)
     8    5.4282    0.0153    0.0329    1.0914 ^ clkbuf_leaf_55_g_bank[10].u_bank.clk/Y (BUFx12_ASAP7_75t_L)
                    0.0153    0.0004    1.0918 ^ g_bank[11].u_bank.commit_counter[3]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0270    1.0648   clock uncertainty
                              0.0305    1.0953   clock reconvergence pessimism
                             -0.0194    1.0759   library setup time
                                        1.0759   data required time
-------------------------------------------------------------------------------------
                                        1.0759   data required time
                                       -1.0293   data arrival time
-------------------------------------------------------------------------------------
                                        0.0466   slack (MET)
```
