# Top level after a change made as an ECO: the same limits as the released top level
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the 13,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.0                  # 1.0% of the 3% block budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 50.0                   # 20 MHz front end
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "spec*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "eq*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "fe_rpt*"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 10

[[goal]]
figure = "bench_bin_cycles"        # FIGURE bin_cycles, workload run
max = 6.0

[[goal]]
figure = "bench_eq_latency_cycles" # FIGURE eq_latency_cycles
max = 64

# Outline at RTL freeze: the L's bounding box, 3,900 x 3,868 um, with partitions of
# 1,280 x 1,644 um, the corner region and 30 um channels
[[goal]]
figure = "die_area_um2"
max = 15090000
