# sme_engine: sign-off configuration

include = "signoff/sme_engine.limits.toml"
design = "designs/sme_engine.json"
patience = 4

# Stage whose database the layout checks read. A run before routing gives
# -D stage=4_cts or -D stage=5_1_grt to hold the netlist checks to that stage.
[vars]
stage = "final"

[files]
synth = "build/sme_engine/1_synth.v"
odb = "build/sme_engine/$stage.odb"
gds = "build/sme_engine/final.gds"

# No [frozen] table: release 1.3 changes the base layers of both levels,
# so the layout is built from synthesis and no longer compared with a
# frozen start. equiv and rtl still prove the final netlist against the
# synthesized netlist and the RTL.

# modes
[[mode]]
name = "func"
sdc = ["constraints/sme_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_engine_shift.sdc"]

# The hardened tile, from its own build. Sign-off takes one Liberty for
# each corner, and each tile view comes as an early and a late file. Setup
# is judged at SS and hold at FF, so the slow and typical corners take the
# late view, with the latest clock-to-output arrivals, and the fast corner
# the early view, with the earliest.
[[macro]]
name = "sme_tile"
lef = "build/sme_tile/sme_tile.lef"
gds = "build/sme_tile/final.gds"
lib = { slow = "build/sme_tile/sme_tile_ss.lib", typical = "build/sme_tile/sme_tile_tt.lib", fast = "build/sme_tile/sme_tile_ff_early.lib" }

# scan flops are swapped in, the control column chains stitched and the
# turn-around flops put in on the placed database
[[inserted]]
hold = { scan_en = 0, "u_tile_r0_c7/scan_w_in" = 0, "u_tile_r1_c7/scan_w_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the control column chains are stitched after global placement; at the east end a flop (scan_turn_r*) now sits between scan_e_out and scan_w_in of each column 7 tile, since a path that leaves and re-enters one tile was timed 26 ps pessimistically through the tile's view (model-to-flat report), so those tile inputs are held in the comparison, where the tile's own sign-off shows its function does not read them while scan_en is low"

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

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_req", "u_apb_regs.status_ack", "u_core_config.config_ack", "u_core_config.status_req"]
reason = "request and acknowledge of the configuration and status handshakes, each into a sme_sync2 in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.data_out"]
to = ["u_apb_regs.u_sync_core_reset.stage1"]
reason = "the core's synchronized reset, read by the APB registers as a status bit through a sme_sync2"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous core reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.stage1"]
reason = "asynchronous APB reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold"]
to = ["u_core_config.enable", "u_core_config.seq", "u_core_config.staged"]
reason = "configuration held stable while the request is high; the core loads it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.snapshot"]
to = ["u_apb_regs.snapshot"]
reason = "status held stable while the request is high; the APB registers load it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.snapshot_sat"]
to = ["u_apb_regs.sat"]
reason = "STATUS.sat loads the core's held snapshot bit in the pclk cycle after a counted capture, which the synchronized status request enables; the core holds the bit until the acknowledge has gone back low"
