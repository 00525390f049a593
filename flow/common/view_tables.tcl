# Early and late timing views

# write_timing_model times a block from an ideal edge at its clock pins and
# with the derate set aside. It writes the latest arrival at each output
# into the clock-to-output arc, which then serves hold analysis too, and one
# scalar into each setup and hold arc. The procedures below time the block
# again and write two views from the writer's file. The early view's
# clock-to-output arcs hold the earliest arrival and the late view's the
# latest, each as a table over the clock pin's transition and the output
# load. Both views share the setup and hold arcs, tables over the clock
# pin's and the data pin's transition, and the clock tree path arcs, tables
# over the clock pin's transition.
#
# The level above derates the clock-to-output arcs as cell delays, so they
# stay nominal. No derate reaches a check arc, so the setup and hold arcs
# carry the block's own. At clock transition c, data transition t and
# output load C:
#   check(c, t) = writer's margin + nominal slack at c = t = 0 - derated slack at (c, t)
#   clock to output(c, C) = writer's value(C) - writer's arrival + arrival at c
# Each input is launched at its clock's edge (input delay 0, no reference
# pin), so that its slack holds only the block's own data path and capture
# clock, as the writer's margins do.
#
# The writer must run first, with no input driver and no transition set at
# any input or clock pin, because it keeps them while it times the block.
#
# An input that the SDC bounds with set_max_delay -ignore_clock_latency, an
# asynchronous reset into its synchroniser, is timed at the level above
# from the clock pin's edge without the clock latency inside the block,
# which the writer's margin subtracts. Its setup tables are then the bound
# less the derated slack at (c, t): the block's data path and the capture
# register's setup, which give the same slack under the same bound. Timed
# against a plain setup check instead, such an arc is pessimistic by the
# block's clock latency to the synchroniser.

set ::view_transitions {5 25 50 100 200 320}
set ::view_clock_transitions {5 20 40 60 80 120}
set ::view_slack_kinds {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}

# Read an SDC through set_max_delay, and return the ports that a
# set_max_delay -ignore_clock_latency -from bounds, as a dict of port name
# to the bound. The bound must be the command's first word.
proc view_read_sdc_bounds {sdc} {
  set ::view_bounds {}
  rename ::set_max_delay ::view_sdc_set_max_delay
  proc ::set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {"-ignore_clock_latency" in $args && $from >= 0} {
      set bound [lindex $args 0]
      foreach object [lindex $args [expr {$from + 1}]] {
        if {![regexp {_p_Port$} $object]} {
          continue
        }
        if {![string is double -strict $bound]} {
          error "view: set_max_delay $args does not start with its bound"
        }
        dict set ::view_bounds [get_full_name $object] $bound
      }
    }
    uplevel 1 [linsert $args 0 ::view_sdc_set_max_delay]
  }
  set status [catch {read_sdc $sdc} message]
  rename ::set_max_delay {}
  rename ::view_sdc_set_max_delay ::set_max_delay
  if {$status} {
    error $message
  }
  return $::view_bounds
}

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

# Derated slacks at every pair of clock and input transition, and nominal
# slacks at zero transitions, as a dict with the keys nominal and derated
# (a list over the clock transitions of lists over the input transitions).
# Leaves the derate unset and every transition at zero.
proc view_input_slack_tables {clocks ports} {
  set derated {}
  foreach clock_transition $::view_clock_transitions {
    set_input_transition $clock_transition $clocks
    set row {}
    foreach transition $::view_transitions {
      set_input_transition $transition $ports
      lappend row [view_input_slacks $ports]
    }
    lappend derated $row
  }
  unset_timing_derate
  set_input_transition 0 $clocks
  set_input_transition 0 $ports
  return [dict create nominal [view_input_slacks $ports] derated $derated]
}

# Clock port of each clock, by clock name
proc view_clock_ports {} {
  set found {}
  foreach clock [get_clocks *] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "view: clock [get_full_name $clock] has [llength $sources] sources, expected one port"
    }
    dict set found [get_full_name $clock] [get_full_name [lindex $sources 0]]
  }
  return $found
}

