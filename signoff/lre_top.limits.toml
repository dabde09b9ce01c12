# lre_top: top level of the LRE state engine (requirements: Targets)
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the 12,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core and fabric clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.075]

# Port budgets, func
[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["state_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Port budgets, shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: core cycles per token per head, sustained workload
[[goal]]
figure = "bench_token_cycles"
max = 1024

# Outline, fixed at RTL freeze: an L in a 716.148 x 395.28 um box (the figure counts the box)
[[goal]]
figure = "die_area_um2"
min = 283078
max = 283080
