# sme_engine cell boxes for the layout picture

# Write one line a cell: its kind and its corners in microns
proc write_boxes {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set die [$block getDieArea]
  puts $out "die [box_microns $die]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
      continue
    }
    if {[$master isBlock]} {
      set kind tile
    } elseif {[string match clock_* [$inst getName]]} {
      set kind clock
    } elseif {[string match spare_* [$inst getName]]} {
      set kind spare
    } elseif {[$master isSequential]} {
      set kind flop
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    puts $out "$kind [box_microns [$inst getBBox]]"
  }
  close $out
}

proc box_microns {box} {
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [ord::dbu_to_microns $value]]
  }
  return $corners
}
