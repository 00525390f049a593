# sme_engine timing view at one corner

source [file join [file dirname [info script]] views.tcl]
source $::env(PROJECT_ROOT)/flow/common/view_checks.tcl

# Load one corner a session, because with several loaded every view gets the
# slow corner's clock-to-output, which hides hold misses at the chip.
set corner $::env(ENGINE_CORNER)
set output $engine_build/sme_engine_$corner.lib
read_db $::env(ENGINE_DATABASE)
read_corner_libraries [string toupper $corner]
read_liberty $tile_views/sme_tile_$corner.lib

# Each padded tap net shares its name with a pad buffer, so the SPEF reader
# takes the net's inner nodes for pins of that buffer and warns about each.
# Those nets stay partly annotated, at about 0.3 fF each.
suppress_message STA 1652
read_spef $::env(ENGINE_SPEF)

# Leave the clock ports' driver out of the view, and propagate the built tree
set ::timing_view 1
set ::clock_tree_built 1

# Read the SDC without its input drivers. The writer would count a driver
# into every arc, and the check tables below give each input's transition.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# worst paths at this corner
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# Write the scalar view, then turn its setup and hold arcs into derated
# tables over the input transition, with each input on its own clock
write_timing_model -library_name sme_engine_$corner -cell_name sme_engine $output.scalar
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[10]}]
set apb_names [lmap port $apb_inputs {get_full_name $port}]
set core_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni [concat clk pclk $apb_names]} {
    lappend core_inputs $port
  }
}
set transitions {5 25 50 100 200 320}
view_launch_at_edge clk $core_inputs
view_launch_at_edge pclk $apb_inputs
set slacks [view_input_slack_tables [concat $core_inputs $apb_inputs] $transitions]
view_check_tables $output.scalar $output $slacks $transitions
file delete $output.scalar
