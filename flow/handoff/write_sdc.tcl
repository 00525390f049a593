# Hand-off SDC of one level, mode and corner

set root $::env(PROJECT_ROOT)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DATABASE)
set spef $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_OUTPUT)
set sdc_file constraints/${level}_$mode.sdc
set start [clock seconds]

source $root/flow/common/platform.tcl
source [file join [file dirname [info script]] sdc_text.tcl]

proc progress {text} {
  puts "handoff sdc: [expr {[clock seconds] - $::start}] s $text"
}

progress "$level $mode at $corner from $sdc_file"

# Read the layout as sign-off does, with the tile as a Liberty macro at the
# engine level. The engine extraction names inner nodes of the padded tap
# nets like pins, and the reader warns about each of them.
read_corner_libraries $corner
if {[info exists ::env(HANDOFF_TILE_LIBERTY)]} {
  read_liberty $::env(HANDOFF_TILE_LIBERTY)
}
read_db $database
suppress_message STA 1652
read_spef $spef
progress "layout and extraction read"

# Record every SDC command that the sign-off SDC gives, with its place in
# the file, and pass it on to the timer
set sdc_commands {
  set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_driving_cell set_input_transition
  set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_clock_groups set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_clock_gating_check set_sense set_clock_sense
  set_ideal_network set_data_check set_min_pulse_width set_operating_conditions group_path
}
set calls {}
set depth 0

# The timer reads each frame's command as a list to find the SDC line, so
# every command below is written as a plain list.
proc record {command args} {
  global calls depth
  set frame [info frame -1]
  set original [linsert $args 0 ::handoff::original::$command]
  incr depth
  try {
    if {$depth == 1 && $command eq "set_case_analysis" && [llength $args] == 2} {
      hold_case $frame [lindex $args 0] [lindex $args 1]
    } else {
      if {$depth == 1 && [dict get $frame type] eq "source"} {
        lappend calls [list $command $args [dict get $frame file] [dict get $frame line] {}]
      }
      uplevel 1 $original
    }
  } finally {
    incr depth -1
  }
}

namespace eval ::handoff::original {}
foreach command $sdc_commands {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::handoff::original::$command
    interp alias {} ::$command {} record $command
  }
}

# Integrated clock gates of the kit and their test enable pin
proc clock_gate_test_pins {} {
  get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"
}

proc held_high {pins} {
  set high {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend high [get_full_name $pin]
    }
  }
  return $high
}

# Loads of a port's buffer tree, each with the value that a constant on the
# port gives it
proc tree_loads {port value} {
  set loads {}
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set pending [list [list [get_nets [[$bterm getNet] getName]] $value]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net net_value
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [[$pin instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set next [expr {[$cell is_inverter] ? 1 - $net_value : $net_value}]
        foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          lappend pending [list [get_nets -of_objects $out] $next]
        }
      } else {
        lappend loads [list $pin $net_value]
      }
    }
  }
  return $loads
}

# Case analysis on ports. A constant 1 on the SE pin of the kit's ICG makes
# the condition of its CLK to GCLK fall arc always true, and OpenSTA then
# drops the gate's default arc, so no rising edge reaches the gated
# registers. Such a constant is moved to the loads of the port's buffer
# tree, and the clock gates' SE pins are left free, where the gate passes
# both edges as it does when held open.
proc hold_case {frame value objects} {
  global calls
  set gates [clock_gate_test_pins]
  set before [held_high $gates]
  ::handoff::original::set_case_analysis $value $objects
  set after [held_high $gates]
  if {[llength $after] == [llength $before] || [dict get $frame type] ne "source"} {
    lappend calls [list set_case_analysis [list $value $objects] [dict get $frame file] [dict get $frame line] {}]
    return
  }
  unset_case_analysis $objects
  set gate_names [lmap pin $gates {get_full_name $pin}]
  set groups {}
  foreach port $objects {
    foreach load [tree_loads $port $value] {
      lassign $load pin pin_value
      if {[get_full_name $pin] in $gate_names} {
        continue
      }
      dict lappend groups [list $pin_value [pin_family $pin] [get_property $pin lib_pin_name]] $pin
    }
  }
  set port_names [join [lmap port $objects {get_full_name $port}]]
  if {![dict size $groups]} {
    error "handoff sdc: $port_names reaches no load but clock gates"
  }
  set note [list \
    "Hold $port_names at the loads of its buffer tree, and leave the SE pins" \
    "of the clock gates free. With SE held at 1, OpenSTA drops the default" \
    "CLK to GCLK arc of the kit's ICG, because the condition of its fall arc" \
    "is then always true, and no rising edge would reach the gated registers." \
    "A free SE passes both edges, as the gate does when it is held open."]
  dict for {key pins} $groups {
    lassign $key pin_value family pin_name
    ::handoff::original::set_case_analysis $pin_value $pins
    lappend calls [list set_case_analysis [list $pin_value [pin_query $family $pin_name $pins]] \
      [dict get $frame file] [dict get $frame line] $note]
    set note {}
  }
  progress "case analysis on $port_names moved to [dict size $groups] groups of loads, [llength $gates] clock gate SE pins left free"
}

# Read the sign-off SDC from the project's root as sign-off does, with the
# clock tree built, so that its port budgets count from the mean register
# arrival
set ::clock_tree_built 1
cd $root
source $sdc_file
cd $root
progress "[llength $calls] SDC commands recorded"

# Set up the analysis as sign-off does, then read the extraction again,
# because the reduced nets of the arrival search miss later loads
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    ::handoff::original::set_propagated_clock $clock
  }
}
::handoff::original::set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
progress [format "timed with the sign-off SDC: setup %.2f ps, hold %.2f ps" $setup $hold]

# Clock arrivals at every reference pin of the port budgets
set references {}
foreach call $calls {
  lassign $call command arguments
  if {$command in {set_input_delay set_output_delay}} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
      set pin [lindex $arguments $at+1]
      set name [get_full_name $pin]
      if {![dict exists $references $name]} {
        dict set references $name [pin_latency $pin]
      }
    }
  }
}

# Write the file
set lines [sdc_header $level $mode $corner $sdc_file $database $spef $references]
lappend lines {*}[sdc_body $calls $references]
file mkdir [file dirname $output]
set file [open $output.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $output.tmp $output
progress "[llength $lines] lines written to $output"
