# sme_engine global routing

source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_engine_corners $engine_build/4_cts.odb
set block [ord::get_db_block]
estimate_parasitics -placement
read_engine_constraints

# Hold every spare cell from here on
# The clock tree stage needs the spare flops free to move their clock pins
# onto the tree, so they become dont_touch only once it is built.
check_spares $block "clock tree"
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Route signals on M2 to M7 and the clock on M5 to M7
# M1 holds the cell pins and rails, and M8 and M9 hold the power mesh. The
# clock starts at M5, so that the spine's only horizontal layer is M6, as
# planned. With M4 open to the clock, the tile clock pins spread over 97 ps
# on the global routes.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route, which stops on overflow
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $engine_build/5_1_congestion.rpt \
  -verbose

# timing on the routes
estimate_parasitics -global_routing
report_tile_timing "global route"
report_engine_clock "global route"

# Repair slew and capacitance, then setup and hold, on the routed wires
repair_design
global_route -start_incremental
join_control_fence
detailed_placement
global_route -end_incremental -congestion_report_file $engine_build/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 3
repair_timing -setup -skip_last_gasp -repair_tns 100
global_route -start_incremental
join_control_fence
detailed_placement
global_route -end_incremental -congestion_report_file $engine_build/5_1_congestion_timing.rpt
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_tile_timing "global route after repair"
report_engine_clock "global route after repair"
report_engine_cells $block
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
check_spares $block "global route"

write_db_atomic $engine_build/5_1_grt.odb
