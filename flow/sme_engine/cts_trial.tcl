# sme_engine trial clock tree

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] boxes.tcl]

read_engine_stage $engine_build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repeater spacing along the trunk and the spine in um
set spine_step [expr {[info exists ::env(SPINE_STEP)] ? $::env(SPINE_STEP) : 100.0}]
set spine_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L

# tile latency from clock pin to registers, midway in the tile's own budget
set tile_latency 140.0

# Clock wire estimate and tree plan
source [file join [file dirname [info script]] clock_plan.tcl]

# Spine on M5 and M6 at double width and spacing
create_ndr -name clock_spine -width {M5 0.048 M6 0.064} -spacing {M5 0.048 M6 0.064}

# Latest or earliest rising clock arrival at a pin in ps
proc arrival {pin_name side} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "cts trial: no clock arrival at $pin_name"
  }
  return [expr {$found * 1e12}]
}

proc mean_arrival {pin_name} {
  return [expr {([arrival $pin_name min] + [arrival $pin_name max]) / 2}]
}

# Split the clock sinks into tile pins by column and control column pins
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set control_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {_c(\d)$} [$inst getName] -> column
    dict lappend tile_pins $column $iterm
  } else {
    lappend control_pins $iterm
  }
}
foreach iterm [concat {*}[dict values $tile_pins] $control_pins] {
  $iterm disconnect
}

set plan [plan_points $block $clock_port $tile_pins]
dict with plan {}
set path_length [expr {$trunk_length + $pin_x - $control_x}]
puts [format "cts trial: trunk %.1f um, spine %.1f um to the control column, repeaters every %.0f um" \
  $trunk_length [expr {$pin_x - $control_x}] $spine_step]

# Place the repeaters down the east end and west along the middle channel
set repeater_positions {}
for {set distance 0} {$distance < $path_length - 0.5 * $spine_step} {set distance [expr {$distance + $spine_step}]} {
  lappend repeater_positions $distance
}
set spine_nets {}
set net $clock_net
set index 0
foreach distance $repeater_positions {
  set net [clock_buffer clock_spine_$index $spine_buffer {*}[path_point $distance] $net]
  lappend spine_nets [list $distance $net]
  incr index
}

# Tap each column from the spine segment that passes over it
dict for {column x} $tap_x {
  set distance [expr {$trunk_length + $pin_x - $x}]
  set source [lindex $spine_nets 0 1]
  foreach item $spine_nets {
    if {[lindex $item 0] <= $distance} {
      set source [lindex $item 1]
    }
  }
  set tap_net [clock_buffer clock_tap_c$column $tap_buffer $x $middle_y $source]
  foreach iterm [dict get $tile_pins $column] {
    $iterm connect $tap_net
  }
}

# Branch to the control column at the west end of the spine
set control_net [clock_buffer clock_control $spine_buffer $control_x $middle_y [lindex $spine_nets end 1]]
foreach iterm $control_pins {
  $iterm connect $control_net
}
foreach item $spine_nets {
  assign_ndr -ndr clock_spine -net [[lindex $item 1] getName]
}
global_connect

# Tree of the control column below its branch, gated nets included
set control_clock_nets [list [$control_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend control_clock_nets [$gated getName]
    }
  }
}
# Join the names with spaces, because the tree builder splits the list itself and keeps the escaped brackets of generate blocks.
clock_tree_synthesis -clk_nets [join $control_clock_nets " "] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -root_buf BUFx8_ASAP7_75t_L -sink_clustering_enable -obstruction_aware -balance_levels
join_control_fence
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the spine delay per 100 um between its first and last repeaters
proc spine_rate {} {
  global spine_nets trunk_length
  set index 0
  set first_index ""
  foreach item $spine_nets {
    if {[lindex $item 0] >= $trunk_length && $first_index eq ""} {
      set first_index $index
    }
    incr index
  }
  set last_index [expr {[llength $spine_nets] - 1}]
  set first_distance [lindex $spine_nets $first_index 0]
  set last_distance [lindex $spine_nets $last_index 0]
  set first_time [mean_arrival clock_spine_$first_index/A]
  set last_time [mean_arrival clock_spine_$last_index/A]
  return [list [expr {100.0 * ($last_time - $first_time) / ($last_distance - $first_distance)}] \
    [expr {$last_distance - $first_distance}] $first_time $last_time]
}

proc tile_arrivals {} {
  global tile_pins
  set found {}
  dict for {column pins} $tile_pins {
    foreach iterm $pins {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      dict set found $name [mean_arrival $name]
    }
  }
  return $found
}

proc control_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {![string match u_tile_* $name]} {
      lappend found [mean_arrival $name]
    }
  }
  return $found
}

