# ECO steps on a routed database

# Return each register data pin below the hold target at FF with its slack
proc eco_hold_endpoints {target} {
  # Copy the names out first, because a later timing query frees the paths
  set found {}
  foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
      lappend found [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $found
}

# Put delay buffers in front of each pin below the hold target, one for
# each step of missing hold while the pin's setup slack at SS keeps the
# given room. Counts come from the extracted timing before any edit,
# because a pin that leaves an annotated net makes the timer read that net
# without its wire. Returns the new buffer names.
proc eco_hold_buffers {target buffer_cell hold_step setup_step setup_floor} {
  set added {}
  foreach {name hold} [eco_hold_endpoints $target] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set wanted [expr {int(ceil(($target - $hold) / $hold_step))}]
    set room [expr {int(floor(($setup - $setup_floor) / $setup_step))}]
    set count [expr {max(0, min($wanted, $room))}]
    if {$count == 0} {
      puts [format "eco: %s hold %.1f setup %.1f left without a buffer" $name $hold $setup]
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set names {}
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
        -location $location -buffer_name hold_eco -net_name hold_eco_net]
      lappend names [get_full_name $buffer]
    }
    lappend added {*}$names
    puts [format "eco: %s hold %.1f setup %.1f, buffers %s" $name $hold $setup $names]
  }
  return $added
}

# Legalize new and resized cells with every cell that is unchanged since
# the snapshot locked
proc eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroy the wires of every signal net on the named cells and on the cells
# within reach (um) of them, in their row and the rows above and below. A
# neighbour's pin can lose its access point to a new or resized cell, and
# the detailed router then stops with DRT-1231 unless that net is routed
# again too. Clock nets keep their wires, so that the tree's latency stays
# as built. Returns the rerouted net names.
proc eco_release_wires {block names reach} {
  set reach [ord::microns_to_dbu $reach]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set rerouted {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$other xMin] <= $x1 && [$other xMax] >= $x0 && [$other yMin] <= $y1 && [$other yMax] >= $y0} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  return [lsort -unique $rerouted]
}

# Master and location of every cell, by name
proc eco_snapshot {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}

# Names of the cells that are new, resized or moved since a snapshot
proc eco_changed_insts {block before} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend found $name
    }
  }
  return $found
}

# Destroy the wires of the nets on the pins in ECO_RELEASE_PINS, those on
# which an earlier session's detailed routing stopped with DRT-1231
proc eco_release_pins {block} {
  set released {}
  if {![info exists ::env(ECO_RELEASE_PINS)]} {
    return $released
  }
  foreach name [split [string trim $::env(ECO_RELEASE_PINS)] "\n"] {
    set pin [sta::sta_to_db_pin [get_pins [string map {\\ {}} $name]]]
    set net [$pin getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend released [$net getName]
    puts "eco: net [$net getName] on $name released after DRT-1231"
  }
  return $released
}

# Trade hold for setup on the delay chains of the input ports. Walk the
# chain of RVT delay buffers behind each input port, and while the chain's
# setup at SS is below the setup target and its hold at FF keeps the hold
# floor plus the cost of one swap, swap the chain's last RVT buffer for the
# faster cell of the same footprint. The cells keep their places and pins.
# Returns the swapped cell names.
proc eco_trade_port_hold {slow_cell fast_cell setup_target hold_floor hold_cost} {
  set swapped {}
  set fast_master [[ord::get_db] findMaster $fast_cell]
  foreach port [get_ports -filter "direction == input"] {
    # Collect the chain from the port
    set chain {}
    set net [get_nets -quiet [get_full_name $port]]
    while {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set cell [lindex [get_cells -of_objects $loads] 0]
      if {[get_property $cell ref_name] ne $slow_cell} {
        break
      }
      lappend chain $cell
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    if {[llength $chain] == 0} {
      continue
    }

    # Swap from the chain's end while setup is short and hold allows it
    set output [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
    foreach cell [lreverse $chain] {
      set setup [get_property $output slack_max]
      set hold [get_property $output slack_min]
      if {$setup >= $setup_target} {
        break
      }
      if {$hold < $hold_floor + $hold_cost} {
        puts [format "eco: %s setup %.1f hold %.1f left as it is" [get_full_name $port] $setup $hold]
        break
      }
      [sta::sta_to_db_inst $cell] swapMaster $fast_master
      lappend swapped [get_full_name $cell]
      puts [format "eco: %s setup %.1f hold %.1f, %s swapped to %s" [get_full_name $port] $setup $hold [get_full_name $cell] $fast_cell]
    }
  }
  return $swapped
}
