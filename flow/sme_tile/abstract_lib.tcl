# sme_tile early and late timing views at one corner

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output, which hides hold misses at the engine.
source flow/common/platform.tcl
source flow/common/view_tables.tcl

set corner $::env(TILE_CORNER)
set mode [expr {[info exists ::env(TILE_VIEW_MODE)] ? $::env(TILE_VIEW_MODE) : "flow"}]
if {$mode eq "flow"} {
  set library sme_tile_$corner
  set sdc constraints/sme_tile_flow.sdc
} elseif {$mode eq "shift"} {
  set library sme_tile_shift_$corner
  set sdc constraints/sme_tile_shift.sdc
} else {
  error "view: unknown mode $mode"
}
set late build/sme_tile/$library.lib
set early build/sme_tile/${library}_early.lib
read_platform_lefs
read_corner_libraries [string toupper $corner]
read_db $::env(TILE_DATABASE)

# The shift view leaves out the clock gates' enable checks, which a high
# scan_en makes void. OpenSTA passes no rising edge through an ICG whose SE
# is held at 1, so hold each SE at 0 and remove the enable check instead,
# which leaves the gate open as a high SE does.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [sta::find_pin [get_full_name $gate]/SE]
    set_disable_timing -from CLK -to ENA $gate
  }
}

# Leave the clock port's driver out of the view, and propagate the clock
# once the tree has its buffers (the trial tree's clkbuf cells or the leaf
# buffers of the clock tree stage)
set ::timing_view 1
if {[llength [get_cells -quiet {clkbuf_* clk_leaf_buffer_*}]] > 0} {
  set ::clock_tree_built 1
}

# Read the SDC without its input drivers. The writer would count a driver
# into every arc, and the tables below give each input's transition.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_platform_rc

# Annotate the routed tile from its extraction, a placed one from placement
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the scalar view, then measure the tables of both views. Every
# input of the tile is on clk.
write_timing_model -library_name $library -cell_name sme_tile $late.scalar
set clocks [get_ports clk]
set inputs [get_ports -filter "direction == input && name != clk"]
view_launch_at_edge clk $inputs
set slacks [view_input_slack_tables $clocks $inputs]
set arrivals [view_output_arrivals $clocks]
set tree [view_clock_tree_latencies $clocks]
view_write $late.scalar $library $early $late $slacks $arrivals $tree
file delete $late.scalar