set report [open $engine_build/cts_trial.rpt.tmp w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

lassign [spine_rate] rate measured first_time last_time
note [format "spine: %.1f ps per 100 um over %.0f um of the middle channel (%.1f to %.1f ps), repeaters %s every %.0f um" \
  $rate $measured $first_time $last_time $spine_buffer $spine_step]
note "spine: budget 47 ps per 100 um"

# Latest tile pin arrival in one column
proc column_arrival {arrivals column} {
  set times {}
  dict for {name time} $arrivals {
    if {[string match *_c${column}/* $name]} {
      lappend times $time
    }
  }
  return [tcl::mathfunc::max {*}$times]
}

set before [tile_arrivals]
note "unbalanced tile clock pin arrivals (ps, mean of early and late at SS):"
dict for {name time} $before {
  note [format "  %-18s %6.1f" $name $time]
}
set far_length [expr {$trunk_length + $pin_x - [dict get $tap_x 0]}]
set far_time [column_arrival $before 0]
note [format "path: %.1f ps from the clk pin to the column 0 tile pins over %.0f um, %.1f ps per 100 um" \
  $far_time $far_length [expr {100 * $far_time / $far_length}]]

# Worst slew at SS on pins that match a pattern
proc worst_slew {pattern} {
  set worst 0
  foreach pin [get_pins $pattern] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
note [format "slew: %.1f ps at spine repeater inputs, %.1f ps at tap inputs, %.1f ps at tile clock pins" \
  [worst_slew clock_spine_*/A] [worst_slew clock_tap_*/A] [worst_slew u_tile_*/clk]]

# Pad the near taps to the arrival of the far ones
# Each pad is a chain of small buffers ahead of the tap, sized from the measured delay of one stage.

# Hold the target at the far column and round down until the last round, so no pad overshoots it.
set pad_delay 25.0
set arrivals [tile_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set rounds 3
for {set round 0} {$round < $rounds} {incr round} {
  set added {}
  set rounding [expr {$round == $rounds - 1 ? 0.5 : 0.0}]
  dict for {column x} $tap_x {
    set missing [expr {$target - [column_arrival $arrivals $column]}]
    set stages [expr {max(0, int(floor($missing / $pad_delay + $rounding)))}]
    dict set added $column $stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      set tap [$block findInst clock_tap_c$column]
      insert_buffer -buffer_cell $pad_buffer -load_pins [list clock_tap_c$column/A] \
        -location [list [expr {$x - 1.0 - 0.4 * ($stage % 10)}] [expr {$middle_y + 0.6 * ($stage / 10) - 2.0}]] \
        -buffer_name clock_pad_c${column}_r${round}_$stage -net_name clock_pad_net_c${column}_r${round}_$stage
    }
  }
  global_connect
  join_control_fence
  detailed_placement
  estimate_parasitics -placement

  # Take the stage delay from the column that got the longest pad
  set new_arrivals [tile_arrivals]
  set longest 0
  dict for {column stages} $added {
    if {$stages > $longest} {
      set longest $stages
      set pad_delay [expr {([column_arrival $new_arrivals $column] - [column_arrival $arrivals $column]) / $stages}]
    }
  }
  puts [format "cts trial: pad round %d, %.1f ps a stage" $round $pad_delay]
  set arrivals $new_arrivals
}

set after [tile_arrivals]
set tile_times [dict values $after]
set tile_max [tcl::mathfunc::max {*}$tile_times]
set tile_min [tcl::mathfunc::min {*}$tile_times]
note "balanced tile clock pin arrivals (ps):"
dict for {name time} $after {
  note [format "  %-18s %6.1f" $name $time]
}
note [format "tiles: clock pins from %.1f to %.1f ps, spread %.1f ps" $tile_min $tile_max [expr {$tile_max - $tile_min}]]
note [format "slew: %.1f ps at pad inputs, %.1f ps at tile clock pins after padding" \
  [worst_slew clock_pad_*/A] [worst_slew u_tile_*/clk]]
set control_times [control_arrivals]
set control_mean [expr {[tcl::mathop::+ {*}$control_times] / [llength $control_times]}]
note [format "control column: %d registers from %.1f to %.1f ps, mean %.1f ps" [llength $control_times] \
  [tcl::mathfunc::min {*}$control_times] [tcl::mathfunc::max {*}$control_times] $control_mean]
note [format "insertion: %.1f ps with the tile at 200 ps, %.1f ps at %.0f ps, limit 595 ps" \
  [expr {$tile_max + 200}] [expr {$tile_max + $tile_latency}] $tile_latency]
note [format "balance: control column mean %.1f ps against tile registers near %.1f ps" \
  $control_mean [expr {($tile_max + $tile_min) / 2 + $tile_latency}]]
set pads 0
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    incr pads
  }
}
note "pads: $pads $pad_buffer"
close $report

write_boxes $engine_build/cts_trial_boxes.txt
write_db_atomic $engine_build/cts_trial.odb
file rename -force $engine_build/cts_trial.rpt.tmp $engine_build/cts_trial.rpt