# Earliest (min) or latest (max) arrival at VERTEX of an RF transition
# launched by each clock's SOURCE edge, as a dict of clock name to ps
proc view_vertex_arrivals {vertex rf side source} {
  set mark [dict get {rise ^ fall v} $source]
  set found {}
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge] || $edge ne $mark} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
    if {![dict exists $found $clock]} {
      dict set found $clock $time
    } elseif {$side eq "min" ? $time < [dict get $found $clock] : $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Nominal arrival at each output from each clock's rising edge, as a dict
# keyed by {clock port, output, rise or fall, min or max} of a list over
# the clock transitions, with the latest arrival at zero transition, as
# the writer times it, under the side "writer". The writer sets the port
# delays and loads aside, so the inputs lose their delays and the outputs
# their loads here too.
proc view_output_arrivals {clocks} {
  set ports [view_clock_ports]
  set outputs [get_ports -filter "direction == output"]
  unset_input_delay [all_inputs -no_clocks]
  set_load 0 $outputs
  set found {}
  foreach clock_transition [concat 0 $::view_clock_transitions] {
    set_input_transition $clock_transition $clocks
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port $outputs {
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach rf {rise fall} {
        foreach side {min max} {
          if {$clock_transition == 0 && $side eq "min"} {
            continue
          }
          dict for {clock time} [view_vertex_arrivals $vertex $rf $side rise] {
            set key [list [dict get $ports $clock] $name $rf [expr {$clock_transition == 0 ? "writer" : $side}]]
            dict lappend found $key $time
          }
        }
      }
    }
  }
  set_input_transition 0 $clocks
  return $found
}

# Nominal clock latency of the earliest (min) and the latest (max) register
# below each clock port, as a dict keyed by {clock port, min or max, rise
# or fall} of a list over the clock transitions. Each edge of the clock
# counts at every register. MACROS gives the clock pins of hard macros
# with a command that returns the latency inside the macro for a side, an
# edge and the transition at its pin.
proc view_clock_tree_latencies {clocks {macros {}}} {
  set ports [view_clock_ports]
  set registers {}
  set macro_cells [::clock_arrival::macros]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_cells} {
      if {![dict exists $macros [get_full_name $pin]]} {
        error "view: macro clock pin [get_full_name $pin] has no latency inside the macro"
      }
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] ne ""} {
      lappend registers $vertex
    }
  }
  if {[llength $registers] == 0} {
    error "view: no register clock pin found"
  }
  set found {}
  foreach clock_transition $::view_clock_transitions {
    set_input_transition $clock_transition $clocks
    sta::worst_slack_cmd max
    set row {}
    foreach rf {rise fall} {
      foreach side {min max} {
        foreach vertex $registers {
          dict for {clock time} [view_vertex_arrivals $vertex $rf $side $rf] {
            dict lappend row [list [dict get $ports $clock] $side $rf] $time
          }
        }
        dict for {pin command} $macros {
          set vertex [lindex [[sta::find_pin $pin] vertices] 0]
          set slew [sta::time_sta_ui [$vertex slew $rf $side]]
          dict for {clock time} [view_vertex_arrivals $vertex $rf $side $rf] {
            set inside [{*}$command $side $rf $slew]
            dict lappend row [list [dict get $ports $clock] $side $rf] [expr {$time + $inside}]
          }
        }
      }
    }
    dict for {key times} $row {
      dict lappend found $key [tcl::mathfunc::[lindex $key 1] {*}$times]
    }
  }
  set_input_transition 0 $clocks
  return $found
}

# Clock tree path table of PIN in a view file, as a dict of rise and fall
# to {transitions values}
proc view_read_clock_tree {path pin side} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set current ""
  set type ""
  set found {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+?)\s*;} $line -> type]} {
    } elseif {$current eq $pin && $type eq "${side}_clock_tree_path"} {
      if {[regexp {^\s*cell_(rise|fall)\((\S+)\)} $line -> rf template]} {
        if {$template ne "view_clock_tree"} {
          error "view: the ${side}_clock_tree_path of pin $pin in $path is not a table over the clock transition"
        }
      } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
        set transitions [split [string map {" " ""} $index] ,]
      } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
        dict set found $rf [list $transitions [split [string map {" " ""} $values] ,]]
      }
    }
  }
  foreach rf {rise fall} {
    if {![dict exists $found $rf]} {
      error "view: no ${side}_clock_tree_path cell_$rf table on pin $pin in $path"
    }
  }
  return $found
}

# Value of a table over one axis at X, extrapolated linearly past its ends
proc view_interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $x > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Lines of one table
proc view_table {indent kind template indexes rows} {
  set lines [list "$indent$kind\($template\) \{"]
  set number 1
  foreach index $indexes {
    lappend lines "$indent  index_$number\(\"[join [lmap value $index {format %.5f $value}] {, }]\"\);"
    incr number
  }
  set quoted [lmap row $rows {format {"%s"} [join [lmap value $row {format %.5f $value}] {, }]}]
  lappend lines "$indent  values\([join $quoted {, }]\);" "$indent\}"
  return $lines
}

