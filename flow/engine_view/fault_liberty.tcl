# Engine view with one hold arc shifted

# Stop with a message and a failing status
proc stop {text} {
  puts "engine view fault: FAIL $text"
  exit 1
}

# Arguments: netlist port table and view port table of the hold run,
# source view and damaged view. The shifted port is the input whose view
# agrees best with its netlist. Lowering its hold constraint by 25 ps makes
# the view that much more optimistic, which must take it past the 20 ps
# tolerance.
if {[llength $argv] != 4} {
  puts "engine view fault: usage fault_liberty.tcl REAL_PORTS VIEW_PORTS SOURCE_VIEW DAMAGED_VIEW"
  exit 2
}
lassign $argv real_path view_path source_path output_path
set shift 25.0
set tolerance 20.0

proc read_ports {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set file [open $path]
  set found {}
  foreach line [lrange [split [string trimright [read $file] \n] \n] 1 end] {
    if {![regexp {^(\S+) (input|output|inout|clock) (\S+)$} $line -> port direction slack]} {
      stop "$path cannot be parsed: $line"
    }
    dict set found $port [list $direction $slack]
  }
  close $file
  return $found
}

set real [read_ports $real_path]
set view [read_ports $view_path]

# Input with a path in both runs and the least difference
set chosen ""
dict for {port entry} $view {
  lassign $entry direction view_slack
  if {$direction ne "input" || $view_slack eq "none" || ![dict exists $real $port]} {
    continue
  }
  set real_slack [lindex [dict get $real $port] 1]
  if {$real_slack eq "none"} {
    continue
  }
  set signed [expr {$view_slack - $real_slack}]
  set difference [expr {abs($signed)}]
  if {$chosen eq "" || $difference < $best || ($difference == $best && [string compare $port $chosen] < 0)} {
    set chosen $port
    set best $difference
    set best_signed $signed
  }
}
if {$chosen eq ""} {
  stop "no input has a hold path in both runs"
}
if {$best_signed + $shift <= $tolerance} {
  stop [format "%s, the best agreeing input, differs by %.2f ps, so a %.0f ps shift stays within the tolerance" $chosen $best_signed $shift]
}
puts [format "engine view fault: lowering the hold arc of %s by %.0f ps, whose view differs by %+.2f ps" $chosen $shift $best_signed]

# Find the hold arc of the chosen pin and shift every value in it
set file [open $source_path]
set lines [split [read $file] \n]
close $file
set start -1
set name ""
foreach line $lines {
  incr start
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && $name eq $chosen} {
    break
  }
}
if {$name ne $chosen} {
  stop "$source_path has no pin $chosen"
}
set shifted 0
set depth 0
set in_arc 0
for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*(pin|bus)\(} $line]} {
    break
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set depth 0
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[regexp {timing_type : hold_rising;} $line]} {
    set in_arc 1
  }
  # Shift every row of a table, each row a quoted list on the one line
  if {$in_arc && [regexp {^\s*values\(} $line]} {
    if {![regexp {^(\s*values\()("[^)]*")(\);.*)$} $line -> head quoted tail]} {
      stop "$source_path line [expr {$index + 1}] holds values over more than one line"
    }
    set rows {}
    foreach {whole numbers} [regexp -all -inline {"([^"]+)"} $quoted] {
      set values {}
      foreach number [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $number] - $shift}]]
      }
      lappend rows "\"[join $values {, }]\""
      incr shifted [llength $values]
    }
    lset lines $index "$head[join $rows {, }]$tail"
  }
  if {$in_arc && $depth == 0} {
    break
  }
}
if {$shifted == 0} {
  stop "no hold_rising values found for $chosen"
}

set file [open $output_path.tmp w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $output_path.tmp $output_path
set file [open $output_path.fault w]
puts $file "$chosen $shift"
close $file
puts "engine view fault: $shifted values shifted in $output_path"
