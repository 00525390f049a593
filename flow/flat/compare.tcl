# Tile view against flat timing at every tile pin

# Stop with a message and a failing status
proc stop {text} {
  puts "compare: FAIL $text"
  exit 1
}

# Arguments: the output table, then groups of mode, kind (setup or hold),
# flat pin table and model pin table
set tolerance 20.0

# Held scan_en, tied drain inputs and the open east outputs of column 7
# leave about 3% of the tile pins without a path, so a run that compares
# fewer than 90% has lost paths
set minimum_share 0.9
lassign $argv output
set groups [lrange $argv 1 end]
if {[llength $groups] == 0 || [llength $groups] % 4 != 0} {
  puts "compare: usage compare.tcl OUTPUT {MODE KIND FLAT_PINS MODEL_PINS}..."
  exit 2
}

# Read a pin table into a dict of pin to {direction setup hold}
proc read_pins {path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set file [open $path]
  set found {}
  set number 0
  foreach line [split [string trimright [read $file] \n] \n] {
    incr number
    if {![regexp {^(\S+) (input|output) setup (\S+) hold (\S+)$} $line -> pin direction setup hold]} {
      stop "$path line $number cannot be parsed: $line"
    }
    foreach value [list $setup $hold] {
      if {$value ne "none" && ![string is double -strict $value]} {
        stop "$path line $number has no slack: $line"
      }
    }
    dict set found $pin [list $direction $setup $hold]
  }
  close $file
  if {[dict size $found] == 0} {
    stop "$path holds no pins"
  }
  return $found
}

# Read the hierarchical pin samples and the reference registers of a report
proc read_report {path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![string match "*section: end*" $text]} {
    stop "$path has no end section"
  }
  set samples {}
  set references {}
  foreach line [split $text \n] {
    if {[string match "through:*" $line]} {
      if {![regexp {^through: (\S+) (max|min) through (\S+) table (\S+)$} $line -> pin side through listed]} {
        stop "$path cannot parse: $line"
      }
      lappend samples [list $pin $side $through $listed]
    } elseif {[string match "reference:*" $line]} {
      if {![regexp {^reference: (\S+) (\S+)$} $line -> clock pin]} {
        stop "$path cannot parse: $line"
      }
      dict set references $clock $pin
    }
  }
  return [list $samples $references]
}

# Order rows by the size of their difference, largest first
proc by_size {a b} {
  set left [expr {abs([lindex $a 3])}]
  set right [expr {abs([lindex $b 3])}]
  return [expr {$left < $right ? 1 : ($left > $right ? -1 : [string compare [lindex $a 0] [lindex $b 0]])}]
}

