# Comparison of the damaged engine view

# Stop with a message and a failing status
proc stop {text} {
  puts "engine view fault check: FAIL $text"
  exit 1
}

# Arguments: the fault record, the view port table before and after the
# damage, and the comparison tables before and after. Pass only when the
# shifted port's view slack moved by the shift, no other port moved, the
# comparison gives the shifted port as over the tolerance, and no other
# port's result changed.
if {[llength $argv] != 5} {
  puts "engine view fault check: usage fault_check.tcl FAULT VIEW_BEFORE VIEW_AFTER TABLE_BEFORE TABLE_AFTER"
  exit 2
}
lassign $argv fault_path before_path after_path table_before_path table_after_path

proc read_lines {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# Slack of each port in a view port table
proc read_slacks {path} {
  set found {}
  foreach line [lrange [read_lines $path] 1 end] {
    if {![regexp {^(\S+) (input|output|inout|clock) (\S+)$} $line -> port direction slack]} {
      stop "$path cannot be parsed: $line"
    }
    dict set found $port $slack
  }
  return $found
}

# Status of each port in a comparison table
proc read_status {path} {
  set found {}
  foreach line [read_lines $path] {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 8} {
      stop "$path cannot be parsed: $line"
    }
    lassign $line port group mode check real view difference status
    dict set found $port $status
  }
  if {[dict size $found] == 0} {
    stop "$path holds no ports"
  }
  return $found
}

lassign [string trim [join [read_lines $fault_path]]] port shift
set before [read_slacks $before_path]
set after [read_slacks $after_path]
set status_before [read_status $table_before_path]
set status_after [read_status $table_after_path]

# Print the first problems and count the rest
set failed 0
proc problem {text} {
  incr ::failed
  if {$::failed <= 20} {
    puts "engine view fault check: FAIL $text"
  }
}

# Only the damaged port may move, and by the shift
if {![dict exists $before $port]} {
  problem "$port is not in $before_path"
}
dict for {name slack} $before {
  if {![dict exists $after $name]} {
    problem "$name is missing after the damage"
    continue
  }
  set new [dict get $after $name]
  if {$slack eq "none" || $new eq "none"} {
    if {$slack ne $new} {
      problem "$name changed from $slack to $new"
    }
    continue
  }
  set change [expr {$new - $slack}]
  if {$name eq $port} {
    if {abs($change - $shift) > 0.5} {
      problem [format "%s moved by %.2f ps, expected %.2f" $name $change $shift]
    }
  } elseif {abs($change) > 0.01} {
    problem [format "%s moved by %.2f ps without damage" $name $change]
  }
}

# The comparison must fail on the damaged port, and every other port
# must keep its result
set state [expr {[dict exists $status_after $port] ? [dict get $status_after $port] : "missing"}]
if {$state ne "over"} {
  problem "the comparison gives $port as $state, expected over"
}
set others 0
dict for {name earlier} $status_before {
  if {$name eq $port} {
    continue
  }
  set state [expr {[dict exists $status_after $name] ? [dict get $status_after $name] : "missing"}]
  if {$state ne $earlier} {
    problem "the comparison gives $name as $state, which was $earlier before the damage"
  }
  if {$state ni {ok none}} {
    incr others
  }
}
if {[dict size $status_after] != [dict size $status_before]} {
  problem "the comparison lists [dict size $status_after] ports after the damage and [dict size $status_before] before"
}

if {$failed} {
  puts "engine view fault check: FAIL, $failed problems, the comparison did not fail for the damaged arc alone"
  exit 1
}
puts "engine view fault check: PASS, the comparison gives $port as over after a $shift ps shift, and no other port moved or changed its result ($others others fail before and after)"
