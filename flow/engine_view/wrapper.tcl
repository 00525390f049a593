# Wrapper netlist of the engine view

# Stop with a message and a failing status
proc stop {text} {
  puts "wrapper: FAIL $text"
  exit 1
}

if {[llength $argv] < 2} {
  puts "wrapper: usage wrapper.tcl OUTPUT LIBERTY..."
  exit 2
}
set libraries [lassign $argv output]
set cell sme_engine
set module sme_engine_context

# Pins of the cell in one view with their direction. Bus members are pin
# groups inside their bus group, so every bit is listed on its own.
proc view_pins {liberty} {
  global cell
  if {![file readable $liberty]} {
    stop "$liberty is missing"
  }
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set inside 0
  set depth 0
  set pin ""
  set directions {}
  set number 0
  foreach line $lines {
    incr number
    if {!$inside} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name] && $name eq $cell} {
        set inside 1
        set depth 0
      } else {
        continue
      }
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      if {[dict exists $directions $name]} {
        stop "$liberty line $number lists pin $name twice"
      }
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      if {$direction ni {input output inout}} {
        stop "$liberty line $number gives pin $pin the direction $direction"
      }
      dict set directions $pin $direction
      set pin ""
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= 0} {
      break
    }
  }
  if {!$inside} {
    stop "$liberty has no cell $cell"
  }
  if {$pin ne ""} {
    stop "$liberty gives pin $pin no direction"
  }
  if {[dict size $directions] == 0} {
    stop "$liberty lists no pin of $cell"
  }
  return $directions
}

# Read each view, which must all have the same pins
set liberty [lindex $libraries 0]
set directions [view_pins $liberty]
foreach other [lrange $libraries 1 end] {
  set other_directions [view_pins $other]
  if {[lsort -stride 2 $other_directions] ne [lsort -stride 2 $directions]} {
    stop "$other and $liberty differ in their pins"
  }
}

# Gather bus bits into ports, each with its range
set ports {}
set bits {}
dict for {name direction} $directions {
  if {[regexp {[^A-Za-z0-9_\[\]]} $name]} {
    stop "pin $name needs an escaped name, which the wrapper does not write"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
    set key $base
  } elseif {[regexp {^\w+$} $name]} {
    set key $name
  } else {
    stop "pin $name is neither a scalar nor a bus bit"
  }
  if {[dict exists $ports $key] && [dict get $ports $key] ne $direction} {
    stop "bus $key has bits of both directions [dict get $ports $key] and $direction"
  }
  dict set ports $key $direction
}

# Every bus must hold each bit of its range once
set ranges {}
dict for {base values} $bits {
  if {[dict exists $directions $base]} {
    stop "$base is both a scalar pin and a bus"
  }
  set values [lsort -integer $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  if {[llength $values] != $high - $low + 1 || [llength [lsort -unique $values]] != [llength $values]} {
    stop "bus $base has the bits [join $values ,], not one range"
  }
  dict set ranges $base [list $high $low]
}

# Write the wrapper
set names [lsort -dictionary [dict keys $ports]]
set text [list "// Wrapper of the $cell view, generated from [join $libraries { and }]" \
  "module $module ([join $names {, }]);"]
foreach name $names {
  set range [expr {[dict exists $ranges $name] ? "\[[join [dict get $ranges $name] :]\] " : ""}]
  lappend text "  [dict get $ports $name] $range$name;"
}
set connections [lmap name $names {string cat "." $name "(" $name ")"}]
lappend text "  $cell u_engine ([join $connections {, }]);" "endmodule"
file mkdir [file dirname $output]
set file [open $output.tmp w]
puts $file [join $text \n]
close $file
file rename -force $output.tmp $output

set counts {}
dict for {pin direction} $directions {
  dict incr counts $direction
}
puts "wrapper: [dict size $directions] pins of $cell in [llength $names] ports ([join [lmap {direction count} $counts {string cat $count " " $direction}] {, }]) written to $output"
