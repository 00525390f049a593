# sme_engine control column picture with the used spares

read_db $::env(PATCH_IMAGE_DATABASE)
set block [ord::get_db_block]
set area {0 0 40 199.26}

# List the used spare cells: a used spare drives a net
set file [open $::env(PATCH_IMAGE_SPARES) w]
puts $file "area $area"
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set output [$inst findITerm [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  puts $file "[$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $file

proc column_picture {path area} {
  # Show signal wiring over the cells, without fill, supplies and the top layers
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  save_image -area $area -width 400 $path
}

gui::show "column_picture [file normalize $::env(PATCH_IMAGE_OUTPUT)] [list $area]" false
