# sme_tile clock tree and timing repair

source flow/sme_tile/cts_common.tcl
source flow/common/checks.tcl

# The FF Liberty gives a few RVT cells arcs that the SS Liberty lacks. The
# timer warns once for each, and the log gate would read those warnings as
# constraints that match nothing.
suppress_message STA 1111

set block [read_placed_tile]

# Swap the clock gates for the strongest SLVT gate. The RVT gates from the
# RTL wrapper added 30 ps of latency at the slow corner, and the 50 gates
# are a small part of the SLVT budget.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Sort the clock pin loads into clock gates and ungated registers
set clock_net [get_nets clk]
set gate_pins {}
set register_pins {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}
puts "clock: [llength $gate_pins] clock gates and [llength $register_pins] ungated registers on clk"

# Centre of a list of pins in microns
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Region of a pin, by side of the clock pin and half of the core
proc pin_region {pin split_x split_y} {
  lassign [pins_centre [list $pin]] x y
  return [expr {($x < $split_x ? "west" : "east")}]_[expr {($y < $split_y ? "south" : "north")}]
}

# Split pins into groups of about size pins by location (k-means)
proc cluster_pins {pins size} {
  set points {}
  foreach pin $pins {
    lappend points [pins_centre [list $pin]]
  }
  set count [expr {int(ceil([llength $pins] / double($size)))}]

  # Seed the centres at even steps through the pins in x order
  set order [lsort -real -indices [lmap point $points {lindex $point 0}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [lindex $order [expr {$k * [llength $pins] / $count}]]]
  }

  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] x y
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [linsert [lindex $members $best] end $index]
      incr index
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach member $group {
        set x [expr {$x + [lindex $points $member 0]}]
        set y [expr {$y + [lindex $points $member 1]}]
      }
      lset centres $k [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
  }

  set clusters {}
  foreach group $members {
    if {[llength $group] > 0} {
      lappend clusters [lmap member $group {lindex $pins $member}]
    }
  }
  return $clusters
}

# Split pins into groups of at most size pins, each a compact patch of the
# core, by halving the pins along the longer side of their box. Groups of
# equal size give the leaf buffers equal loads.
proc split_pins {pins size} {
  set count [expr {int(ceil([llength $pins] / double($size)))}]
  set points {}
  foreach pin $pins {
    lappend points [list {*}[pins_centre [list $pin]] $pin]
  }
  return [split_points $points $count]
}

proc split_points {points count} {
  if {$count <= 1} {
    return [list [lmap point $points {lindex $point 2}]]
  }

  # Cut across the longer side
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]

  # Give each half its share of the groups
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $points] * double($first_count) / $count)}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_points [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Mean clock latency of the registers of each branch at one corner
proc branch_latencies {branch_registers corner} {
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set latency [get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners $corner]]
  }
  set means {}
  dict for {net names} $branch_registers {
    set values {}
    foreach name $names {
      if {[dict exists $latency $name]} {
        lappend values [dict get $latency $name]
      }
    }
    if {[llength $values] > 0} {
      dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

# Estimate the wires from a global route. Placement estimates read the
# nets of gates that reach six leaf buffers across a lane about 25 ps slower
# than the extraction of the routed tile, so leaves padded to them came out
# 30 ps apart after routing.
proc estimate_routed_parasitics {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Put a small buffer beside each leaf buffer whose registers lie more than
# tolerance (ps) before the latest leaf, ahead of its input, one more on
# each pass. A pad drives one short net, so it adds about 8 ps at SS and
# toggles only with its gate. Leaves below a gate that drives one leaf
# buffer come about 40 ps before those below a gate that drives six across
# the lane.
proc pad_clock_leaves {leaf_registers corner buffer_cell tolerance} {
  set added 0
  estimate_routed_parasitics
  set means [branch_latencies $leaf_registers $corner]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set early {}
    dict for {net mean} $means {
      if {$mean < $target - $tolerance} {
        lappend early $net
      }
    }
    puts [format "clock: pad pass %d, latest leaf %.1f ps, %d leaves early" $pass $target [llength $early]]
    if {[llength $early] == 0} {
      break
    }
    foreach net $early {
      set leaf [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set input [get_pins -of_objects $leaf -filter "direction == input"]
      set box [[sta::sta_to_db_inst $leaf] getBBox]
      insert_buffer -load_pins $input -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clk_pad_buffer_$added -net_name clk_pad_$added
      incr added
    }
    estimate_routed_parasitics
    set means [branch_latencies $leaf_registers $corner]
  }
  puts "clock: $added pad buffers"
}

# Split the core at the clock pin and across its middle
set clock_term [$block findBTerm clk]
set pin_box [$clock_term getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set split_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]

# Put the ungated registers of each quarter of the core behind one buffer,
# which stands in for the gate delay, so that gated and ungated registers
# sit the same number of stages from the pin. BUFx10 is left out of the
# tree builder's list because it skips a net driven by one of its own.
set branch_nets {}
set trunk_loads $gate_pins
foreach region {west_south east_south west_north east_north} {
  set region_registers {}
  foreach pin $register_pins {
    if {[pin_region $pin $pin_x $split_y] eq $region} {
      lappend region_registers $pin
    }
  }
  if {[llength $region_registers] > 0} {
    set ungated [insert_buffer -load_pins $region_registers -buffer_cell BUFx10_ASAP7_75t_SL \
      -location [pins_centre $region_registers] \
      -buffer_name clk_${region}_ungated_buffer -net_name clk_${region}_ungated]
    lappend trunk_loads [get_pins -of_objects $ungated -filter "direction == input"]
    lappend branch_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $ungated -filter "direction == output"]]]
    puts "clock: $region has [llength $region_registers] ungated registers"
  }
}

