# sme_engine routed picture

read_db build/sme_engine/final.odb

proc route_picture {path} {
  # Show signal and clock wiring over the cells and tiles, without fill and supplies
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $path
}

gui::show "route_picture [file normalize build/sme_engine/route.png]" false
