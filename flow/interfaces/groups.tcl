# Interface groups of both levels

# Each level lists its groups in table order, as key and title. The timing
# session builds each group's path query from the key, and the table step
# expects every key of its level in both corners.
set interface_groups {
  sme_tile {
    window_in   "window hop inputs (win_in_*, rst_in)"
    window_out  "window hop outputs (win_out_*, rst_out)"
    weight_in   "weight inputs (wgt_*)"
    drain_in    "drain hop inputs (drain_in_*)"
    drain_out   "drain hop outputs (drain_out_*)"
    scan_in     "scan inputs (scan_e_in, scan_w_in)"
    scan_out    "scan outputs (scan_e_out, scan_w_out)"
    registers   "register to register"
    crossings   "clock domain crossings"
  }
  sme_engine {
    window_hops  "window hops between tiles"
    window_lead  "window lead into column 0"
    weight_in    "weight inputs to the tiles"
    drain_hops   "drain hops between tiles"
    drain_column "drain from column 0 into the control column"
    control_clk  "control column, register to register on clk"
    control_pclk "control column, register to register on pclk"
    apb_in       "APB inputs"
    apb_out      "APB outputs"
    stream_in    "activation and result stream inputs"
    stream_out   "activation and result stream outputs"
    reset_in     "asynchronous reset inputs (rst_n, presetn)"
    scan_heads   "scan chain heads (scan_in)"
    scan_hops    "scan hops between tiles"
    scan_turn    "scan turn-around at column 7"
    scan_tails   "scan chain tails (scan_out)"
    clk_to_pclk  "crossing from clk to pclk"
    pclk_to_clk  "crossing from pclk to clk"
  }
}
