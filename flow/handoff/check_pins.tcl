# Pin table against a reference

# Compare the CURRENT table of LEVEL with the REFERENCE table of BASE
lassign $argv level reference current base
if {$current eq ""} {
  puts "usage: tclsh flow/handoff/check_pins.tcl LEVEL REFERENCE CURRENT ?BASE?"
  exit 2
}
if {$base eq ""} {
  set base "release 1.2"
}
set shown 20

proc stop {text} {
  puts "FAIL $::level: $text"
  exit 1
}

# Read a table into a dict of macro, size, origin and pins
proc read_table {file} {
  if {![file readable $file]} {
    stop "$file is missing"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set number {-?[0-9]+(\.[0-9]+)?}
  set shape_pattern "^(\\S+) ($number) ($number) ($number) ($number)$"
  set table [dict create macro "" pins {}]
  set line_number 0
  foreach line $lines {
    incr line_number
    if {[regexp {^(#.*)?$} $line]} {
      continue
    }
    set where "line $line_number of $file"
    set words [regexp -all -inline {\S+} $line]
    if {[regexp "^macro (\\S+) size ($number) ($number) origin ($number) ($number)$" $line -> name width - height - x - y]} {
      if {[dict get $table macro] ne ""} {
        stop "$where gives a second macro"
      }
      dict set table macro $name
      dict set table size [list $width $height]
      dict set table origin [list $x $y]
    } elseif {[lindex $words 0] eq "pin" && [llength $words] >= 9 && ([llength $words] - 4) % 5 == 0} {
      set shapes [lassign $words - name direction use]
      if {[dict exists $table pins $name]} {
        stop "$where repeats pin $name"
      }
      set parsed {}
      foreach {layer x0 y0 x1 y1} $shapes {
        if {![regexp $shape_pattern "$layer $x0 $y0 $x1 $y1"]} {
          stop "cannot read $where: $line"
        }
        lappend parsed [list $layer $x0 $y0 $x1 $y1]
      }
      dict set table pins $name [dict create direction $direction use $use shapes $parsed]
    } else {
      stop "cannot read $where: $line"
    }
  }
  if {[dict get $table macro] eq ""} {
    stop "$file gives no macro"
  }
  if {![dict size [dict get $table pins]]} {
    stop "$file holds no pins"
  }
  puts "pins: $::level table $file, [dict get $table macro] with [dict size [dict get $table pins]] pins"
  return $table
}

# Shape as layer and corners on a grid of 0.1 nm
proc shape_key {shape} {
  return [list [lindex $shape 0] {*}[lmap value [lrange $shape 1 4] {expr {round($value * 10000)}}]]
}

proc rectangle {key} {
  return "([join [lmap value [lrange $key 1 4] {format %.3f [expr {$value / 10000.0}]}] {, }])"
}

proc shape_text {key} {
  return "[lindex $key 0] [rectangle $key]"
}

# Differences of one pin's shapes
proc shape_differences {pin reference current} {
  global base
  set reference_keys [lmap shape $reference {shape_key $shape}]
  set current_keys [lmap shape $current {shape_key $shape}]
  set lost [lmap key $reference_keys {if {$key in $current_keys} continue; set key}]
  set gained [lmap key $current_keys {if {$key in $reference_keys} continue; set key}]
  if {![llength $lost] && ![llength $gained]} {
    return {}
  }

  # Name a single moved or changed shape
  if {[llength $lost] == 1 && [llength $gained] == 1} {
    lassign [lindex $lost 0] old_layer ox0 oy0 ox1 oy1
    lassign [lindex $gained 0] new_layer nx0 ny0 nx1 ny1
    if {$old_layer ne $new_layer} {
      return [list "pin $pin is on $new_layer at [rectangle [lindex $gained 0]], $base has it on $old_layer at [rectangle [lindex $lost 0]]"]
    }
    if {$nx1 - $nx0 == $ox1 - $ox0 && $ny1 - $ny0 == $oy1 - $oy0} {
      set dx [format %.3f [expr {($nx0 - $ox0) / 10000.0}]]
      set dy [format %.3f [expr {($ny0 - $oy0) / 10000.0}]]
      return [list "pin $pin moved by ($dx, $dy) um on $new_layer to [rectangle [lindex $gained 0]]"]
    }
    return [list "pin $pin has [shape_text [lindex $gained 0]], $base has [shape_text [lindex $lost 0]]"]
  }

  # Count the rest
  set found {}
  if {[llength $lost]} {
    lappend found "pin $pin lacks [llength $lost] of $base's [llength $reference_keys] shapes, first [shape_text [lindex $lost 0]]"
  }
  if {[llength $gained]} {
    set noun [expr {[llength $gained] == 1 ? "shape" : "shapes"}]
    lappend found "pin $pin has [llength $gained] $noun that $base lacks, first [shape_text [lindex $gained 0]]"
  }
  return $found
}

# Print the result of one group of pins
proc report {title count differences} {
  global level shown base
  if {![llength $differences]} {
    puts "PASS $level $title: $count compared, equal to $base"
    return 0
  }
  set noun [expr {[llength $differences] == 1 ? "difference" : "differences"}]
  puts "FAIL $level $title: [llength $differences] $noun in $count compared, first: [join [lrange $differences 0 2] {; }]"
  foreach difference [lrange $differences 0 [expr {$shown - 1}]] {
    puts "  $difference"
  }
  if {[llength $differences] > $shown} {
    puts "  and [expr {[llength $differences] - $shown}] more"
  }
  return 1
}

# Read both tables
set old [read_table $reference]
set new [read_table $current]
set old_pins [dict get $old pins]
set new_pins [dict get $new pins]

# Compare the outline
set outline {}
if {[dict get $new macro] ne [dict get $old macro]} {
  lappend outline "macro [dict get $new macro], $base has [dict get $old macro]"
}
foreach field {size origin} {
  set new_value [lmap value [dict get $new $field] {expr {round($value * 10000)}}]
  set old_value [lmap value [dict get $old $field] {expr {round($value * 10000)}}]
  if {$new_value ne $old_value} {
    lappend outline "$field [join [dict get $new $field] { x }], $base has [join [dict get $old $field] { x }]"
  }
}

# Compare each pin of the reference, signal and supply pins apart
set differences [dict create signal {} supply {}]
set counts [dict create signal 0 supply 0]
set supply_names {}
dict for {pin fields} $old_pins {
  set group [expr {[dict get $fields use] in {POWER GROUND} ? "supply" : "signal"}]
  dict incr counts $group
  if {$group eq "supply"} {
    lappend supply_names $pin
  }
  if {![dict exists $new_pins $pin]} {
    dict lappend differences $group "pin $pin is missing"
    continue
  }
  set now [dict get $new_pins $pin]
  foreach field {direction use} {
    if {[dict get $now $field] ne [dict get $fields $field]} {
      dict lappend differences $group "pin $pin has $field [dict get $now $field], $base has [dict get $fields $field]"
    }
  }
  foreach difference [shape_differences $pin [dict get $fields shapes] [dict get $now shapes]] {
    dict lappend differences $group $difference
  }
}

# Find pins that the reference lacks. Supply pins count only where the
# reference has supply pins, since an abstract may leave them out.
dict for {pin fields} $new_pins {
  if {[dict exists $old_pins $pin]} {
    continue
  }
  set group [expr {[dict get $fields use] in {POWER GROUND} ? "supply" : "signal"}]
  if {$group eq "supply" && ![dict get $counts supply]} {
    continue
  }
  dict lappend differences $group "pin $pin is added"
}

# Report the outline with the signal pins and the supply pins apart
set failed 0
set signal_title "outline [join [dict get $old size] { x }] um and signal pins"
incr failed [report $signal_title [dict get $counts signal] [concat $outline [dict get $differences signal]]]
if {[dict get $counts supply]} {
  incr failed [report "supply pins ([join [lsort $supply_names] { }])" [dict get $counts supply] [dict get $differences supply]]
} else {
  puts "pins: $level supply pins: $base has none, so none are compared"
}
exit [expr {$failed > 0}]
