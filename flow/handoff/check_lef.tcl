# Engine abstract against its pin order file

lassign $argv lef_file order_file
set supply_layers {M8 M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

# Read the macro: its size, each pin's use and shapes, and the obstructions
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set width ""
set pins {}
set uses {}
set obstructions {}
set pin ""
set section ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      lassign $words - width - height
    }
    PIN {
      set pin [lindex $words 1]
      set section pin
      dict set pins $pin {}
    }
    USE {
      if {$section eq "pin"} {
        dict set uses $pin [string trimright [lindex $words 1] ";"]
      }
    }
    OBS {
      set section obstruction
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set box [lrange $words 1 4]
      if {$section eq "pin"} {
        dict lappend pins $pin [list $layer {*}$box]
      } elseif {$section eq "obstruction"} {
        dict lappend obstructions $layer $box
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      } elseif {$section eq "obstruction" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}
if {$width eq "" || ![dict size $pins]} {
  puts "FAIL $lef_file holds no macro with pins"
  exit 1
}
puts "lef: $lef_file, [format %.3f $width] x [format %.3f $height] um, [dict size $pins] pins"

# Edges that a shape touches
proc edges {box} {
  global width height
  lassign $box x0 y0 x1 y1
  set touched {}
  if {abs($x0) < 0.001} { lappend touched west }
  if {abs($x1 - $width) < 0.001} { lappend touched east }
  if {abs($y0) < 0.001} { lappend touched south }
  if {abs($y1 - $height) < 0.001} { lappend touched north }
  return $touched
}

# Read the pin order file: the edges and layer of each port, and the order
# of the west groups
set allowed {}
set west_order {}
set channel [open $order_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set bases [lassign $line edge layer group]
  foreach base $bases {
    set ports {}
    dict for {name shapes} $pins {
      if {$name eq $base} {
        lappend ports [list 0 $name]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> pin_base bit] && $pin_base eq $base} {
        lappend ports [list $bit $name]
      }
    }
    if {![llength $ports]} {
      fail "the pin order names $base, which the abstract does not have"
    }
    foreach item [lsort -integer -index 0 $ports] {
      set name [lindex $item 1]
      dict lappend allowed $name [list $edge $layer]
      if {$edge eq "west"} {
        lappend west_order $name
      }
    }
  }
}
close $channel

# Every signal pin on an edge and layer that the pin order gives it
set signals 0
dict for {name shapes} $pins {
  if {[dict get $uses $name] in {POWER GROUND}} {
    continue
  }
  incr signals
  if {![dict exists $allowed $name]} {
    fail "pin $name is not in the pin order file"
    continue
  }
  set placements [dict get $allowed $name]
  foreach shape $shapes {
    set layer [lindex $shape 0]
    set box [lrange $shape 1 4]
    set touched [edges $box]
    set fits 0
    foreach placement $placements {
      lassign $placement edge wanted
      if {$layer ne $wanted} {
        continue
      }
      if {$edge eq "northeast"} {
        lassign $box x0 y0 x1 y1
        set fits [expr {("north" in $touched && $x0 >= 0.9 * $width) || ("east" in $touched && $y0 >= 0.9 * $height)}]
      } else {
        set fits [expr {$edge in $touched}]
      }
      if {$fits} {
        break
      }
    }
    if {!$fits} {
      set wanted [join [lsort -unique [lmap placement $placements {join $placement " on "}]] " or "]
      fail "pin $name is on $layer at ([join $box {, }]), the pin order gives $wanted"
    }
  }
}

# West groups from north to south in the order of the file
set previous ""
foreach name $west_order {
  set box [lrange [lindex [dict get $pins $name] 0] 1 4]
  set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  if {$previous ne "" && $centre >= [lindex $previous 1]} {
    fail "pin $name on the west edge is not south of [lindex $previous 0]"
  }
  set previous [list $name $centre]
}
puts "lef: $signals signal pins against $order_file"

# Supply pins on M8 and M9 alone
set supplies 0
dict for {name shapes} $pins {
  if {[dict get $uses $name] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  foreach layer $supply_layers {
    if {$layer ni $layers} {
      fail "supply pin $name has no shape on $layer"
    }
  }
  foreach layer $layers {
    if {$layer ni $supply_layers} {
      fail "supply pin $name has shapes on $layer"
    }
  }
  puts "lef: supply pin $name on [join $layers { and }], [llength $shapes] shapes"
}
if {$supplies < 2} {
  fail "the abstract has $supplies supply pins"
}

# Obstructions over the block on M1 to M7, and none over the supply pins
foreach layer $obstruction_layers {
  set area 0.0
  foreach box [dict get [dict merge [list $layer {}] $obstructions] $layer] {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set share [expr {$area / ($width * $height)}]
  if {$share < 0.99} {
    fail [format "obstruction on %s covers %.1f%% of the block" $layer [expr {100 * $share}]]
  }
}
foreach layer $supply_layers {
  if {[dict exists $obstructions $layer]} {
    fail "obstruction on $layer, where the supply pins are"
  }
}
puts "lef: obstructions on [join [lsort [dict keys $obstructions]] { }]"

if {$failures} {
  puts "lef: $failures failures in $lef_file"
  exit 1
}
puts "lef: $lef_file matches the pin order, with supply pins on [join $supply_layers { and }] and obstructions on [lindex $obstruction_layers 0] to [lindex $obstruction_layers end]"