# Give each cluster of about six trunk loads a buffer at its centre. One
# buffer for a quarter of the core drove 77 fF with 67 ps of slew, which
# added 40 ps to the clock gates behind it.
set index 0
foreach cluster [cluster_pins $trunk_loads 6] {
  insert_buffer -load_pins $cluster -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [pins_centre $cluster] \
    -buffer_name clk_trunk_buffer_$index -net_name clk_trunk_$index
  incr index
}
puts "clock: $index trunk buffers drive [llength $trunk_loads] loads"

# Drive the trunk buffers from one root buffer at their centre. At the
# clock pin, its wires to the far trunk buffers had 100 to 160 ps of slew.
set trunk_inputs [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [pins_centre $trunk_inputs] \
  -buffer_name clk_root_buffer -net_name clk_root

# Gated clock nets
foreach pin $gate_pins {
  lappend branch_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]]
}

detailed_placement

# Drive the registers of each branch from leaf buffers at the centres of
# groups of about leaf_size registers. The tree builder's H-tree put one
# BUFx16f on every eight registers, and those buffers drew a third of the
# tile's power on the workload. The tree stays SLVT, since a tree of LVT
# buffers put the registers 191 to 231 ps after the clock pin at the slow
# corner, against the limit of 200 ps.
set leaf_size 24
set leaf_buffer BUFx4f_ASAP7_75t_SL
set leaf_count 0
set leaf_registers {}
foreach net $branch_nets {
  set sinks [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  foreach group [split_pins $sinks $leaf_size] {
    set leaf [insert_buffer -load_pins $group -buffer_cell $leaf_buffer \
      -location [pins_centre $group] \
      -buffer_name clk_leaf_buffer_$leaf_count -net_name clk_leaf_$leaf_count]
    set leaf_net [get_full_name [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]]
    dict set leaf_registers $leaf_net [lmap pin $group {get_full_name [$pin instance]}]
    incr leaf_count
  }
}
puts "clock: $leaf_count leaf buffers below [llength $branch_nets] branches"
detailed_placement

# Read the constraints again with the tree built
read_constraints_with_tree
report_register_latency clk

# Pad early leaves on global route estimates, then go back to placement
# estimates for repair
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pad_clock_leaves $leaf_registers SS BUFx2_ASAP7_75t_SL 6
report_register_latency clk
detailed_placement
estimate_parasitics -placement
report_register_latency clk

# Size up each input port buffer that loads more than four cells.
# Each window bit loads the seven lane copies and the east register across
# the tile, and a BUFx2 left 230 ps of slew at the far copies, which set
# the near copies' hold against the far copies' setup.
set port_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach buffer [get_cells -filter "ref_name =~ BUF*" input*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] > 4} {
    [sta::sta_to_db_inst $buffer] swapMaster $port_buffer_master
  }
}
estimate_parasitics -placement

# Put the hold delay of each shared input ahead of its port buffer. Hold
# repair put a BUFx2 behind the port buffer, driving all eight copies of a
# window bit, and that net's 190 ps of slew took 9 ps of setup at SS after
# routing. A BUFx2 RVT ahead of the buffer adds about 11 ps at FF and 25 ps
# at SS. The count leaves 60 ps of setup at SS for the routed wires.
proc port_path_slack {pin min_max scene} {
  set slack inf
  foreach path_end [find_timing_paths -through $pin -path_delay $min_max -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
  }
  return $slack
}

set hold_target 12.0
set delay_step 11.0
set setup_step 25.0
set setup_floor 60.0
set port_delay_buffers 0
foreach buffer [get_cells -filter "ref_name =~ BUF*" input*] {
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] <= 4} {
    continue
  }
  set hold [port_path_slack $input min FF]
  set setup [port_path_slack $input max SS]
  if {$hold >= $hold_target} {
    continue
  }
  set count [expr {int(ceil(($hold_target - $hold) / $delay_step))}]
  set room [expr {int(floor(($setup - $setup_floor) / $setup_step))}]
  set count [expr {max(0, min($count, $room))}]
  set box [[sta::sta_to_db_inst $buffer] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $input -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name port_hold -net_name port_hold_net
    incr port_delay_buffers
  }
  puts [format "hold: %s hold %.1f setup %.1f, %d delay buffers" [get_full_name $buffer] $hold $setup $count]
}
puts "hold: $port_delay_buffers delay buffers ahead of port buffers"
detailed_placement
estimate_parasitics -placement

# Repair slew and capacitance, setup, then hold at both corners. The hold
# margin leaves room for the few ps that flat timing reads worse inside a
# tile than the tile reads alone.
repair_design
repair_tile_timing 10

# Trace every chain through the hold buffers
trace_scan_chains $block

# reports
estimate_parasitics -placement
report_design_area
report_tile_cells $block
report_register_latency clk
report_clock_latency -clocks clk -scenes SS -include_internal_latency -digits 1
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_tile_timing "clock tree"
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db_atomic build/sme_tile/4_cts.odb
