{"chains": [
{"chain": 0, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "flops": ["chain0_flop0", "chain0_flop1", "chain0_flop2", "chain0_flop3"]},
{"chain": 1, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[1]", "scan_out": "scan_out[1]", "flops": ["chain1_flop0", "chain1_flop1", "chain1_flop2", "chain1_flop3"]},
{"chain": 2, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[2]", "scan_out": "scan_out[2]", "flops": ["chain2_flop0", "chain2_flop1", "chain2_flop2", "chain2_flop3"]},
{"chain": 3, "clock": "core_clk", "regions": ["bank0"], "length": 6, "scan_in": "scan_in[3]", "scan_out": "scan_out[3]", "flops": ["chain3_flop0", "chain3_flop1", "chain3_flop2", "chain3_flop3", "chain3_flop4", "chain3_flop5"]},
{"chain": 4, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[4]", "scan_out": "scan_out[4]", "flops": ["chain4_flop0", "chain4_flop1", "chain4_flop2", "chain4_flop3"]},
{"chain": 5, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[5]", "scan_out": "scan_out[5]", "flops": ["chain5_flop0", "chain5_flop1", "chain5_flop2", "chain5_flop3"]},
{"chain": 6, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[6]", "scan_out": "scan_out[6]", "flops": ["chain6_flop0", "chain6_flop1", "chain6_flop2", "chain6_flop3"]},
{"chain": 7, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[7]", "scan_out": "scan_out[7]", "flops": ["chain7_flop0", "chain7_flop1", "chain7_flop2", "chain7_flop3"]},
{"chain": 8, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[8]", "scan_out": "scan_out[8]", "flops": ["chain8_flop0", "chain8_flop1", "chain8_flop2", "chain8_flop3"]},
{"chain": 9, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[9]", "scan_out": "scan_out[9]", "flops": ["chain9_flop0", "chain9_flop1", "chain9_flop2", "chain9_flop3"]},
{"chain": 10, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[10]", "scan_out": "scan_out[10]", "flops": ["chain10_flop0", "chain10_flop1", "chain10_flop2", "chain10_flop3"]},
{"chain": 11, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[11]", "scan_out": "scan_out[11]", "flops": ["chain11_flop0", "chain11_flop1", "chain11_flop2", "chain11_flop3"]},
{"chain": 12, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[12]", "scan_out": "scan_out[12]", "flops": ["chain12_flop0", "chain12_flop1", "chain12_flop2", "chain12_flop3"]},
{"chain": 13, "clock": "core_clk", "regions": ["bank0"], "length": 4, "scan_in": "scan_in[13]", "scan_out": "scan_out[13]", "flops": ["chain13_flop0", "chain13_flop1", "chain13_flop2", "chain13_flop3"]},
{"chain": 14, "clock": "cfg_clk", "regions": ["control"], "length": 2, "scan_in": "scan_in[14]", "scan_out": "scan_out[14]", "flops": ["chain14_flop0", "chain14_flop1"]},
{"chain": 15, "clock": "rd_clk", "regions": ["control"], "length": 2, "scan_in": "scan_in[15]", "scan_out": "scan_out[15]", "flops": ["chain15_flop0", "chain15_flop1"]}
]}