set failed 0
set table [open $output.tmp w]
puts $table "# pin mode kind flat model difference status"
foreach {mode kind flat_path model_path} $groups {
  set flat [read_pins $flat_path]
  set model [read_pins $model_path]
  puts "compare: $mode $kind, [dict size $flat] pins in $flat_path against $model_path"

  # Check that each table agrees with path queries through single pins
  lassign [read_report [file rootname $flat_path].rpt] flat_samples flat_references
  lassign [read_report [file rootname $model_path].rpt] model_samples model_references
  foreach {path samples} [list $flat_path $flat_samples $model_path $model_samples] {
    if {[llength $samples] == 0} {
      puts "compare: FAIL [file rootname $path].rpt has no pin samples"
      set failed 1
    }
    foreach sample $samples {
      lassign $sample pin side through listed
      if {$through ne $listed && !([string is double -strict $through] && [string is double -strict $listed] && abs($through - $listed) <= 0.01)} {
        puts "compare: FAIL $pin $side slack $through through the pin alone, $listed in [file tail $path]"
        set failed 1
      }
    }
  }
  dict for {clock pin} $flat_references {
    if {![dict exists $model_references $clock] || [dict get $model_references $clock] ne $pin} {
      puts "compare: note $clock port budgets refer to $pin in the flat run and [expr {[dict exists $model_references $clock] ? [dict get $model_references $clock] : "nothing"}] with the tile view"
    }
  }

  # same pins in both
  set missing {}
  foreach pin [dict keys $flat] {
    if {![dict exists $model $pin]} {
      lappend missing $pin
    }
  }
  # The view also carries the supply pins, which have no arc and no port in
  # the netlist
  set supplies 0
  foreach pin [dict keys $model] {
    if {![dict exists $flat $pin]} {
      if {[lrange [dict get $model $pin] 1 2] eq {none none}} {
        incr supplies
      } else {
        lappend missing $pin
      }
    }
  }
  if {$supplies} {
    puts "compare: $supplies view pins without a netlist port and without arcs left out"
  }
  if {[llength $missing]} {
    puts "compare: FAIL [llength $missing] pins are in one table only, first [lindex $missing 0]"
    set failed 1
  }

  # compare each pin
  set index [expr {$kind eq "setup" ? 1 : 2}]
  set compared 0
  set neither 0
  set rows {}
  set over {}
  set one_sided {}
  foreach pin [dict keys $flat] {
    if {![dict exists $model $pin]} {
      continue
    }
    set flat_slack [lindex [dict get $flat $pin] $index]
    set model_slack [lindex [dict get $model $pin] $index]
    if {$flat_slack eq "none" && $model_slack eq "none"} {
      set status none
      set difference -
      incr neither
    } elseif {$flat_slack eq "none" || $model_slack eq "none"} {
      set status [expr {$flat_slack eq "none" ? "model_only" : "flat_only"}]
      set difference -
      lappend one_sided "$pin $status"
    } else {
      set difference [format %.2f [expr {$model_slack - $flat_slack}]]
      set status [expr {abs($difference) <= $tolerance ? "ok" : "over"}]
      if {$status eq "over"} {
        lappend over [list $pin $flat_slack $model_slack $difference]
      }
      lappend rows [list $pin $flat_slack $model_slack $difference]
      incr compared
    }
    puts $table "$pin $mode $kind $flat_slack $model_slack $difference $status"
  }

  # worst differences
  set rows [lsort -command by_size $rows]
  foreach row [lrange $rows 0 4] {
    lassign $row pin flat_slack model_slack difference
    puts "compare: $mode $kind worst $pin flat $flat_slack model $model_slack difference $difference"
  }
  set worst [expr {[llength $rows] ? [lindex $rows 0 3] : "none"}]
  puts "compare: $mode $kind $compared pins compared, $neither without a path in either, worst difference $worst ps"

  # Fail on too few pins, a path on one side only or a difference over the tolerance
  set total [dict size $flat]
  if {$compared < $minimum_share * $total} {
    puts "compare: FAIL $mode $kind compares $compared of $total pins, fewer than [expr {int($minimum_share * 100)}]%"
    set failed 1
  }
  if {[llength $one_sided]} {
    puts "compare: FAIL $mode $kind [llength $one_sided] pins have a path in one view only"
    foreach entry [lrange $one_sided 0 19] {
      puts "compare: one_sided $mode $kind $entry"
    }
  }
  if {[llength $over]} {
    puts "compare: FAIL $mode $kind [llength $over] pins differ by more than $tolerance ps"
    foreach entry [lrange [lsort -command by_size $over] 0 19] {
      lassign $entry pin flat_slack model_slack difference
      puts "compare: over $mode $kind $pin flat $flat_slack model $model_slack difference $difference"
    }
  }
  if {[llength $one_sided] || [llength $over]} {
    set failed 1
  }
}
close $table
file rename -force $output.tmp $output
puts "compare: table written to $output"

if {$failed} {
  puts "compare: FAIL, the tile view and flat timing disagree"
  exit 1
}
puts "compare: PASS, every tile pin within $tolerance ps"
