# Hand-off SDC text

# Family of a kit cell (SDFH for SDFHx1_ASAP7_75t_L), or the cell itself
proc pin_family {pin} {
  set cell [get_property [$pin instance] ref_name]
  regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $cell {} family
  return $family
}

# A query for a group of pins: by cell family and pin name where that
# gives exactly the group, else the pins by name
proc pin_query {family pin_name pins} {
  set query "get_pins -of_objects \[get_cells -hierarchical -filter \"ref_name =~ $family*\"\] -filter \"lib_pin_name == $pin_name\""
  set found [lsort [lmap pin [eval $query] {get_full_name $pin}]]
  set wanted [lsort [lmap pin $pins {get_full_name $pin}]]
  if {$found eq $wanted} {
    return "\[$query\]"
  }
  return "\[get_pins [name_list $wanted]\]"
}

# Early and late clock arrival of a rising edge at a register clock pin, in ps
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      if {$mark ne "^"} {
        error "handoff sdc: [get_full_name $pin] takes the falling edge of $clock"
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  if {[dict size $found] != 1} {
    error "handoff sdc: [get_full_name $pin] is reached by [dict size $found] clocks"
  }
  lassign [dict keys $found] clock
  return [dict create clock $clock early [dict get $found $clock min] late [dict get $found $clock max]]
}

# Port names, a whole bus as NAME[*]
proc port_names {ports} {
  global bus_widths
  if {![info exists bus_widths]} {
    set bus_widths {}
    foreach port [get_ports *] {
      if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
        dict incr bus_widths $base
      }
    }
  }
  set bits {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
      dict incr bits $base
    }
  }
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict get $bits $base] == [dict get $bus_widths $base]} {
      set name "$base\[*\]"
    }
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Names in braces
proc name_list {names} {
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "handoff sdc: no braced list for the name $name"
    }
  }
  return "{[join $names]}"
}

# The text of one argument: a query for timer objects, else the value
proc argument_text {value} {
  set pattern {^_[0-9a-f]+_p_(\w+)$}
  if {[llength $value] == 0 || ![regexp $pattern [lindex $value 0] -> type]} {
    return [list $value]
  }
  foreach object $value {
    if {![regexp $pattern $object -> other] || $other ne $type} {
      error "handoff sdc: an argument mixes object types: $value"
    }
  }
  switch $type {
    Port { return "\[get_ports [name_list [port_names $value]]\]" }
    Pin { return "\[get_pins [name_list [lmap object $value {get_full_name $object}]]\]" }
    Clock { return "\[get_clocks [name_list [lmap object $value {get_name $object}]]\]" }
    Instance { return "\[get_cells [name_list [lmap object $value {get_full_name $object}]]\]" }
    Net { return "\[get_nets [name_list [lmap object $value {get_full_name $object}]]\]" }
    LibertyCell { return "\[get_lib_cells [name_list [lmap object $value {get_name $object}]]\]" }
    default { error "handoff sdc: no query for $type objects" }
  }
}

# Port delays with a reference pin as plain numbers, one line for -max and
# one for -min
proc port_delay_lines {command arguments references} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [list [join [list $command {*}[lmap value $arguments {argument_text $value}]]]]
  }
  set reference [dict get $references [get_full_name [lindex $arguments $at+1]]]
  set arguments [lreplace $arguments $at $at+1]
  set words {}
  set positional {}
  set sides {}
  set clock ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set value [lindex $arguments $index]
    if {$value eq "-clock"} {
      incr index
      set clock [lindex $arguments $index]
      if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
        set clock [get_name $clock]
      }
      lappend words -clock $clock
    } elseif {$value in {-max -min}} {
      lappend sides [string range $value 1 end]
    } elseif {[string match -* $value] && ![string is double -strict $value]} {
      lappend words $value
    } else {
      lappend positional $value
    }
  }
  lassign $positional delay objects
  if {[dict get $reference clock] ne $clock} {
    error "handoff sdc: $command on $clock counts from a register of [dict get $reference clock]"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set latency [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    lappend lines [join [list $command {*}$words -$side [format %.3f $value] [argument_text $objects]]]
  }
  return $lines
}

