# sme_engine clock tree plan

# Estimate clock wires as M6 at double width, half the resistance of a
# plain M6 wire, as the spine is routed and as the trial tree measured it
set rc_file [open $platform_dir/setRC.tcl]
regexp {layer M6 -resistance (\S+) -capacitance (\S+)} [read $rc_file] -> m6_resistance m6_capacitance
close $rc_file
set_wire_rc -clock -resistance [expr {$m6_resistance / 2}] -capacitance $m6_capacitance

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc centre {box axis} {
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Add a clock buffer at a point, driven by a net, and return its output net
proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Plan points: the clock pin, the middle channel, the taps and the control column
proc plan_points {block clock_port tile_pins} {
  set core [$block getCoreArea]
  set pin_x [centre [$clock_port getBBox] x]
  set north_tile_bottom [$core yMax]
  set south_tile_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[string match *_r0_* [$inst getName]]} {
        set north_tile_bottom [expr {min($north_tile_bottom, [[$inst getBBox] yMin])}]
      } else {
        set south_tile_top [expr {max($south_tile_top, [[$inst getBBox] yMax])}]
      }
    }
  }
  set middle_y [expr {($north_tile_bottom + $south_tile_top) / 2.0 / $::dbu}]
  set top_y [expr {[$core yMax] / double($::dbu) - 1.0}]
  set control_x [expr {([$core xMin] / double($::dbu)) + 12.5}]
  set tap_x {}
  dict for {column pins} $tile_pins {
    set sum 0
    foreach iterm $pins {
      set sum [expr {$sum + [centre [$iterm getBBox] x]}]
    }
    dict set tap_x $column [expr {$sum / [llength $pins]}]
  }
  set trunk_length [expr {$top_y - $middle_y}]
  return [dict create core $core pin_x $pin_x middle_y $middle_y top_y $top_y control_x $control_x \
    tap_x $tap_x trunk_length $trunk_length]
}

# Point at a distance down the trunk and west along the middle channel
proc path_point {distance} {
  global pin_x top_y middle_y trunk_length
  if {$distance <= $trunk_length} {
    return [list $pin_x [expr {$top_y - $distance}]]
  }
  return [list [expr {$pin_x - ($distance - $trunk_length)}] $middle_y]
}
