# Setup and hold arcs of a timing view

# write_timing_model times a block with its SDC's derate set aside, and
# writes one scalar setup and hold value for each input. The level above
# derates only the view's delay arcs, and the slew that it brings to an
# input differs from pin to pin (up to about 270 ps on the engine's long
# window nets), so those scalar arcs were up to 66 ps optimistic against
# flat timing. The procedures below rewrite each check arc as a table over
# the input's transition, from the derated slack of the worst path from the
# input at each transition.
#
# Each input is launched at the clock edge itself (input delay 0, no
# reference pin), so that its slack holds only the block's own data path
# and capture clock, as the writer's margins do. For setup (late data,
# early clock) and hold (early data, late clock) alike, a margin then grows
# by exactly what the slack loses:
#   table(t) = writer's margin + nominal slack at t = 0 - derated slack at t
#
# The writer must run first, with no input driver and no input transition
# set, because it keeps both while it times the block.

set ::view_slack_kinds {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}

# Replace the SDC's input delays of PORTS with a launch at CLOCK's edge
proc view_launch_at_edge {clock ports} {
  unset_input_delay $ports
  set_input_delay 0 -clock [get_clocks $clock] $ports
}

# Slack at each input port for the four checks: a dict of port to kind to
# slack, with "none" where no path starts at the port
proc view_input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach kind $::view_slack_kinds {
      set value [get_property $port $kind]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set value none
      }
      dict set slacks $name $kind $value
    }
  }
  return $slacks
}

# Derated slacks at each transition in TRANSITIONS and nominal slacks at
# zero transition, as a dict with the keys nominal and derated (a list, one
# dict a transition). Leaves the derate unset and the transition at zero.
proc view_input_slack_tables {ports transitions} {
  set derated {}
  foreach transition $transitions {
    set_input_transition $transition $ports
    lappend derated [view_input_slacks $ports]
  }
  unset_timing_derate
  set_input_transition 0 $ports
  return [dict create nominal [view_input_slacks $ports] derated $derated]
}

# Write OUTPUT as the view NOMINAL with each scalar setup and hold arc
# turned into a table over TRANSITIONS. Stops on an arc without a path or a
# check type that it does not know.
proc view_check_tables {nominal output slacks transitions} {
  set kinds {setup_rising {rise slack_max_rise fall slack_max_fall}
             hold_rising {rise slack_min_rise fall slack_min_fall}}
  set file [open $nominal]
  set lines [split [read $file] \n]
  close $file

  set index [join [lmap transition $transitions {format %.5f $transition}] ", "]
  set nominal_slacks [dict get $slacks nominal]
  set derated_slacks [dict get $slacks derated]
  set pin ""
  set type ""
  set constraint ""
  set template_written 0
  set changed 0
  set range {setup_rising {} hold_rising {}}
  set written {}
  foreach line $lines {
    if {!$template_written && [regexp {^  lu_table_template\(} $line]} {
      lappend written "  lu_table_template(view_check_transition) \{"
      lappend written "    variable_1 : constrained_pin_transition;"
      lappend written "    index_1(\"$index\");"
      lappend written "  \}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+?)\s*;} $line -> type]} {
      if {[regexp {_(rising|falling)$} $type] && ![dict exists $kinds $type]} {
        error "view checks: pin $pin has a $type arc, which this script does not rewrite"
      }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(\s*\{\s*)$} $line -> indent constraint tail]} {
      set line "${indent}${constraint}_constraint(view_check_transition)$tail"
    } elseif {$constraint ne "" && [regexp {^(\s*)values\("([^"]+)"\);\s*$} $line -> indent value]} {
      if {![dict exists $kinds $type]} {
        error "view checks: pin $pin has a constraint under timing type '$type'"
      }
      set kind [dict get $kinds $type $constraint]
      set base [dict get $nominal_slacks $pin $kind]
      if {$base eq "none"} {
        error "view checks: pin $pin has a $type $constraint arc but no $kind path"
      }
      set values {}
      foreach table $derated_slacks {
        set slack [dict get $table $pin $kind]
        if {$slack eq "none"} {
          error "view checks: pin $pin has a $type $constraint arc but no derated $kind path"
        }
        set difference [expr {$base - $slack}]
        lappend values [format %.5f [expr {$value + $difference}]]
        dict lappend range $type $difference
      }
      set line "${indent}values(\"[join $values {, }]\");"
      incr changed
      set constraint ""
    }
    lappend written $line
  }
  if {!$template_written || $changed == 0} {
    error "view checks: $nominal has no table template or no setup and hold arcs"
  }
  set file [open $output.tmp w]
  puts -nonewline $file [join $written \n]
  close $file
  file rename -force $output.tmp $output
  foreach type {setup_rising hold_rising} {
    set values [lsort -real [dict get $range $type]]
    if {[llength $values] == 0} {
      error "view checks: no $type arc was rewritten"
    }
    puts [format "view checks: %s tables over %s ps, changed by %.1f to %.1f ps" \
      $type [join $transitions ,] [lindex $values 0] [lindex $values end]]
  }
  puts "view checks: $changed constraints rewritten in $output"
  return $changed
}
