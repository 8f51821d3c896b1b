# Goethite-EYE sign-off configuration
# Speed grade, "" for the specification's 1.125 GHz or -1g2 for 1.2 GHz
# The first clock entry that matches binds, and limits files are read ahead of any other
# include. The grade's file is therefore a limits file, listed first, or its tighter periods
# would never be reached.
include = ["signoff/grade$grade.limits.toml", "signoff/goethite_eye.limits.toml"]
name = "goethite_eye$grade"
design = "design.json"
patience = 4

# core_clk and cfg_clk come from one PLL, with cfg_clk rising on every second core_clk edge
related_clocks = [["core_clk", "cfg_clk"]]

# Trial runs on earlier stages: -D stage=4_cts -D flow=build/int/flow
# The 1.2 GHz grade: -D grade=-1g2 -D core_period_ps=833
[vars]
flow = "build/flow"
stage = "6_final"
grade = ""
core_period_ps = "889"

[files]
synth = "$flow/results/1_2_yosys.v"
odb = "$flow/results/$stage.odb"
gds = "$flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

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

# Planted faults in the stop-on-full logic, each of which the bench must catch
[[fault]]
patch = "tests/faults/flag_threshold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_uncounted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/live_setting.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_full_event.patch"
fails = "bench"

# Planted fault in the settings compare, which the settings-differ check at the ports must catch
# The bench takes a run's settings at CLEAR and changes offset and gain together only, so it does not catch it.
[[fault]]
patch = "tests/faults/settings_and.patch"
command = "bash tests/settings/run_settings.sh"
says = "settings: FAILED"
