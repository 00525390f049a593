# sme_tile timing view at one corner

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output, which hides hold misses at the engine.
source flow/common/platform.tcl

set corner $::env(TILE_CORNER)
set output build/sme_tile/sme_tile_$corner.lib
read_platform_lefs
read_corner_libraries [string toupper $corner]
read_db $::env(TILE_DATABASE)

# Leave the clock port's driver out of the view, and propagate the clock
# once the tree builder has placed its clkbuf cells
set ::timing_view 1
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set ::clock_tree_built 1
}
read_sdc constraints/sme_tile_flow.sdc
set_platform_rc

# Annotate the routed tile from its extraction, a placed one from placement
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name sme_tile_$corner -cell_name sme_tile $output.tmp
file rename -force $output.tmp $output
