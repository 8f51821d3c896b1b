{
 "planned": [
  {
   "name": "eco32_gate0",
   "master": "INVx1_ASAP7_75t_L",
   "pins": {
    "A": "net6631",
    "Y": "eco32_w__00_"
   }
  },
  {
   "name": "eco32_gate1",
   "master": "INVx1_ASAP7_75t_L",
   "pins": {
    "A": "_31016_",
    "Y": "eco32_w__01_"
   }
  },
  {
   "name": "eco32_gate2",
   "master": "INVx1_ASAP7_75t_L",
   "pins": {
    "A": "eco32_spare_n_reg2",
    "Y": "eco32_spare_n2"
   }
  },
  {
   "name": "eco32_gate3",
   "master": "INVx1_ASAP7_75t_L",
   "pins": {
    "A": "eco32_spare_n_reg1",
    "Y": "eco32_spare_n0"
   }
  },
  {
   "name": "eco32_gate4",
   "master": "NAND2x1_ASAP7_75t_L",
   "pins": {
    "A": "eco32_w__01_",
    "B": "eco_w__02_",
    "Y": "eco32_spare_n12"
   }
  },
  {
   "name": "eco32_gate5",
   "master": "NAND2x1_ASAP7_75t_L",
   "pins": {
    "A": "eco32_w__00_",
    "B": "_02062_",
    "Y": "eco32_w__02_"
   }
  },
  {
   "name": "eco32_gate6",
   "master": "OA21x2_ASAP7_75t_L",
   "pins": {
    "A1": "eco32_spare_n_reg2",
    "A2": "eco32_w__02_",
    "B": "_04276_",
    "Y": "eco32_spare_n11"
   }
  },
  {
   "name": "eco32_gate7",
   "master": "AND2x2_ASAP7_75t_L",
   "pins": {
    "A": "eco32_spare_n_reg2",
    "B": "_02088_",
    "Y": "eco32_spare_n10"
   }
  }
 ],
 "moves": {
  "place6129|A": "eco32_spare_n0",
  "_49247_|A": "eco32_spare_n_reg0",
  "_49259_|B": "eco32_spare_n_reg0",
  "_49263_|A": "eco32_spare_n_reg0",
  "_67491_|B": "eco32_spare_n_reg0",
  "_66089_|A": "eco32_spare_n2",
  "_67548_|B": "eco32_spare_n2",
  "_67555_|C": "eco32_spare_n2",
  "_67562_|B": "eco32_spare_n2",
  "_84523_|B": "eco32_spare_n2",
  "place6055|A": "eco32_spare_n2",
  "spare_stop2_2|A": "spare_stop2_tie5",
  "_65174_|A": "_28386_",
  "spare_grid1_6|B": "eco32_spare_n0",
  "_68427_|B": "eco_w__02_",
  "_65128_|A": "eco32_spare_n10",
  "_65140_|C": "eco32_spare_n11",
  "_68416_|B": "eco32_spare_n12",
  "place5919|A": "eco32_spare_n_reg2",
  "place5920|A": "eco32_spare_n_reg2"
 },
 "registers": [
  {
   "name": "u_cfg_reset_core.g_copy.copy$_DFF_P_",
   "qn": "eco32_spare_n_reg0",
   "d": "_44957_",
   "clk": "core_clk",
   "master": "DFFHQNx1_ASAP7_75t_L",
   "point": [
    "@reg0",
    "D"
   ],
   "d_signal": "_01907_",
   "clock_nets": [
    "clknet_0_clock_control_net7752",
    "clknet_1_0_0_clock_control_net7752",
    "clknet_1_1_0_clock_control_net7752",
    "clknet_2_0__leaf_clock_control_net7752",
    "clknet_2_1__leaf_clock_control_net7752",
    "clknet_2_2__leaf_clock_control_net7752",
    "clknet_2_3__leaf_clock_control_net7752",
    "clknet_leaf_0_clock_control_net7752",
    "clknet_leaf_10_clock_control_net7752",
    "clknet_leaf_11_clock_control_net7752",
    "clknet_leaf_12_clock_control_net7752",
    "clknet_leaf_13_clock_control_net7752",
    "clknet_leaf_14_clock_control_net7752",
    "clknet_leaf_15_clock_control_net7752",
    "clknet_leaf_16_clock_control_net7752",
    "clknet_leaf_17_clock_control_net7752",
    "clknet_leaf_18_clock_control_net7752",
    "clknet_leaf_19_clock_control_net7752",
    "clknet_leaf_1_clock_control_net7752",
    "clknet_leaf_20_clock_control_net7752",
    "clknet_leaf_21_clock_control_net7752",
    "clknet_leaf_22_clock_control_net7752",
    "clknet_leaf_23_clock_control_net7752",
    "clknet_leaf_24_clock_control_net7752",
    "clknet_leaf_25_clock_control_net7752",
    "clknet_leaf_26_clock_control_net7752",
    "clknet_leaf_27_clock_control_net7752",
    "clknet_leaf_28_clock_control_net7752",
    "clknet_leaf_29_clock_control_net7752",
    "clknet_leaf_2_clock_control_net7752",
    "clknet_leaf_30_clock_control_net7752",
    "clknet_leaf_31_clock_control_net7752",
    "clknet_leaf_32_clock_control_net7752",
    "clknet_leaf_33_clock_control_net7752",
    "clknet_leaf_34_clock_control_net7752",
    "clknet_leaf_3_clock_control_net7752",
    "clknet_leaf_4_clock_control_net7752",
    "clknet_leaf_5_clock_control_net7752",
    "clknet_leaf_6_clock_control_net7752",
    "clknet_leaf_7_clock_control_net7752",
    "clknet_leaf_8_clock_control_net7752",
    "clknet_leaf_9_clock_control_net7752",
    "clock_branch_net_bank07760",
    "clock_branch_net_bank17759",
    "clock_branch_net_bank27756",
    "clock_branch_net_bank37755",
    "clock_branch_net_control7761",
    "clock_branch_net_front_east7754",
    "clock_branch_net_front_west7762",
    "clock_branch_net_mean7758",
    "clock_branch_net_readout7757",
    "clock_control_net7752",
    "clock_pad_net_bank07789",
    "clock_pad_net_bank17790",
    "clock_pad_net_bank27791",
    "clock_pad_net_bank37792",
    "clock_pad_net_control7796",
    "clock_pad_net_control7800",
    "clock_pad_net_front_east7793",
    "clock_pad_net_front_east7797",
    "clock_pad_net_front_east7801",
    "clock_pad_net_front_east7804",
    "clock_pad_net_front_west7794",
    "clock_pad_net_front_west7798",
    "clock_pad_net_front_west7802",
    "clock_pad_net_readout7795",
    "clock_pad_net_readout7799",
    "clock_pad_net_readout7803",
    "clock_root_net7753",
    "core_clk"
   ],
   "d_net": "_01907_"
  },
  {
   "name": "u_core_reset.g_copy.copy$_DFF_P_",
   "qn": "eco32_spare_n_reg1",
   "d": "_44958_",
   "clk": "core_clk",
   "master": "DFFHQNx1_ASAP7_75t_L",
   "point": [
    "@reg1",
    "D"
   ],
   "d_signal": "_01909_",
   "clock_nets": [
    "clknet_0_clock_control_net7752",
    "clknet_1_0_0_clock_control_net7752",
    "clknet_1_1_0_clock_control_net7752",
    "clknet_2_0__leaf_clock_control_net7752",
    "clknet_2_1__leaf_clock_control_net7752",
    "clknet_2_2__leaf_clock_control_net7752",
    "clknet_2_3__leaf_clock_control_net7752",
    "clknet_leaf_0_clock_control_net7752",
    "clknet_leaf_10_clock_control_net7752",
    "clknet_leaf_11_clock_control_net7752",
    "clknet_leaf_12_clock_control_net7752",
    "clknet_leaf_13_clock_control_net7752",
    "clknet_leaf_14_clock_control_net7752",
    "clknet_leaf_15_clock_control_net7752",
    "clknet_leaf_16_clock_control_net7752",
    "clknet_leaf_17_clock_control_net7752",
    "clknet_leaf_18_clock_control_net7752",
    "clknet_leaf_19_clock_control_net7752",
    "clknet_leaf_1_clock_control_net7752",
    "clknet_leaf_20_clock_control_net7752",
    "clknet_leaf_21_clock_control_net7752",
    "clknet_leaf_22_clock_control_net7752",
    "clknet_leaf_23_clock_control_net7752",
    "clknet_leaf_24_clock_control_net7752",
    "clknet_leaf_25_clock_control_net7752",
    "clknet_leaf_26_clock_control_net7752",
    "clknet_leaf_27_clock_control_net7752",
    "clknet_leaf_28_clock_control_net7752",
    "clknet_leaf_29_clock_control_net7752",
    "clknet_leaf_2_clock_control_net7752",
    "clknet_leaf_30_clock_control_net7752",
    "clknet_leaf_31_clock_control_net7752",
    "clknet_leaf_32_clock_control_net7752",
    "clknet_leaf_33_clock_control_net7752",
    "clknet_leaf_34_clock_control_net7752",
    "clknet_leaf_3_clock_control_net7752",
    "clknet_leaf_4_clock_control_net7752",
    "clknet_leaf_5_clock_control_net7752",
    "clknet_leaf_6_clock_control_net7752",
    "clknet_leaf_7_clock_control_net7752",
    "clknet_leaf_8_clock_control_net7752",
    "clknet_leaf_9_clock_control_net7752",
    "clock_branch_net_bank07760",
    "clock_branch_net_bank17759",
    "clock_branch_net_bank27756",
    "clock_branch_net_bank37755",
    "clock_branch_net_control7761",
    "clock_branch_net_front_east7754",
    "clock_branch_net_front_west7762",
    "clock_branch_net_mean7758",
    "clock_branch_net_readout7757",
    "clock_control_net7752",
    "clock_pad_net_bank07789",
    "clock_pad_net_bank17790",
    "clock_pad_net_bank27791",
    "clock_pad_net_bank37792",
    "clock_pad_net_control7796",
    "clock_pad_net_control7800",
    "clock_pad_net_front_east7793",
    "clock_pad_net_front_east7797",
    "clock_pad_net_front_east7801",
    "clock_pad_net_front_east7804",
    "clock_pad_net_front_west7794",
    "clock_pad_net_front_west7798",
    "clock_pad_net_front_west7802",
    "clock_pad_net_readout7795",
    "clock_pad_net_readout7799",
    "clock_pad_net_readout7803",
    "clock_root_net7753",
    "core_clk"
   ],
   "d_net": "_01909_"
  },
  {
   "name": "u_stream_reset_core.g_copy.copy$_DFF_P_",
   "qn": "eco32_spare_n_reg2",
   "d": "_44959_",
   "clk": "core_clk",
   "master": "DFFHQNx1_ASAP7_75t_L",
   "point": [
    "@reg2",
    "D"
   ],
   "d_signal": "_01962_",
   "clock_nets": [
    "clknet_0_clock_control_net7752",
    "clknet_1_0_0_clock_control_net7752",
    "clknet_1_1_0_clock_control_net7752",
    "clknet_2_0__leaf_clock_control_net7752",
    "clknet_2_1__leaf_clock_control_net7752",
    "clknet_2_2__leaf_clock_control_net7752",
    "clknet_2_3__leaf_clock_control_net7752",
    "clknet_leaf_0_clock_control_net7752",
    "clknet_leaf_10_clock_control_net7752",
    "clknet_leaf_11_clock_control_net7752",
    "clknet_leaf_12_clock_control_net7752",
    "clknet_leaf_13_clock_control_net7752",
    "clknet_leaf_14_clock_control_net7752",
    "clknet_leaf_15_clock_control_net7752",
    "clknet_leaf_16_clock_control_net7752",
    "clknet_leaf_17_clock_control_net7752",
    "clknet_leaf_18_clock_control_net7752",
    "clknet_leaf_19_clock_control_net7752",
    "clknet_leaf_1_clock_control_net7752",
    "clknet_leaf_20_clock_control_net7752",
    "clknet_leaf_21_clock_control_net7752",
    "clknet_leaf_22_clock_control_net7752",
    "clknet_leaf_23_clock_control_net7752",
    "clknet_leaf_24_clock_control_net7752",
    "clknet_leaf_25_clock_control_net7752",
    "clknet_leaf_26_clock_control_net7752",
    "clknet_leaf_27_clock_control_net7752",
    "clknet_leaf_28_clock_control_net7752",
    "clknet_leaf_29_clock_control_net7752",
    "clknet_leaf_2_clock_control_net7752",
    "clknet_leaf_30_clock_control_net7752",
    "clknet_leaf_31_clock_control_net7752",
    "clknet_leaf_32_clock_control_net7752",
    "clknet_leaf_33_clock_control_net7752",
    "clknet_leaf_34_clock_control_net7752",
    "clknet_leaf_3_clock_control_net7752",
    "clknet_leaf_4_clock_control_net7752",
    "clknet_leaf_5_clock_control_net7752",
    "clknet_leaf_6_clock_control_net7752",
    "clknet_leaf_7_clock_control_net7752",
    "clknet_leaf_8_clock_control_net7752",
    "clknet_leaf_9_clock_control_net7752",
    "clock_branch_net_bank07760",
    "clock_branch_net_bank17759",
    "clock_branch_net_bank27756",
    "clock_branch_net_bank37755",
    "clock_branch_net_control7761",
    "clock_branch_net_front_east7754",
    "clock_branch_net_front_west7762",
    "clock_branch_net_mean7758",
    "clock_branch_net_readout7757",
    "clock_control_net7752",
    "clock_pad_net_bank07789",
    "clock_pad_net_bank17790",
    "clock_pad_net_bank27791",
    "clock_pad_net_bank37792",
    "clock_pad_net_control7796",
    "clock_pad_net_control7800",
    "clock_pad_net_front_east7793",
    "clock_pad_net_front_east7797",
    "clock_pad_net_front_east7801",
    "clock_pad_net_front_east7804",
    "clock_pad_net_front_west7794",
    "clock_pad_net_front_west7798",
    "clock_pad_net_front_west7802",
    "clock_pad_net_readout7795",
    "clock_pad_net_readout7799",
    "clock_pad_net_readout7803",
    "clock_root_net7753",
    "core_clk"
   ],
   "d_net": "_01962_"
  }
 ],
 "fixes": [
  {
   "net": "_14333_",
   "pins": [
    [
     "place6129",
     "A"
    ]
   ],
   "signal": "eco32_spare_n0",
   "kind": "signal",
   "support": [
    "eco32_spare_n_reg1"
   ],
   "invert": true,
   "cost": 1
  },
  {
   "net": "_14348_",
   "pins": [
    [
     "_49247_",
     "A"
    ],
    [
     "_49259_",
     "B"
    ],
    [
     "_49263_",
     "A"
    ],
    [
     "_67491_",
     "B"
    ]
   ],
   "signal": "eco32_spare_n_reg0",
   "kind": "signal",
   "support": [
    "eco32_spare_n_reg0"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": "_28346_",
   "pins": [
    [
     "_66089_",
     "A"
    ],
    [
     "_67548_",
     "B"
    ],
    [
     "_67555_",
     "C"
    ],
    [
     "_67562_",
     "B"
    ],
    [
     "_84523_",
     "B"
    ],
    [
     "place6055",
     "A"
    ]
   ],
   "signal": "eco32_spare_n2",
   "kind": "signal",
   "support": [
    "eco32_spare_n_reg2"
   ],
   "invert": true,
   "cost": 1
  },
  {
   "net": null,
   "pins": [
    [
     "@reg0",
     "D"
    ]
   ],
   "signal": "_01907_",
   "kind": "signal",
   "support": [
    "_01907_"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": null,
   "pins": [
    [
     "@reg1",
     "D"
    ]
   ],
   "signal": "_01909_",
   "kind": "signal",
   "support": [
    "_01909_"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": null,
   "pins": [
    [
     "@reg2",
     "D"
    ]
   ],
   "signal": "_01962_",
   "kind": "signal",
   "support": [
    "_01962_"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": "eco_w__02_",
   "pins": [
    [
     "spare_stop2_2",
     "A"
    ]
   ],
   "signal": "spare_stop2_tie5",
   "kind": "signal",
   "support": [
    "spare_stop2_tie5"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": "_28404_",
   "pins": [
    [
     "_65174_",
     "A"
    ]
   ],
   "signal": "_28386_",
   "kind": "signal",
   "support": [
    "_28386_"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": "_01909_",
   "pins": [
    [
     "spare_grid1_6",
     "B"
    ]
   ],
   "signal": "eco32_spare_n0",
   "kind": "signal",
   "support": [
    "eco32_spare_n0"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": "_31026_",
   "pins": [
    [
     "_68427_",
     "B"
    ]
   ],
   "signal": "eco_w__02_",
   "kind": "signal",
   "support": [
    "eco_w__02_"
   ],
   "invert": false,
   "cost": 0
  },
  {
   "net": "_02088_",
   "pins": [
    [
     "_65128_",
     "A"
    ]
   ],
   "signal": "eco32_spare_n10",
   "kind": "function",
   "support": [
    "_02088_",
    "eco32_spare_n_reg2"
   ],
   "cost": 1
  },
  {
   "net": "_04276_",
   "pins": [
    [
     "_65140_",
     "C"
    ]
   ],
   "signal": "eco32_spare_n11",
   "kind": "function",
   "support": [
    "_04276_",
    "_02062_",
    "net6631",
    "eco32_spare_n2"
   ],
   "cost": 3
  },
  {
   "net": "_31016_",
   "pins": [
    [
     "_68416_",
     "B"
    ]
   ],
   "signal": "eco32_spare_n12",
   "kind": "function",
   "support": [
    "_31016_",
    "eco_w__02_"
   ],
   "cost": 1
  },
  {
   "net": "_28361_",
   "pins": [
    [
     "place5919",
     "A"
    ],
    [
     "place5920",
     "A"
    ]
   ],
   "signal": "eco32_spare_n_reg2",
   "kind": "signal",
   "support": [
    "eco32_spare_n_reg2"
   ],
   "invert": false,
   "cost": 0
  }
 ]
}