# Engine port slack against a hand-off SDC, from the netlists or the view

source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source [file join [file dirname [info script]] sdc.tcl]

set run $::env(ENGINE_VIEW_RUN)
set mode $::env(ENGINE_VIEW_MODE)
set corner $::env(ENGINE_VIEW_CORNER)
set sdc $::env(ENGINE_VIEW_SDC)
set prefix $::env(ENGINE_VIEW_OUTPUT)
set side [dict get {SS max FF min} $corner]
set kind [dict get {max setup min hold} $side]
set start [clock seconds]
set report {}

proc progress {text} {
  puts "engine view: [expr {[clock seconds] - $::start}] s $::run $::mode $::corner $text"
}

# Keep a line for the report and show it
proc note {line} {
  lappend ::report $line
  progress $line
}

note "session: $run $mode $corner $kind"

# Check the inputs
if {$run eq "real"} {
  set inputs [list $::env(ENGINE_VIEW_TILE_NETLIST) $::env(ENGINE_VIEW_ENGINE_NETLIST) \
    $::env(ENGINE_VIEW_TILE_SPEF) $::env(ENGINE_VIEW_ENGINE_SPEF)]
} elseif {$run eq "view"} {
  set late $::env(ENGINE_VIEW_LIBERTY)
  set early [expr {[info exists ::env(ENGINE_VIEW_EARLY_LIBERTY)] ? $::env(ENGINE_VIEW_EARLY_LIBERTY) : ""}]
  set inputs [concat [list $late $::env(ENGINE_VIEW_WRAPPER)] $early]
} else {
  error "engine view: no run named $run"
}
foreach path [concat $inputs [list $sdc]] {
  if {![file readable $path]} {
    error "engine view: missing input $path"
  }
}

# The kit's Liberty has timing groups on output pins, which the timer
# ignores with a warning each. The engine extraction names inner nodes of
# the padded tap nets like pins, and the reader warns about each of them.
suppress_msg 1212 1652

# cells of the kit
foreach library [corner_libraries $corner] {
  read_liberty $library
}

# Link the engine with the 16 tile netlists, then annotate the top and
# each tile copy from the one tile extraction
set tiles {}
if {$run eq "real"} {
  read_verilog $::env(ENGINE_VIEW_TILE_NETLIST)
  read_verilog $::env(ENGINE_VIEW_ENGINE_NETLIST)
  link_design sme_engine
  foreach inst [get_cells -filter "ref_name == sme_tile" *] {
    lappend tiles [get_full_name $inst]
  }
  set tiles [lsort $tiles]
  if {[llength $tiles] != 16} {
    error "engine view: [llength $tiles] sme_tile instances, expected 16"
  }
  if {[get_property [get_cells [lindex $tiles 0]] is_hierarchical] != 1} {
    error "engine view: [lindex $tiles 0] is not linked to the tile netlist"
  }
  read_spef $::env(ENGINE_VIEW_ENGINE_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(ENGINE_VIEW_TILE_SPEF)
  }
  note "netlist: $::env(ENGINE_VIEW_ENGINE_NETLIST) with 16 copies of $::env(ENGINE_VIEW_TILE_NETLIST)"
  note "parasitics: $::env(ENGINE_VIEW_ENGINE_SPEF) and $::env(ENGINE_VIEW_TILE_SPEF) on each tile copy"
}

# Read the view for late and early analysis, or one view for both
if {$run eq "view"} {
  if {$early ne ""} {
    read_liberty -max $late
    read_liberty -min $early
    note "view: late $late, early $early"
  } else {
    read_liberty $late
    note "view: $late, early and late"
  }
  read_verilog $::env(ENGINE_VIEW_WRAPPER)
  link_design sme_engine_context
  set cells [get_cells *]
  if {[llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne "sme_engine"} {
    error "engine view: the wrapper must hold one sme_engine instance"
  }
  note "netlist: $::env(ENGINE_VIEW_WRAPPER)"
}

# In shift, scan_en holds every clock gate open through its SE pin, which
# makes the gate's enable check void. The shift views are written with
# each gate's SE held at 0 and its CLK to ENA check removed, because
# OpenSTA passes no rising edge through the kit's ICG with SE held at 1.
# The netlist run of shift does the same to every gate of the top and of
# the tiles, before the SDC is read, so that both runs time the same
# checks. The hand-off SDC leaves the gates' SE pins free, where a netlist
# run that reads it alone also times the void enable checks.
if {$run eq "real" && $mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    error "engine view: no clock gate in the netlist"
  }
  foreach gate $gates {
    set_case_analysis 0 [sta::find_pin [get_full_name $gate]/SE]
    set_disable_timing -from CLK -to ENA $gate
  }
  note "clock gates: [llength $gates] held open for shift, SE at 0 and the enable check removed"
}

