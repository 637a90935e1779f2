# Channel partition after a change made as an ECO: the same limits as the released partition
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the 17,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # 2.0% of the 3% block budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: the routed partition's macros and cells (about 1,095,000 um2)
# at 53% utilization, with the core ring, or 1,280 x 1,644 um
[[goal]]
figure = "die_area_um2"
max = 2105000
