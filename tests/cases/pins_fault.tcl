# Damaged abstract for the pin check

# Read SOURCE and the track pitches of TECH_LEF, then write DAMAGED, its
# fault list and a copy with a line that the table cannot read
lassign $argv source damaged tech_lef
if {$tech_lef eq ""} {
  puts "usage: tclsh tests/cases/pins_fault.tcl SOURCE DAMAGED TECH_LEF"
  exit 2
}

# Read the direction and pitch of each routing layer
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*DIRECTION (HORIZONTAL|VERTICAL) ;} $line -> direction]} {
    dict set directions $layer $direction
  }
  if {[regexp {^\s*PITCH ([0-9.]+)( ([0-9.]+))? ;} $line -> x_pitch - y_pitch]} {
    dict set pitches $layer [list $x_pitch [expr {$y_pitch eq "" ? $x_pitch : $y_pitch}]]
  }
}
close $channel

set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set original $lines

# Find signal pins with a single shape, in the order of the file
set pin ""
set found {}
set index 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
    set first $index
    set use ""
    set rects {}
  } elseif {$pin ne "" && [lindex $words 0] eq "USE"} {
    set use [lindex $words 1]
  } elseif {$pin ne "" && [lindex $words 0] eq "RECT"} {
    lappend rects $index
  } elseif {$pin ne "" && $words eq [list END $pin]} {
    if {$use eq "SIGNAL" && [llength $rects] == 1} {
      lappend found [list $pin [lindex $rects 0] $first $index]
    }
    set pin ""
  }
  incr index
}
if {[llength $found] < 3} {
  error "fewer than three signal pins with one shape in $source"
}
set faults {}

# Number as the LEF writes it
proc lef_number {value} {
  set text [format %.6f $value]
  return [regsub {\.$} [regsub {0+$} $text ""] ""]
}

# Move the first pin by one track of its layer
lassign [lindex $found 0] moved rect_line
set layer_line [expr {$rect_line - 1}]
if {![regexp {^\s*LAYER (\S+) ;} [lindex $lines $layer_line] -> layer]} {
  error "pin $moved has no layer line above its shape"
}
if {![dict exists $pitches $layer] || ![dict exists $directions $layer]} {
  error "$tech_lef gives no pitch or direction for $layer"
}
lassign [dict get $pitches $layer] x_pitch y_pitch
regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} [lindex $lines $rect_line] -> head x0 y0 x1 y1 tail
if {[dict get $directions $layer] eq "HORIZONTAL"} {
  set y0 [lef_number [expr {$y0 + $y_pitch}]]
  set y1 [lef_number [expr {$y1 + $y_pitch}]]
  set step "0.000, [format %.3f $y_pitch]"
} else {
  set x0 [lef_number [expr {$x0 + $x_pitch}]]
  set x1 [lef_number [expr {$x1 + $x_pitch}]]
  set step "[format %.3f $x_pitch], 0.000"
}
lset lines $rect_line "$head$x0 $y0 $x1 $y1$tail"
puts "fault: moved pin $moved by one $layer track ($step) um"
lappend faults "pin $moved moved by ($step) um on $layer"

# Put the second pin two layers lower, on a layer of the same direction
lassign [lindex $found 1] relayered rect_line
set layer_line [expr {$rect_line - 1}]
if {![regexp {^(\s*LAYER )M(\d+)( ;.*)$} [lindex $lines $layer_line] -> head level tail]} {
  error "pin $relayered has no metal layer line above its shape"
}
set new_layer M[expr {$level > 2 ? $level - 2 : $level + 2}]
lset lines $layer_line "$head$new_layer$tail"
puts "fault: put pin $relayered on $new_layer in place of M$level"
lappend faults "pin $relayered is on $new_layer"

# Copy a line of the third pin without its last corner, for the copy that
# the table cannot read
lassign [lindex $found 2] removed rect_line first last
set unread $original
lset unread $rect_line [regsub {\S+ ;\s*$} [lindex $lines $rect_line] ";"]

# Drop the third pin
set lines [lreplace $lines $first $last]
puts "fault: removed pin $removed"
lappend faults "pin $removed is missing"

# Write the copies and the faults that the check must name
set channel [open $damaged w]
puts -nonewline $channel [join $lines \n]
close $channel
set channel [open $damaged.faults w]
puts $channel [join $faults \n]
close $channel
set channel [open [file rootname $damaged]_unread.lef w]
puts -nonewline $channel [join $unread \n]
close $channel
puts "fault: wrote $damaged, its fault list and [file rootname $damaged]_unread.lef, where line [expr {$rect_line + 1}] lacks a corner"