# Pins of the kit's clock gates that take scan_en
proc clock_gate_test_pin {pin} {
  set cell [get_property [$pin instance] ref_name]
  return [expr {[string match ICG* $cell] && [get_property $pin lib_pin_name] eq "SE"}]
}

# Tile copy that an object belongs to, the tile's own pins included, or
# nothing for an object of the top level
proc tile_of {name} {
  if {[regexp {^(u_tile_r\d+_c\d+)(/.*)?$} $name -> tile] && $tile in $::tiles} {
    return $tile
  }
  return ""
}

# Leaf loads behind a tile pin, through the tile's buffers and inverters,
# each with the value that a constant on the tile pin gives it
proc tile_tree_loads {pin value} {
  set loads {}
  set pending [list [list [[$pin term] net] $value]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net net_value
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
        continue
      }
      set cell [[$load instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set next [expr {[$cell is_inverter] ? 1 - $net_value : $net_value}]
        foreach out [get_pins -of_objects [$load instance] -filter "direction == output"] {
          lappend pending [list [$out net] $next]
        }
      } else {
        lappend loads [list $load $net_value]
      }
    }
  }
  return $loads
}

# The hand-off SDC names objects of the engine's top level, with the tiles
# as macros. In the netlist run, leave out the objects inside the tiles,
# which a query with -hierarchical finds too, and hold the loads of a
# tile pin's tree instead of a tile pin that has a case analysis. A clock
# gate's SE pin is not held at 1, as the hand-off SDC does at the top level,
# because OpenSTA passes no rising edge through the kit's ICG when its SE is
# held at 1; in shift it is held open as above.
set inner_counts {}
proc netlist_objects {command args} {
  global inner_counts
  set kept_args {}
  set case_pins {}
  set emptied 0
  foreach value $args {
    if {[llength $value] == 0 || ![regexp {^_[0-9a-f]+_p_(Pin|Instance|Net)$} [lindex $value 0] -> type]} {
      lappend kept_args $value
      continue
    }
    set kept {}
    foreach object $value {
      set name [get_full_name $object]
      set tile [tile_of $name]
      if {$tile eq ""} {
        lappend kept $object
      } elseif {$type eq "Pin" && [get_full_name [$object instance]] eq $tile} {
        if {$command eq "set_case_analysis"} {
          lappend case_pins $object
          dict incr inner_counts "tile pins held at their tree loads"
        } else {
          lappend kept $object
        }
      } else {
        dict incr inner_counts "objects inside tiles left out"
      }
    }
    if {[llength $kept] == 0} {
      set emptied 1
    }
    dict incr inner_counts "objects kept" [llength $kept]
    lappend kept_args $kept
  }

  # Apply the command to what is left, then hold each tile tree's loads
  if {!$emptied} {
    uplevel 1 [linsert $kept_args 0 ::engine_view::original::$command]
  }
  if {[llength $case_pins]} {
    set value [lindex $args 0]
    if {$value ni {0 1}} {
      error "engine view: case analysis $value on a tile pin, expected 0 or 1"
    }
    set groups {}
    foreach pin $case_pins {
      foreach load [tile_tree_loads $pin $value] {
        lassign $load load_pin load_value
        if {$load_value == 1 && [clock_gate_test_pin $load_pin]} {
          dict incr inner_counts "clock gate SE pins in tiles not held at 1"
          continue
        }
        dict lappend groups $load_value $load_pin
      }
    }
    dict for {load_value pins} $groups {
      ::engine_view::original::set_case_analysis $load_value $pins
      dict incr inner_counts "tile tree loads held" [llength $pins]
    }
  }
}

# Send every SDC command of the netlist run through the filter above
set sdc_command_names {
  set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_driving_cell set_input_transition
  set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_clock_groups set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_clock_gating_check set_sense set_clock_sense
  set_ideal_network set_data_check set_min_pulse_width set_operating_conditions group_path
}
if {$run eq "real"} {
  namespace eval ::engine_view::original {}
  foreach command $sdc_command_names {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::engine_view::original::$command
      interp alias {} ::$command {} netlist_objects $command
    }
  }
}

