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
