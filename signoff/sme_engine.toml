# sme_engine: sign-off configuration

include = "signoff/sme_engine.limits.toml"
design = "designs/sme_engine.json"
patience = 4

[files]
synth = "build/sme_engine/1_synth.v"
odb = "build/sme_engine/final.odb"
gds = "build/sme_engine/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sme_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_engine_shift.sdc"]

# the hardened tile, from its own build
[[macro]]
name = "sme_tile"
lef = "build/sme_tile/sme_tile.lef"
gds = "build/sme_tile/final.gds"
lib = { slow = "build/sme_tile/sme_tile_ss.lib", typical = "build/sme_tile/sme_tile_tt.lib", fast = "build/sme_tile/sme_tile_ff.lib" }

# scan flops are swapped in and stitched on the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the control column chains are stitched after global placement"

# Chain heads in the functional mode, where scan_en is low and no flop takes
# SI, given the stream inputs' budget on the chain's own clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in[10]"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
