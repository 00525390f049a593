# Link check of both final netlists

source $::env(PROJECT_ROOT)/flow/common/platform.tcl

# The kit's Liberty has timing groups on output pins, which the timer
# ignores with a warning each
suppress_msg 1212

foreach library [corner_libraries SS] {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design sme_engine

# Stop unless all 16 tiles are linked to the tile netlist
set tiles 0
foreach inst [get_cells -filter "ref_name == sme_tile" *] {
  if {![get_property $inst is_hierarchical]} {
    error "link: [get_full_name $inst] is not linked to the tile netlist"
  }
  incr tiles
}
if {$tiles != 16} {
  error "link: $tiles sme_tile instances, expected 16"
}
puts "link: sme_engine links with 16 sme_tile instances, [llength [get_cells -hierarchical *]] cells"