# Comment lines right above a command, past the variables that it uses
proc comment_above {file line} {
  global source_lines
  if {![dict exists $source_lines $file]} {
    set channel [open $file]
    dict set source_lines $file [split [read $channel] \n]
    close $channel
  }
  set text [dict get $source_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*set\s+\w+\s} [lindex $text $index]]} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [regexp {^\s*#} [lindex $text $index]]} {
    set block [linsert $block 0 [string trim [lindex $text $index]]]
    incr index -1
  }
  return [list "$file:$index" $block]
}
set source_lines {}

proc file_digest {path} {
  lindex [exec sha256sum $path] 0
}

# Header with the clock latency that the port budgets count from
proc sdc_header {level mode corner sdc_file database spef references} {
  set lines [list \
    "# Generated by flow/handoff/write_sdc.tcl from $sdc_file. Do not edit." \
    "# $level hand-off constraints, $mode mode, $corner corner" \
    "#" \
    "# Layout $database, sha256 [file_digest $database]" \
    "# Extraction $spef, sha256 [file_digest $spef]" \
    "# Times are in ps and capacitances in fF." \
    "#" \
    "# Clock latency of the port registers at $corner" \
    "#" \
    "# Every port delay below is a plain number that counts from the clock" \
    "# latency of the registers behind the ports. That latency is the clock" \
    "# arrival at the reference register, the register nearest the mean clock" \
    "# arrival over the block's registers. Registers outside the block that" \
    "# drive or capture these ports must be clocked at the same latency at" \
    "# this corner, or the port budgets do not hold." \
    "#"]
  lappend lines [format "#   %-6s %10s %10s %10s  %s" clock "early ps" "late ps" "mean ps" "reference register"]
  set clocks {}
  dict for {pin reference} $references {
    set clock [dict get $reference clock]
    if {[dict exists $clocks $clock]} {
      error "handoff sdc: $clock has more than one reference register"
    }
    dict set clocks $clock 1
    set early [dict get $reference early]
    set late [dict get $reference late]
    lappend lines [format "#   %-6s %10.3f %10.3f %10.3f  %s" $clock $early $late [expr {($early + $late) / 2}] $pin]
  }
  lappend lines \
    "#" \
    "# An input delay is the budget plus the late latency (-max) or the early" \
    "# latency (-min). An output delay is the budget less the late latency" \
    "# (-max) or the early latency (-min)." \
    "" \
    "# units" \
    "set_units -time ps -capacitance fF"
  return $lines
}

# Commands in the order of the sign-off SDC, each with the comment above it
proc sdc_body {calls references} {
  set lines {}
  set written {}
  set previous {}
  foreach call $calls {
    lassign $call command arguments file line note
    lassign [comment_above $file $line] key block
    if {[llength $block] && ![dict exists $written $key]} {
      dict set written $key 1
      lappend lines "" {*}$block
    } elseif {$previous ne "" && $previous ne "$file:[expr {$line - 1}]" && $previous ne "$file:$line"} {
      lappend lines ""
    }
    set previous $file:$line
    if {[llength $note]} {
      lappend lines {*}[lmap text $note {string cat "# " $text}]
    }
    if {$command in {set_input_delay set_output_delay}} {
      lappend lines {*}[port_delay_lines $command $arguments $references]
    } elseif {$command eq "set_case_analysis" && [string match {\[*} [lindex $arguments 1]]} {
      lappend lines "set_case_analysis [lindex $arguments 0] [lindex $arguments 1]"
    } else {
      lappend lines [join [list $command {*}[lmap value $arguments {argument_text $value}]]]
    }
  }

  # Sign-off times the built clock tree with on-chip variation
  set clocks [lmap clock [all_clocks] {expr {[$clock is_virtual] ? [continue] : $clock}}]
  lappend lines "" "# analysis" \
    "set_propagated_clock [argument_text $clocks]" \
    "set_operating_conditions -analysis_type on_chip_variation" \
    ""
  return $lines
}
