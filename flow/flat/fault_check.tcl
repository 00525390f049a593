# Comparison of the damaged tile view

# Stop with a message and a failing status
proc stop {text} {
  puts "fault check: FAIL $text"
  exit 1
}

# Arguments: the fault record, the model pin table before and after the
# damage, and the comparison table of the damaged run. Pass only when the
# shifted port moved by the shift on every tile, each tile that agreed
# before is now out of tolerance, and no other pin moved.
lassign $argv fault_path before_path after_path table_path

proc read_setup {path} {
  set file [open $path]
  set found {}
  foreach line [split [string trimright [read $file] \n] \n] {
    if {![regexp {^(\S+) (input|output) setup (\S+) hold (\S+)$} $line -> pin direction setup hold]} {
      stop "$path cannot be parsed: $line"
    }
    dict set found $pin $setup
  }
  close $file
  return $found
}

set file [open $fault_path]
set tiles [lassign [string trim [read $file]] port shift]
close $file
set before [read_setup $before_path]
set after [read_setup $after_path]

# status of each pin in the damaged comparison
set file [open $table_path]
set status {}
foreach line [split [string trimright [read $file] \n] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line pin mode kind flat model difference state
  dict set status $pin $state
}
close $file

# Print the first problems and count the rest
set failed 0
proc problem {text} {
  incr ::failed
  if {$::failed <= 20} {
    puts "fault check: FAIL $text"
  }
}

set moved 0
dict for {pin slack} $before {
  if {![dict exists $after $pin]} {
    problem "$pin is missing after the damage"
    continue
  }
  set new [dict get $after $pin]
  set damaged [expr {[lindex [split $pin /] end] eq $port}]
  if {$slack eq "none" || $new eq "none"} {
    if {$slack ne $new} {
      problem "$pin changed from $slack to $new"
    }
    continue
  }
  set change [expr {$new - $slack}]
  if {$damaged} {
    if {abs($change + $shift) > 0.5} {
      problem [format "%s moved by %.2f ps, expected %.2f" $pin $change [expr {-$shift}]]
    }
    incr moved
  } elseif {abs($change) > 0.01} {
    problem [format "%s moved by %.2f ps without damage" $pin $change]
  }
}
if {$moved != 16} {
  problem "$moved pins named $port moved, expected 16"
}
foreach tile $tiles {
  set pin $tile/$port
  set state [expr {[dict exists $status $pin] ? [dict get $status $pin] : "missing"}]
  if {$state ne "over"} {
    problem "the comparison gives $pin as $state, expected over"
  }
}

if {$failed} {
  puts "fault check: FAIL, $failed problems, the comparison did not fail for the damaged arc alone"
  exit 1
}
puts "fault check: PASS, the comparison fails on $port of [llength $tiles] tiles, moved by $shift ps, and no other pin moved"
