# Goethite-EYE release 2.2 sign-off configuration, the functional ECO on release 2.1
# Speed grade, "" for the specification's 1.125 GHz or -1g2 for 1.2 GHz
# The first clock entry that matches binds, and limits files are read ahead of any other
# include. The grade's file is therefore a limits file, listed first, or its tighter periods
# would never be reached.
include = ["signoff/grade$grade.limits.toml", "signoff/goethite_eye.limits.toml"]
name = "goethite_eye-eco$grade"
design = "eco/design.json"
patience = 4

# core_clk and cfg_clk come from one PLL, with cfg_clk rising on every second core_clk edge
related_clocks = [["core_clk", "cfg_clk"]]

# The 1.2 GHz grade: -D grade=-1g2 -D core_period_ps=833
[vars]
flow = "build/eco/flow"
frozen = "build/flow"
stage = "6_final"
grade = ""
core_period_ps = "889"

[files]
synth = "$flow/results/1_2_yosys.v"
odb = "$flow/results/$stage.odb"
gds = "$flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.sv"]

# The functional SDC takes the core period from the environment, so each grade times its own.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# Scan ports in shift: the tester launches and strobes within 1 ns of the 5 ns cycle
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.read_gray", "u_stream_fifo.write_gray"]
reason = "the stream FIFO's pointers cross in Gray code, one bit changing a step, each bit through a two-flop bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_stream_fifo.storage"]
reason = "a FIFO word is written on core_clk and read on rd_clk only once the synchronized write pointer covers it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_core_reset_cfg.stage"]
reason = "asserted asynchronously, released through a reset synchronizer in core_clk and in cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage", "u_cfg_reset_core.stage"]
reason = "asserted asynchronously, released through a reset synchronizer in cfg_clk and in core_clk"

[[crossing]]
scheme = "reset"
from = ["rd_rst_n"]
to = ["u_stream_reset.stage", "u_stream_reset_core.stage"]
reason = "asserted asynchronously, released through a reset synchronizer in rd_clk and in core_clk"

# Outputs and inputs that the function leaves fixed or unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register is wider than 16 bits, so the upper half of a write and its strobes are ignored"

# The ECO against release 2.1's database
# New registers join a leaf of their region's clock tree, so they are listed with the gates
# that the ECO sweeps, which leave the placement.
[frozen]
start = "$frozen/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_bank*u_bank.full*", "u_readout.full_q*", "u_readout.stop_on_full_run*", "u_csr.stop_on_full*", "u_csr.events[7]*", "u_csr.irq_enable[7]*", "u_readout.events[7]*", "u_readout.event_pending[7]*",
  # clock buffers that the timing ECO swapped for their slower twin (L to R) to mend hold
  "clkbuf_2_0__f_clock_control_net7838", "clkbuf_3_4__f_g_bank[10].u_bank.clk", "clkbuf_leaf_26_clock_control_net7838",
  "clkbuf_leaf_26_g_bank[10].u_bank.clk", "clkbuf_leaf_30_g_bank[10].u_bank.clk", "clkbuf_leaf_31_g_bank[10].u_bank.clk",
  "clkbuf_leaf_33_g_bank[12].u_bank.clk",
  # the gates swept, as listed under cells_removed in the report of eco/functional_eco.py
  "_49208_", "_49211_", "_66732_", "_66736_", "_66737_", "_66741_", "_66742_", "_66743_", "_66744_",
  "_66745_", "_66746_", "_66748_", "_66749_", "_66752_", "_66753_", "_66755_", "_66756_", "_66757_",
  "_66758_", "_66760_", "_66761_", "_66763_", "_66764_", "_66765_", "_66766_", "_66767_", "_66768_",
  "_66770_", "_66771_", "_66773_", "_66774_", "_66776_", "_66777_", "_66778_", "_66779_", "_66780_",
  "_66781_", "_66782_", "_66783_", "_66784_", "_66785_", "_66787_", "_66788_", "_66789_", "_66790_",
  "_66791_", "_66792_", "_66793_", "_66794_", "_66795_", "_66796_", "_66798_", "_66799_", "_66801_",
  "_66802_", "_66803_", "_66804_", "_66806_", "_66807_", "_66809_", "_66810_", "_66811_", "_66812_",
  "_66813_", "_66814_", "_66838_", "_68393_", "_68394_", "_68395_", "_68437_", "_68438_", "_68439_",
  "_68442_", "_68443_", "_68444_", "_68446_", "_68447_", "_68448_", "_68451_", "_68452_", "_68453_",
  "_68454_", "_83639_", "_84401_", "_84402_", "_84403_", "_84475_", "_84476_", "_84477_", "_84478_",
  "_84483_", "_84484_", "_84485_", "_84486_", "_84487_", "hold11989", "place5787", "place5794"]
reason = "the ECO adds the stop-on-full registers, each on a clock leaf of its region, and sweeps the gates that only the replaced cones read; the rerouted clock wires took hold margin, and the frozen flow's timing ECO swapped seven clock buffers for their slower twin of the same footprint, place and connections"

# Faults planted in the new logic, each of which the bench must catch
[[fault]]
patch = "eco/faults/flag_threshold.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_uncounted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/live_setting.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/no_full_event.patch"
fails = "bench"

# The ECO's own targets: no start cell moves, and the change stays a few hundred cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200
