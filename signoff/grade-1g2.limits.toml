# Goethite-EYE 1.2 GHz grade

# Functional clocks, tighter than the specification's
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666

# Workload for power and IR drop, with core_clk at the grade's period
[power]
workload = "test=workload +period_ns=0.833"

# Release 3.0 holds release 2.2's setup slack at this grade and release 2.1's hold margin at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.0251

[[goal]]
figure = "hold_slack_ns"
min = 0.0089
