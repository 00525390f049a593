# Engine view against the engine's timing at every port

# Arguments: the output table, the report, then groups of mode, kind
# (setup or hold), netlist port table and view port table
if {[llength $argv] < 6 || ([llength $argv] - 2) % 4 != 0} {
  puts "engine view: usage compare.tcl TABLE REPORT {MODE KIND REAL_PORTS VIEW_PORTS}..."
  exit 2
}
lassign $argv output report_path
set groups [lrange $argv 2 end]
set tolerance 20.0
set hold_optimism 2.0

# A mode pin held by case analysis, clock ports, chain tails held at 0 and
# reset holds cut by a false path leave about 0.6% of the ports without a
# path, so a run that compares fewer than 90% has lost paths
set minimum_share 0.9

# Port groups of the interface tables, and the ports outside them
source [file join [file dirname [info script]] .. interfaces groups.tcl]
set port_groups {
  weight_in  {wgt_valid* wgt_data*}
  apb_in     {psel penable pwrite paddr* pwdata*}
  apb_out    {prdata* pready pslverr}
  stream_in  {win_valid win_data* res_ready}
  stream_out {win_ready win_issue res_valid res_data* res_last}
  reset_in   {rst_n presetn}
  scan_heads {scan_in*}
  scan_tails {scan_out*}
  mode_pin   {scan_en}
  clocks     {clk pclk}
}
set titles [dict get $interface_groups sme_engine]
dict set titles mode_pin "scan mode pin (scan_en)"
dict set titles clocks "clock ports (clk, pclk)"
dict for {key patterns} $port_groups {
  if {![dict exists $titles $key]} {
    puts "engine view: FAIL port group $key is not in the interface tables"
    exit 1
  }
}

# Print a line and keep it for the report
set report_lines {}
proc say {text} {
  puts "engine view: $text"
  lappend ::report_lines $text
}

set failed 0
proc fail {text} {
  say "FAIL $text"
  set ::failed 1
}

# Group of a port, or "" when no group takes it
proc port_group {name} {
  dict for {key patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $key
      }
    }
  }
  return ""
}

# Read a port table into a dict of port to {direction slack}
proc read_ports {path run mode corner kind} {
  if {![file readable $path]} {
    fail "$path is missing"
    return ""
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne "# $run $mode $corner $kind"} {
    fail "$path starts with '[lindex $lines 0]', expected '# $run $mode $corner $kind'"
    return ""
  }
  set found {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^(\S+) (input|output|inout|clock) (\S+)$} $line -> port direction slack]
        || ($slack ne "none" && ![string is double -strict $slack])} {
      fail "$path line $number cannot be parsed: $line"
      return ""
    }
    if {[dict exists $found $port]} {
      fail "$path line $number lists $port again"
      return ""
    }
    dict set found $port [list $direction $slack]
  }
  if {[dict size $found] == 0} {
    fail "$path holds no ports"
    return ""
  }
  return $found
}

# Read a session report into a list of its lines, or "" when it is cut
proc read_report {path} {
  if {![file readable $path]} {
    fail "$path is missing"
    return ""
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    fail "$path has no end line"
    return ""
  }
  return [lrange $lines 0 end-1]
}

