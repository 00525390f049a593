# sme_tile: sign-off configuration

include = "signoff/sme_tile.limits.toml"
design = "designs/sme_tile.json"
name = "sme_tile"

[files]
synth = "build/sme_tile/1_synth.v"
odb = "build/sme_tile/final.odb"
gds = "build/sme_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sme_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_tile_shift.sdc"]

# hops to and from the neighbouring tiles
[[timing.port]]
name = ["win_*", "rst_*", "drain_*", "scan_e_*", "scan_w_*"]
modes = ["func"]
input_ns = [-0.05, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# weight inputs from the engine's north or south pins
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clock, scan enable and scan pins in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# weight inputs in scan shift
[[timing.port]]
name = ["wgt_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan flops are swapped in and stitched on the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_e_out*", "scan_w_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the segments are stitched after global placement"

# The tile's own bench drives one tile's pins directly. It sees the reset
# values and lane flags that the engine's ports hide.
[[extra_bench]]
top = "sme_tile_tb"
files = ["tests/tile/sme_tile_tb.sv"]
