# Power breakdown groups

# Each level lists, in order of precedence, the patterns that name:
# registers, the register group of each flop;
# gates, the register group that each clock gate clocks;
# pins, the group of each hard block input, whose cone feeds the block;
# ports, the group of each output port, whose cone feeds the port;
# clocks, the branch that starts at each clock port;
# branches, the clock cells that start a branch of their own;
# cells, the clock cells that form a line of their own without one;
# spares, the cells that stand unused for a later patch;
# patched, the group of each spare flop that a patch put to use, by the net
# that its output drives;
# cones, the name of a group's cone in the tables, where it has one.
# A cone that reaches a scan input or a scan enable is named scan.
set level_rules {
  sme_tile {
    registers {
      {^win_out_(data\[|valid\$|first\$|last\$)} {window hop}
      {/window\[} {window copies}
      {/weight\[} {weights}
      {/stage1_(activation|value)\[} {L1 byte selects}
      {/stage2_rows\[} {L2 carry-save rows}
      {/stage3_sum\[} {product sum}
      {/accumulator\[} {accumulator}
      {/drain_data\[} {drain}
      {/(stage[0-3]_(valid|first|last|mismatch|weight_valid)|error_pending|drain_valid|drain_err)\$} {tags}
      {^rst_out\$} {reset}
    }
    gates {
      {^u_east_gate\.} {window hop}
      {/u_window_gate\.} {window copies}
      {/u_weight_gate\.} {weights}
      {/u_stage1_gate\.} {L1 byte selects}
      {/u_stage2_gate\.} {L2 carry-save rows}
      {/u_stage3_gate\.} {product sum}
      {/u_accumulator_gate\.} {accumulator}
      {/u_drain_gate\.} {drain}
    }
    pins {}
    ports {
      {^win_out_} {window hop}
      {^drain_out_data} {drain}
      {^drain_out_(valid|err)} {tags}
      {^rst_out} {reset}
      {^scan_} {scan}
    }
    clocks {
      {^clk$} {trunk and root}
    }
    branches {
      {^clk_(root|trunk)_buffer} {trunk and root}
      {ungated_buffer} {ungated}
    }
    cells {
      {clk_balance_buffer} {balance buffers}
    }
    spares {}
    patched {}
    cones {
      {window hop} {window input and output ports}
      {window copies} {window input path}
      {weights} {weight input path}
      {L1 byte selects} {crossbar}
      {L2 carry-save rows} {multipliers}
      {product sum} {carry-save adder tree}
      {accumulator} {accumulator adder}
      {drain} {drain mux and ports}
      {tags} {tag logic}
    }
  }
  sme_engine {
    registers {
      {^u_sequencer/} {sequencer}
      {^u_skid_buffer/} {skid buffer}
      {^u_issue_pipe/} {issue pipe}
      {^g_requantizer\[} {requantizers}
      {^u_pass_tracker/} {pass tracker}
      {^u_result_fifo/} {result FIFO}
      {^u_core_config/} {core config}
      {^u_apb_regs/} {APB registers}
      {^u_(core|apb)_reset_sync/} {reset syncs}
      {^spare_} {spares}
      {^scan_turn_} {turn-around flops}
    }
    gates {
      {^u_skid_buffer/} {skid buffer}
      {^u_issue_pipe/} {issue pipe}
      {^g_requantizer\[} {requantizers}
      {^u_result_fifo/} {result FIFO}
      {^u_core_config/} {core config}
      {^u_apb_regs/} {APB registers}
    }
    pins {
      {^wgt_} {tile weight inputs}
      {^win_in_} {tile window inputs}
      {^drain_in_} {tile drain inputs}
      {^rst_in$} {tile reset inputs}
      {^scan_} {scan}
    }
    ports {
      {^res_} {result FIFO}
      {^(prdata|pready|pslverr)} {APB registers}
      {^win_ready$} {skid buffer}
      {^win_issue$} {issue pipe}
      {^scan_} {scan}
    }
    clocks {
      {^clk$} {spine and tile taps}
      {^pclk$} {APB clock}
    }
    branches {
      {^clock_control} {control column trunk}
      {^clock_ungated_} {ungated}
      {^clock_turn} {turn-around flops}
    }
    cells {
      {^clock_pad_} {tap pads}
      {(^|/)clock_balance_} {balance buffers}
    }
    spares {
      {^spare_} {spares}
    }
    patched {
      {^patch_u_pass_tracker_} {pass tracker}
      {^patch_u_core_config_} {core config}
      {^patch_u_apb_regs_} {APB registers}
      {^patch_u_sequencer_} {sequencer}
      {^patch_u_result_fifo_} {result FIFO}
      {^patch_g_requantizer} {requantizers}
    }
    cones {}
  }
}