# Read the hand-off SDC one command at a time. The view run takes the
# commands that name only ports, clocks and library cells, and counts the
# others by kind. Any warning or error stops the session.
set applied 0
set scopes {}
foreach command [sdc_commands $sdc] {
  lassign $command line text
  set scope [sdc_scope $text]
  if {$scope ne "port" && $run eq "view"} {
    dict incr scopes $scope
    continue
  }
  sta::redirect_string_begin
  set status [catch {uplevel #0 $text} message]
  set printed [sta::redirect_string_end]
  if {$status} {
    error "engine view: $sdc line $line: $message"
  }
  foreach printed_line [split $printed \n] {
    if {[regexp {^(Warning|Error)} $printed_line]} {
      error "engine view: $sdc line $line: $printed_line"
    }
  }
  incr applied
  if {$scope ne "port"} {
    dict incr scopes $scope
  }
}

# Time the checks that sign-off times
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
note "constraints: $applied commands of $sdc applied"
dict for {scope count} $scopes {
  if {$run eq "view"} {
    note "left_out: $count $scope"
  } else {
    note "inner: $count $scope"
  }
}
dict for {label count} $inner_counts {
  note "inner_objects: $count $label"
}

# Drivers without parasitics, leaving out outputs that drive nothing
if {$run eq "real"} {
  report_parasitic_annotation -report_unannotated > $prefix.annotation
  set file [open $prefix.annotation]
  set lines [split [read $file] \n]
  close $file
  set listing 0
  set loaded 0
  set open_pins 0
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set listing 0
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set net [[sta::find_pin $name] net]
      if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded
      } else {
        incr open_pins
      }
    }
  }
  if {![info exists partial]} {
    error "engine view: cannot read the annotation report $prefix.annotation"
  }
  note "annotation: $loaded unannotated drivers with loads, $open_pins without, $partial partially annotated"
}

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
note [format "worst: %s %.2f" $kind $worst]

# Ports that carry a clock, which start no data path of their own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

# Worst slack to each output, one path for each endpoint
set slacks {}
set directions {}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  dict set directions $name $direction
  if {[dict exists $clock_ports $name]} {
    continue
  }
  if {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}
proc keep_worst {name slack} {
  if {![dict exists $::slacks $name] || $slack < [dict get $::slacks $name]} {
    dict set ::slacks $name $slack
  }
}
foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  keep_worst [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
progress "[dict size $slacks] outputs with a $kind path"

# Worst slack from each input. One query takes the worst paths to every
# endpoint, and each path counts for the input that it starts at. An
# endpoint that got the full count of paths may have lost the worst path
# of a further input, so each input in the fanin of such an endpoint is
# queried alone.
set paths_per_endpoint 8
set counts {}
set endpoint_pins {}
foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000000 \
  -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint] {
  set endpoint [get_property $end endpoint]
  set endpoint_name [get_full_name $endpoint]
  dict incr counts $endpoint_name
  dict set endpoint_pins $endpoint_name $endpoint
  keep_worst [get_full_name [get_property $end startpoint]] [get_property $end slack]
}
set input_names {}
foreach port $inputs {
  dict set input_names [get_full_name $port] $port
}
set again {}
dict for {endpoint_name count} $counts {
  if {$count < $paths_per_endpoint} {
    continue
  }
  foreach pin [get_fanin -to [dict get $endpoint_pins $endpoint_name] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $input_names $name]} {
      dict set again $name 1
    }
  }
}
foreach name [dict keys $again] {
  dict unset slacks $name
  foreach end [find_timing_paths -from [dict get $input_names $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    keep_worst $name [get_property $end slack]
  }
}
note "ports: [dict size $slacks] of [dict size $directions] ports with a $kind path, [dict size $again] inputs queried alone"

# Write the port table
set table [open $prefix.ports.tmp w]
puts $table "# $run $mode $corner $kind"
foreach name [lsort -dictionary [dict keys $directions]] {
  set slack none
  if {[dict exists $slacks $name]} {
    set slack [format %.2f [dict get $slacks $name]]
  }
  set direction [dict get $directions $name]
  if {[dict exists $clock_ports $name]} {
    set direction clock
  }
  puts $table "$name $direction $slack"
}
close $table

# Measure the scan_en tree in the functional netlist run, from the port to
# the SE pin of every scan flop through the tiles. The mode holds scan_en,
# so free it and launch it on clk, after every slack above is taken.
if {$run eq "real" && $mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock [get_clocks clk] [get_ports scan_en]
  set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  foreach tree_side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $scan_pins -path_delay $tree_side \
      -group_path_count 100000000 -endpoint_path_count 1]
    set delays {}
    foreach end $ends {
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      lappend delays [list $delay [get_full_name [get_property $end endpoint]]]
    }
    if {[llength $delays] == 0} {
      error "engine view: no $tree_side path from scan_en to a scan flop"
    }
    set delays [lsort -real -index 0 $delays]
    lassign [lindex $delays 0] low low_pin
    lassign [lindex $delays end] high high_pin
    note [format "scan_en: %s %d SE pins of %d, %.1f ps at %s to %.1f ps at %s" \
      $tree_side [llength $delays] [llength $scan_pins] $low $low_pin $high $high_pin]
  }
}

# Write the report, with an end line so that a cut file is seen, and
# then the port table, which make takes as the session's result
set file [open $prefix.rpt.tmp w]
puts $file [join $report \n]
puts $file "end"
close $file
file rename -force $prefix.rpt.tmp $prefix.rpt
file rename -force $prefix.ports.tmp $prefix.ports
progress "report written to $prefix.rpt, port table to $prefix.ports"