# Write the views EARLY and LATE, libraries NAME_early and NAME, from the
# writer's file SCALAR and the measurements above. Stops on an arc that
# it does not know or a measurement that is missing.
proc view_write {scalar name early late slacks arrivals tree {bounds {}}} {
  set file [open $scalar]
  set lines [split [read $file] \n]
  close $file

  set kinds {setup_rising {rise_constraint slack_max_rise fall_constraint slack_max_fall}
             hold_rising {rise_constraint slack_min_rise fall_constraint slack_min_fall}}
  set nominal_slacks [dict get $slacks nominal]
  set derated_slacks [dict get $slacks derated]
  set count [llength $::view_clock_transitions]
  set written_early {}
  set written_late {}
  set templates {}
  set pin ""
  set related ""
  set sense ""
  set type ""
  set changed {check 0 output 0 tree 0}
  set bounded {}
  set check_clocks {}
  set ranges {setup_rising {} hold_rising {} spread {} clock {}}
  set index 0
  set total [llength $lines]
  while {$index < $total} {
    set line [lindex $lines $index]
    incr index
    set early_lines [list $line]
    set late_lines [list $line]

    # library names
    if {[regexp {^library \(\S+\) \{} $line]} {
      set early_lines [list "library ($name\_early) \{"]
      set late_lines [list "library ($name) \{"]

    # Add the check and clock tree templates ahead of the writer's, and a
    # table over the clock transition beside each of its load templates
    } elseif {[regexp {^(\s*)lu_table_template\((\S+)\) \{} $line -> indent template]} {
      set block [list $line]
      while {$index < $total && ![regexp {^\s*\}} [lindex $lines $index]]} {
        lappend block [lindex $lines $index]
        incr index
      }
      lappend block [lindex $lines $index]
      incr index
      if {![regexp {variable_1 : total_output_net_capacitance;} [join $block]] ||
          ![regexp {index_1\("([^"]+)"\)} [join $block] -> loads]} {
        error "view: template $template of $scalar is not a table over the output load"
      }
      set loads [split [string map {" " ""} $loads] ,]
      dict set templates $template $loads
      set added {}
      if {[dict size $templates] == 1} {
        set clock_index [join [lmap value $::view_clock_transitions {format %.5f $value}] {, }]
        set data_index [join [lmap value $::view_transitions {format %.5f $value}] {, }]
        lappend added "${indent}lu_table_template(view_check) \{" \
          "$indent  variable_1 : related_pin_transition;" \
          "$indent  variable_2 : constrained_pin_transition;" \
          "$indent  index_1(\"$clock_index\");" \
          "$indent  index_2(\"$data_index\");" \
          "$indent\}" \
          "${indent}lu_table_template(view_clock_tree) \{" \
          "$indent  variable_1 : input_net_transition;" \
          "$indent  index_1(\"$clock_index\");" \
          "$indent\}"
      }
      lappend added {*}$block \
        "${indent}lu_table_template(${template}_clock) \{" \
        "$indent  variable_1 : input_net_transition;" \
        "$indent  variable_2 : total_output_net_capacitance;" \
        "$indent  index_1(\"[join [lmap value $::view_clock_transitions {format %.5f $value}] {, }]\");" \
        "$indent  index_2(\"[join [lmap value $loads {format %.5f $value}] {, }]\");" \
        "$indent\}"
      set early_lines $added
      set late_lines $added

    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
      set related ""
      set sense ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set related ""
      set sense ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_sense\s*:\s*(\S+?)\s*;} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+?)\s*;} $line -> type]} {
      if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "view: pin $pin has a $type arc, which this script does not rewrite"
      }

    # Rewrite each table of an arc
    } elseif {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\S+)\)\s*\{\s*$} $line -> indent table template]} {
      set block [list $line]
      while {$index < $total && ![regexp {^\s*\}} [lindex $lines $index]]} {
        lappend block [lindex $lines $index]
        incr index
      }
      lappend block [lindex $lines $index]
      incr index
      if {![regexp {values\("([^"]+)"\)} [join $block] -> values]} {
        error "view: table $table of pin $pin has no values"
      }
      set values [split [string map {" " ""} $values] ,]
      set early_lines $block
      set late_lines $block

      if {$type in {setup_rising hold_rising}} {
        if {[dict exists $check_clocks $pin $type] && [dict get $check_clocks $pin $type] ne $related} {
          error "view: pin $pin has $type arcs to [dict get $check_clocks $pin $type] and $related, and its slacks cannot tell them apart"
        }
        dict set check_clocks $pin $type $related
        set kind [dict get $kinds $type $table]
        set base [dict get $nominal_slacks $pin $kind]
        if {$base eq "none" || [llength $values] != 1} {
          error "view: pin $pin has a $type $table arc but no $kind path or not one value"
        }
        set rows {}
        foreach row $derated_slacks {
          set values_row {}
          foreach slacks_at $row {
            set slack [dict get $slacks_at $pin $kind]
            if {$slack eq "none"} {
              error "view: pin $pin has a $type $table arc but no derated $kind path"
            }
            if {$type eq "setup_rising" && [dict exists $bounds $pin]} {
              lappend values_row [expr {[dict get $bounds $pin] - $slack}]
            } else {
              lappend values_row [expr {$values + $base - $slack}]
            }
            dict lappend ranges $type [expr {$base - $slack}]
          }
          lappend rows $values_row
        }
        if {$type eq "setup_rising" && [dict exists $bounds $pin]} {
          dict lappend bounded $pin $table
        }
        set early_lines [view_table $indent $table view_check [list $::view_clock_transitions $::view_transitions] $rows]
        set late_lines $early_lines
        dict incr changed check

      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set rf [string range $table 5 end]
        if {![dict exists $templates $template] || [llength $values] != [llength [dict get $templates $template]]} {
          error "view: clock-to-output table of pin $pin is not over the loads of $template"
        }
        set writer_key [list $related $pin $rf writer]
        if {![dict exists $arrivals $writer_key]} {
          error "view: no arrival at $pin from $related"
        }
        set writer [dict get $arrivals $writer_key]
        foreach view {early late} side {min max} {
          set key [list $related $pin $rf $side]
          if {![dict exists $arrivals $key] || [llength [dict get $arrivals $key]] != $count} {
            error "view: no $side arrival at $pin from $related at every clock transition"
          }
          set rows [lmap arrival [dict get $arrivals $key] {
            lmap value $values {expr {$value - $writer + $arrival}}
          }]
          set ${view}_lines [view_table $indent $table ${template}_clock [list $::view_clock_transitions [dict get $templates $template]] $rows]
        }
        set late_arrivals [dict get $arrivals [list $related $pin $rf max]]
        foreach early_arrival [dict get $arrivals [list $related $pin $rf min]] late_arrival $late_arrivals {
          dict lappend ranges spread [expr {$late_arrival - $early_arrival}]
        }
        dict lappend ranges clock [expr {[lindex $late_arrivals end] - [lindex $late_arrivals 0]}]
        dict incr changed output

      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        set side [string range $type 0 2]
        set rf [string range $table 5 end]
        set key [list $pin $side $rf]
        if {$sense ne "positive_unate" || ![dict exists $tree $key] || [llength [dict get $tree $key]] != $count} {
          error "view: no $side clock latency below $pin at every clock transition, or a $sense clock tree path"
        }
        set early_lines [view_table $indent $table view_clock_tree [list $::view_clock_transitions] [list [dict get $tree $key]]]
        set late_lines $early_lines
        dict incr changed tree
      }
    }
    lappend written_early {*}$early_lines
    lappend written_late {*}$late_lines
  }
  if {[dict size $templates] == 0} {
    error "view: $scalar has no table template"
  }
  dict for {part number} $changed {
    if {$number == 0} {
      error "view: no $part arc was rewritten"
    }
  }

  dict for {pin kind} $bounds {
    if {![dict exists $bounded $pin]} {
      error "view: input $pin has a bound of [dict get $bounds $pin] ps but no setup arc"
    }
  }

  # Write the early view first, so that a complete late view, which make
  # follows, always has its early view beside it
  foreach view {early late} {
    set path [set $view]
    set file [open $path.tmp w]
    puts -nonewline $file [join [set written_$view] \n]
    close $file
    file rename -force $path.tmp $path
  }
  foreach {part text} {setup_rising "setup tables moved by" hold_rising "hold tables moved by"
                       spread "late less early clock to output" clock "clock to output over the clock transitions"} {
    set values [lsort -real [dict get $ranges $part]]
    puts [format "view: %s %.1f to %.1f ps" $text [lindex $values 0] [lindex $values end]]
  }
  dict for {pin tables} $bounded {
    puts [format "view: %s setup tables from its bound of %s ps less the slack, without the clock latency (%s)" $pin [dict get $bounds $pin] [join $tables {, }]]
  }
  puts "view: [dict get $changed check] check, [dict get $changed output] clock-to-output and [dict get $changed tree] clock tree tables in $early and $late"
}
