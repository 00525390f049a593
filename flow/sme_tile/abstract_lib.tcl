# sme_tile timing view at one corner

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output, which hides hold misses at the engine.
source flow/common/platform.tcl
source flow/common/view_checks.tcl

set corner $::env(TILE_CORNER)
set mode [expr {[info exists ::env(TILE_VIEW_MODE)] ? $::env(TILE_VIEW_MODE) : "flow"}]
if {$mode eq "flow"} {
  set output build/sme_tile/sme_tile_$corner.lib
  set library sme_tile_$corner
  set sdc constraints/sme_tile_flow.sdc
} elseif {$mode eq "shift"} {
  set output build/sme_tile/sme_tile_shift_$corner.lib
  set library sme_tile_shift_$corner
  set sdc constraints/sme_tile_shift.sdc
} else {
  error "view: unknown mode $mode"
}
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
# once the tree builder has placed its clkbuf cells
set ::timing_view 1
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set ::clock_tree_built 1
}

# Read the SDC without its input drivers. The writer would count a driver
# into every arc, and the check tables below give each input's transition.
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

# Write the scalar view, then turn its setup and hold arcs into derated
# tables over the input transition. Every input of the tile is on clk.
write_timing_model -library_name $library -cell_name sme_tile $output.scalar
set inputs [get_ports -filter "direction == input && name != clk"]
set transitions {5 25 50 100 200 320}
view_launch_at_edge clk $inputs
set slacks [view_input_slack_tables $inputs $transitions]
view_check_tables $output.scalar $output $slacks $transitions
file delete $output.scalar
