# sme_tile trial clock tree and hold repair

source flow/sme_tile/cts_common.tcl

set block [read_placed_tile]

# Swap the clock gates for their LVT twins. The RVT gates from the RTL
# wrapper put the registers behind them 30 ps later at the slow corner.
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  }
}

# Build the tree from SLVT buffers. A tree of LVT buffers reached 236 ps
# of latency against the limit of 200, and its few hundred buffers stay far
# below the SLVT limit of 28% of the cells.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers
set_dont_use $clock_buffers
detailed_placement

# Read the constraints again with the tree built
read_constraints_with_tree

# Repair setup, then hold at both corners without margin. A hold margin of
# 10 ps padded the window input branches that all lanes share, and cost the
# lane copies 17 ps of setup.
repair_tile_timing 0

# Trace every chain through the hold buffers
trace_scan_chains $block

# reports
estimate_parasitics -placement
report_design_area
report_clock_latency -clocks clk -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db_atomic build/sme_tile/4_cts_trial.odb
