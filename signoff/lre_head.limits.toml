# lre_head: one head partition of the LRE state engine (requirements: Targets)
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Outline, fixed at RTL freeze: 119.232 x 184.14 um at the 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 21954
max = 21956
