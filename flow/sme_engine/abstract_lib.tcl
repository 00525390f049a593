# sme_engine early and late timing views at one corner

source [file join [file dirname [info script]] views.tcl]
source $::env(PROJECT_ROOT)/flow/common/view_tables.tcl

# Load one corner a session, because with several loaded every view gets the
# slow corner's clock-to-output, which hides hold misses at the chip.
set corner $::env(ENGINE_CORNER)
set mode $::env(ENGINE_VIEW_MODE)
if {$mode eq "func"} {
  set library sme_engine_$corner
  set tile_library sme_tile_$corner
} elseif {$mode eq "shift"} {
  set library sme_engine_shift_$corner
  set tile_library sme_tile_shift_$corner
} else {
  error "view: unknown mode $mode"
}
set late $engine_build/$library.lib
set early $engine_build/${library}_early.lib
read_db $::env(ENGINE_DATABASE)
read_corner_libraries [string toupper $corner]
read_liberty -min $tile_views/${tile_library}_early.lib
read_liberty -max $tile_views/$tile_library.lib

# Each padded tap net shares its name with a pad buffer, so the SPEF reader
# takes the net's inner nodes for pins of that buffer and warns about each.
# Those nets stay partly annotated, at about 0.3 fF each.
suppress_message STA 1652
read_spef $::env(ENGINE_SPEF)

# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1,
# which leaves every gated register of the shift mode without a clock. Hold
# each gate's SE at 0 and remove its enable checks instead, which leaves the
# gate open as a high SE does. This is done before the SDC is read, so that
# the port budgets count the gated registers too.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [sta::find_pin [get_full_name $gate]/SE]
    set_disable_timing -from CLK -to ENA $gate
  }
}

# Leave the clock ports' driver out of the view, and propagate the built tree
set ::timing_view 1
set ::clock_tree_built 1

# Read the SDC without its input drivers and output loads, and keep the
# inputs that it bounds without clock latency (the two resets), whose setup
# arcs then leave the latency out as the bound does. The writer
# would count a driver into every arc, and the tables below give each
# input's transition and each output's load. The writer sets the loads
# aside, but a later set_load 0 did not lower the SDC's 10 fF here, which
# timed every output 13 to 36 ps late in both views.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
set bounds [view_read_sdc_bounds $::env(PROJECT_ROOT)/constraints/sme_engine_$mode.sdc]
if {[lsort [dict keys $bounds]] ne {presetn rst_n}} {
  error "view: expected latency-free bounds on presetn and rst_n, found [dict keys $bounds]"
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load

# worst paths at this corner
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# Latency inside each tile for the clock tree path arcs, from the tile
# views' own tables at the transition at its clock pin
set tile_tree [dict create \
  min [view_read_clock_tree $tile_views/${tile_library}_early.lib clk min] \
  max [view_read_clock_tree $tile_views/$tile_library.lib clk max]]
proc tile_latency {side rf transition} {
  lassign [dict get $::tile_tree $side $rf] transitions values
  return [view_interpolate $transitions $values $transition]
}
set tile_clocks {}
foreach tile [get_cells -filter "ref_name == sme_tile" *] {
  dict set tile_clocks [get_full_name $tile]/clk tile_latency
}

# Write the scalar view, then measure the tables of both views, with each
# input on its own clock
write_timing_model -library_name $library -cell_name sme_engine $late.scalar
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[10]}]
set apb_names [lmap port $apb_inputs {get_full_name $port}]
set core_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni [concat clk pclk $apb_names]} {
    lappend core_inputs $port
  }
}
set clocks [get_ports {clk pclk}]
view_launch_at_edge clk $core_inputs
view_launch_at_edge pclk $apb_inputs
set slacks [view_input_slack_tables $clocks [concat $core_inputs $apb_inputs]]
set arrivals [view_output_arrivals $clocks]
set tree [view_clock_tree_latencies $clocks $tile_clocks]
view_write $late.scalar $library $early $late $slacks $arrivals $tree $bounds
file delete $late.scalar
