# sme_tile setup and hold ECO on the routed database

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

# The FF Liberty gives a few RVT cells arcs that the SS Liberty lacks. The
# timer warns once for each, and the log gate would read those warnings as
# constraints that match nothing.
suppress_message STA 1111

read_platform_lefs
read_corner_libraries {SS FF}
read_db build/sme_tile/5_route.odb
set_platform_rc
set_platform_dont_use
set block [ord::get_db_block]

# Annotate both corners from the extraction of the routed database
foreach corner {SS FF} {
  read_spef -corner $corner build/sme_tile/6_eco_routed.spef
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/sme_tile_flow.sdc
report_tile_timing "routed"
report_checks -path_delay max -scenes SS -group_path_count 10 -format end -digits 1

# Take the fill out and note each cell's master and place
remove_fillers
set before [eco_snapshot $block]

# global route guides of the routed nets
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Repair setup on the extracted wires by sizing and buffering
repair_timing -setup -skip_last_gasp -repair_tns 100

# Delay buffers in front of each pin below 6 ps of hold at FF, one BUFx2
# RVT for each 10 ps missing, while 40 ps of setup at SS remains. Hold
# repair stopped with RSZ-0064 on window copies behind a shared net.
set hold_buffers [eco_hold_buffers 6.0 BUFx2_ASAP7_75t_R 10.0 25.0 40.0]

# Give the window hops back their setup margin from their hold margin. The
# routed tile read 3.9 ps of setup at SS on the window inputs against 4.3 ps
# in release 1.2, with 6.2 ps of hold at FF against 1.3 ps. An LVT BUFx2 in
# place of an RVT one in a port delay chain gains about 7 ps at SS and loses
# about 2 ps at FF.
set swapped [eco_trade_port_hold BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L 8.0 4.0 3.0]

# Legalize the new and resized cells with the others locked, then route
# every net near them again
eco_legalize $block $before
set changed [eco_changed_insts $block $before]
set rerouted [lsort -unique [concat [eco_release_wires $block $changed 1.0] [eco_release_pins $block]]]
puts "eco: [llength $changed] new, resized or moved cells, [llength $hold_buffers] hold buffers, [llength $swapped] port delay buffers swapped, [llength $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file build/sme_tile/6_eco_congestion.rpt
detailed_route -output_drc build/sme_tile/6_eco_drc.rpt -droute_end_iter 40 -verbose 1
set violations [drt::detailed_route_num_drvs]

# fill again, with each flavour's own fill cells
set fill_cells {}
foreach flavour $vt_flavours {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_[dict get $vt_tags $flavour]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report with the routed extraction on unchanged nets. The new nets have no
# parasitics here, and the final stage extracts the whole layout again.
report_design_area
report_tile_cells $block
report_tile_timing "eco"
report_checks -path_delay min -scenes FF -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -format end -digits 1
puts "eco: $violations violations after detailed route"

write_db_atomic build/sme_tile/6_eco.odb

# Stop on a routing violation. The final stage judges timing on a fresh
# extraction.
if {$violations > 0} {
  error "eco: $violations routing violations in build/sme_tile/6_eco_drc.rpt"
}
