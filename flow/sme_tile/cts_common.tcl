# sme_tile clock tree steps

source flow/common/platform.tcl
source flow/common/scan.tcl

# Read the placed tile at both corners
proc read_placed_tile {} {
  read_platform_lefs
  read_corner_libraries {SS FF}
  read_db build/sme_tile/3_place.odb
  read_sdc constraints/sme_tile_flow.sdc
  set_platform_rc
  set_platform_dont_use
  return [ord::get_db_block]
}

# Read the constraints again with the tree built, so that port delays
# count from the mean clock arrival at the registers
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_sdc constraints/sme_tile_flow.sdc
  estimate_parasitics -placement
}

# Repair setup, then hold at both corners with a margin in ps, then setup
# again, and legalize
proc repair_tile_timing {hold_margin} {
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -skip_last_gasp
  global_connect
  detailed_placement
  check_placement -verbose
}

# Trace every chain through the hold buffers
proc trace_scan_chains {block} {
  foreach segment {0 1 2 3} {
    foreach {head tail} [list scan_e_in\[$segment\] scan_e_out\[$segment\] scan_w_in\[$segment\] scan_w_out\[$segment\]] {
      puts "scan: $head to $tail, [scan::trace $block $head $tail] flops"
    }
  }
}