set table [open $output.tmp w]
puts $table "# port group mode check real_slack view_slack difference status"
foreach {mode kind real_path view_path} $groups {
  set corner [dict get {setup SS hold FF} $kind]
  say "$mode $kind at $corner: $real_path against $view_path"

  # Inputs, constraints and the scan_en tree of each run
  set real_report [read_report [file rootname $real_path].rpt]
  set view_report [read_report [file rootname $view_path].rpt]
  foreach line [concat $real_report $view_report] {
    if {[regexp {^(view|netlist|parasitics|constraints|inner|inner_objects|left_out|scan_en): } $line]} {
      say "  $line"
    }
  }
  foreach line $real_report {
    if {[regexp {^annotation: (\d+) unannotated drivers with loads} $line -> count] && $count > 0} {
      fail "$mode $kind: the netlist run has $count unannotated drivers with loads"
    }
  }
  set real [read_ports $real_path real $mode $corner $kind]
  set view [read_ports $view_path view $mode $corner $kind]
  if {$real eq "" || $view eq "" || $real_report eq "" || $view_report eq ""} {
    continue
  }

  # Same ports in both, but for view pins without a netlist port and
  # without a path, such as supply pins
  set missing {}
  dict for {port entry} $real {
    if {![dict exists $view $port]} {
      lappend missing "$port in the netlist only"
    }
  }
  set view_only 0
  dict for {port entry} $view {
    if {![dict exists $real $port]} {
      if {[lindex $entry 1] eq "none"} {
        incr view_only
      } else {
        lappend missing "$port in the view only, with a path"
      }
    }
  }
  if {$view_only} {
    say "  $view_only view pins without a netlist port and without a path left out"
  }
  if {[llength $missing]} {
    fail "$mode $kind: [llength $missing] ports are not in both runs, first [lindex $missing 0]"
  }

  # Compare each port
  set compared 0
  set total 0
  set worst {}
  set counts {}
  set problems {}
  foreach port [lsort -dictionary [dict keys $real]] {
    if {![dict exists $view $port]} {
      continue
    }
    lassign [dict get $real $port] direction real_slack
    lassign [dict get $view $port] view_direction view_slack
    set group [port_group $port]
    if {$group eq ""} {
      fail "$mode $kind: port $port is in no port group"
      continue
    }
    if {$direction ne $view_direction} {
      fail "$mode $kind: $port is $direction in the netlist and $view_direction in the view"
    }
    if {$direction ne "clock"} {
      incr total
    }
    set difference -
    if {$real_slack eq "none" && $view_slack eq "none"} {
      set status none
    } elseif {$real_slack eq "none"} {
      set status view_only
    } elseif {$view_slack eq "none"} {
      set status real_only
    } else {
      set difference [format %.2f [expr {$view_slack - $real_slack}]]
      incr compared
      if {abs($difference) > $tolerance} {
        set status over
      } elseif {$kind eq "hold" && $difference > $hold_optimism} {
        set status optimistic
      } else {
        set status ok
      }
      if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 3])} {
        dict set worst $group [list $port $real_slack $view_slack $difference]
      }
    }
    dict incr counts "$group $status"
    if {$status ni {ok none}} {
      lappend problems [list $port $group $status $real_slack $view_slack $difference]
    }
    puts $table "$port $group $mode $kind $real_slack $view_slack $difference $status"
  }

  # Worst difference of each group
  dict for {group patterns} $port_groups {
    set parts {}
    foreach status {ok optimistic over real_only view_only none} {
      if {[dict exists $counts "$group $status"]} {
        lappend parts "[dict get $counts "$group $status"] $status"
      }
    }
    if {[llength $parts] == 0} {
      fail "$mode $kind: group $group ([dict get $titles $group]) has no port"
      continue
    }
    if {[dict exists $worst $group]} {
      lassign [dict get $worst $group] port real_slack view_slack difference
      say [format "  %-10s worst %s real %s view %s difference %+.2f ps (%s)" $group $port $real_slack $view_slack $difference [join $parts {, }]]
    } else {
      say [format "  %-10s no port with a path in both (%s)" $group [join $parts {, }]]
    }
  }
  say "  $compared of $total ports compared"

  # Fail on too few ports, a path in one run only, a difference over the
  # tolerance or hold optimism over its limit
  if {$compared < $minimum_share * $total} {
    fail "$mode $kind compares $compared of $total ports, fewer than [expr {int($minimum_share * 100)}]%"
  }
  if {[llength $problems]} {
    fail "$mode $kind: [llength $problems] ports fail"
    foreach problem [lrange $problems 0 19] {
      lassign $problem port group status real_slack view_slack difference
      say "  $status $mode $kind $port ($group) real $real_slack view $view_slack difference $difference"
    }
    if {[llength $problems] > 20} {
      say "  and [expr {[llength $problems] - 20}] more in $output"
    }
  }
}
close $table
file rename -force $output.tmp $output
say "table written to $output"

if {$failed} {
  say "FAIL, the engine view and the engine's timing disagree"
} else {
  say "PASS, every port within $tolerance ps and hold at most $hold_optimism ps optimistic"
}
set file [open $report_path w]
puts $file [join $report_lines \n]
close $file
exit $failed
