# sme_tile: one lane row of the engine, hardened once and placed 16 times

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 26,000 cells
cells = 52000

# 1% of the 3% static drop budget; the engine level holds the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline frozen with the RTL: die 79.65 x 90.45 um at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7205
