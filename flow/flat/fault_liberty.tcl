# Tile view with one setup arc shifted

# Stop with a message and a failing status
proc stop {text} {
  puts "fault: FAIL $text"
  exit 1
}

# Arguments: flat pin table, model pin table, source view, damaged view.
# The shifted port is the one that agrees within the tolerance on the most
# tiles, so that the shift alone takes those tiles out of tolerance.
# Only weight inputs are taken, which the engine drives from its own pins.
# A neighbour input shares its worst path with the neighbour's output pin,
# whose slack the shift moves too.
lassign $argv flat_path model_path source_path output_path
set shift 50.0
set tolerance 20.0

proc read_pins {path} {
  set file [open $path]
  set found {}
  foreach line [split [string trimright [read $file] \n] \n] {
    if {![regexp {^(\S+) (input|output) setup (\S+) hold (\S+)$} $line -> pin direction setup hold]} {
      stop "$path cannot be parsed: $line"
    }
    dict set found $pin [list $direction $setup]
  }
  close $file
  return $found
}

set flat [read_pins $flat_path]
set model [read_pins $model_path]

# Tiles of each input port that agree within the tolerance
set agreeing {}
set largest {}
dict for {pin entry} $model {
  lassign $entry direction model_slack
  if {$direction ne "input" || ![regexp {^(u_tile_r\d+_c\d+)/(wgt_.+)$} $pin -> tile port]} {
    continue
  }
  dict lappend agreeing $port
  if {![dict exists $flat $pin] || [lindex [dict get $flat $pin] 1] eq "none" || $model_slack eq "none"} {
    continue
  }
  set difference [expr {abs($model_slack - [lindex [dict get $flat $pin] 1])}]
  if {$difference <= $tolerance} {
    dict lappend agreeing $port $tile
    if {![dict exists $largest $port] || $difference > [dict get $largest $port]} {
      dict set largest $port $difference
    }
  }
}

# Most agreeing tiles first, then the closest agreement
set chosen ""
dict for {port tiles} $agreeing {
  if {[llength $tiles] == 0} {
    continue
  }
  set count [llength $tiles]
  set size [dict get $largest $port]
  if {$chosen eq "" || $count > $best_count || ($count == $best_count && $size < $best_size)} {
    set chosen $port
    set best_count $count
    set best_size $size
  }
}
if {$chosen eq ""} {
  stop "no tile input agrees with flat timing within $tolerance ps"
}
set tiles [lsort [dict get $agreeing $chosen]]
puts [format "fault: shifting the setup arc of %s by %.0f ps, which agrees within %.2f ps on %d tiles" $chosen $shift $best_size $best_count]

# Find the setup arc of the chosen pin and shift every value of its tables
set file [open $source_path]
set lines [split [read $file] \n]
close $file
set start [lsearch -exact $lines "    pin(\"$chosen\") \{"]
if {$start < 0} {
  stop "$source_path has no pin $chosen"
}
set shifted 0
set depth 0
set in_arc 0
for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\(} $line]} {
    break
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set depth 0
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[regexp {timing_type : setup_rising;} $line]} {
    set in_arc 1
  }
  if {$in_arc && [regexp {^(\s*values\()(.*)(\);.*)$} $line -> head rows tail]} {
    set shifted_rows {}
    foreach {- numbers} [regexp -all -inline {"([^"]+)"} $rows] {
      set values {}
      foreach number [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $number] + $shift}]]
      }
      lappend shifted_rows "\"[join $values {, }]\""
      incr shifted [llength $values]
    }
    lset lines $index "$head[join $shifted_rows {, }]$tail"
  }
  if {$in_arc && $depth == 0} {
    break
  }
}
if {$shifted == 0} {
  stop "no setup_rising values found for $chosen"
}

set file [open $output_path.tmp w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $output_path.tmp $output_path
set file [open $output_path.fault w]
puts $file "$chosen $shift $tiles"
close $file
puts "fault: $shifted values shifted in $output_path"
