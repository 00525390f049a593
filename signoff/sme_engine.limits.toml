# sme_engine: control column and 16 tiles

kind = "block"
kit = "asap7"

# planned size of the engine's own logic: twice the estimate of 15,000 cells
cells = 30000

# 2% of the 3% static drop budget; each tile holds the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core and APB clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# window input, weight timing strobe and result stream
[[timing.port]]
name = ["win_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# weight streams
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clocks, resets and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every port in scan shift, at the APB share of the 100 MHz period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained throughput: one pass of K = 1,024 every 64 cycles
[[goal]]
figure = "bench_pass_cycles"
max = 64

# outline frozen with the RTL: die 759.9 x 199.3 um, two rows of eight tiles and the control column
[[goal]]
figure = "die_area_um2"
max = 151420

# power on the sustained workload of the engine bench, at the typical corner:
# at least 10% below release 1.2's 228.0 mW
[power]
mode = "func"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 205.0
