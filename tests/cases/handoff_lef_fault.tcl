# Damaged engine abstract

lassign $argv source damaged
set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set faults {}

# Move the first M4 signal pin to M3
set pin ""
set use ""
set moved ""
set out {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set use ""
  }
  regexp {^\s*USE\s+(\w+)} $line -> use
  if {$moved eq "" && $use eq "SIGNAL" && [regexp {^(\s*LAYER\s+)M4(\s*;.*)$} $line -> head tail]} {
    set line "${head}M3$tail"
    set moved $pin
  }
  lappend out $line
}
if {$moved eq ""} {
  error "no M4 signal pin to move"
}
puts "fault: moved pin $moved from M4 to M3"
lappend faults "pin $moved is on M3"
set lines $out

# Drop the M8 shapes of VSS
set pin ""
set dropping 0
set dropped 0
set out {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set dropping 0
  }
  if {$pin eq "VSS" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropping [expr {$layer eq "M8"}]
  }
  if {$pin eq "VSS" && [regexp {^\s*END\s*$} $line]} {
    set dropping 0
  }
  if {$dropping && [regexp {^\s*(LAYER|RECT)} $line]} {
    incr dropped
    continue
  }
  lappend out $line
}
if {$dropped < 2} {
  error "VSS has no M8 shape to drop"
}
puts "fault: dropped [expr {$dropped - 1}] M8 shapes of VSS"
lappend faults "supply pin VSS has no shape on M8"
set lines $out

# Drop the obstruction on M5
set section ""
set layer ""
set dropped 0
set out {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obstruction"} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
  }
  if {$section eq "obstruction" && $layer eq "M5"} {
    incr dropped
    continue
  }
  lappend out $line
}
if {$dropped == 0} {
  error "no obstruction on M5 to drop"
}
puts "fault: dropped the obstruction on M5"
lappend faults "obstruction on M5 covers 0.0%"

set channel [open $damaged w]
puts -nonewline $channel [join $out \n]
close $channel
set channel [open $damaged.faults w]
puts $channel [join $faults \n]
close $channel
