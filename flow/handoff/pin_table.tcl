# Pin table of an abstract

# Read LEF, write TABLE, name SOURCE or the LEF in the first line
lassign $argv lef_file table_file source
if {$table_file eq ""} {
  puts "usage: tclsh flow/handoff/pin_table.tcl LEF TABLE ?SOURCE?"
  exit 2
}
if {$source eq ""} {
  set source $lef_file
}

proc stop {text} {
  puts "FAIL pin table: $text"
  exit 1
}

# Read the abstract
if {![file readable $lef_file]} {
  stop "$lef_file is missing"
}
puts "pin table: reading $lef_file"
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

# Statements read and left out of the table. Any other statement that the
# table does not hold stops the run, so that nothing in the abstract goes
# unread.
set pin_skipped {SHAPE ANTENNAPARTIALMETALAREA ANTENNAPARTIALMETALSIDEAREA ANTENNAPARTIALCUTAREA
  ANTENNADIFFAREA ANTENNAGATEAREA ANTENNAMODEL ANTENNAMAXAREACAR ANTENNAMAXSIDEAREACAR ANTENNAMAXCUTCAR}
set macro_skipped {CLASS FOREIGN SYMMETRY SITE}
set header_skipped {VERSION BUSBITCHARS DIVIDERCHAR NAMESCASESENSITIVE}
set number {-?[0-9]+(\.[0-9]+)?}

set units ""
set macro ""
set size ""
set origin {0 0}
set pins {}
set section library
set line_number 0
foreach line $lines {
  incr line_number
  set text [string trim [regsub {#.*$} $line ""]]
  if {$text eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set text [join $words]
  set keyword [lindex $words 0]
  set where "line $line_number of $lef_file"

  switch -- $section {
    library {
      if {$keyword in $header_skipped} {
        continue
      } elseif {$text eq "UNITS"} {
        set section units
      } elseif {[regexp {^MACRO (\S+)$} $text -> name]} {
        if {$macro ne ""} {
          stop "$where opens a second macro $name after $macro"
        }
        set macro $name
        set section macro
      } elseif {$text eq "END LIBRARY"} {
        set section done
      } else {
        stop "cannot read $where: $text"
      }
    }
    units {
      if {[regexp "^DATABASE MICRONS (\[0-9\]+) ;$" $text -> units]} {
        continue
      } elseif {$text eq "END UNITS"} {
        set section library
      } else {
        stop "cannot read $where: $text"
      }
    }
    macro {
      if {$keyword in $macro_skipped} {
        continue
      } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> width - height]} {
        set size [list $width $height]
      } elseif {[regexp "^ORIGIN ($number) ($number) ;$" $text -> x - y]} {
        set origin [list $x $y]
      } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
        if {[dict exists $pins $pin]} {
          stop "$where repeats pin $pin"
        }
        dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
        set section pin
      } elseif {$text eq "OBS"} {
        set section obstruction
      } elseif {$text eq "END $macro"} {
        set section library
      } else {
        stop "cannot read $where: $text"
      }
    }
    pin {
      if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU|OUTPUT TRISTATE) ;$} $text -> direction]} {
        dict set pins $pin direction [string map {" " _} $direction]
      } elseif {[regexp {^USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|TIEOFF) ;$} $text -> use]} {
        dict set pins $pin use $use
      } elseif {$keyword in $pin_skipped} {
        continue
      } elseif {$text eq "PORT"} {
        set layer ""
        set section port
      } elseif {$text eq "END $pin"} {
        set section macro
      } else {
        stop "cannot read $where: $text"
      }
    }
    port {
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
        continue
      } elseif {[regexp "^RECT ($number) ($number) ($number) ($number) ;$" $text -> x0 - y0 - x1 - y1]} {
        if {$layer eq ""} {
          stop "$where gives a rectangle before its layer"
        }
        dict with pins $pin {
          lappend shapes [list $layer $x0 $y0 $x1 $y1]
        }
      } elseif {$text eq "END"} {
        set section pin
      } else {
        stop "cannot read $where: $text"
      }
    }
    obstruction {
      if {$text eq "END"} {
        set section macro
      }
    }
    done {
      stop "cannot read $where after END LIBRARY: $text"
    }
  }
}

# Refuse an abstract that was cut short or lacks its basic facts
if {$section ne "done"} {
  stop "$lef_file ends inside its $section section"
}
foreach {name value} [list units $units macro $macro size $size] {
  if {$value eq ""} {
    stop "$lef_file gives no $name"
  }
}
if {![dict size $pins]} {
  stop "$lef_file holds no pins"
}
dict for {pin fields} $pins {
  if {[dict get $fields direction] eq ""} {
    stop "pin $pin in $lef_file has no direction"
  }
  if {![llength [dict get $fields shapes]]} {
    stop "pin $pin in $lef_file has no shape"
  }
}

# Give coordinates the decimals of the database unit
set decimals 0
while {(10 ** $decimals) % $units} {
  incr decimals
  if {$decimals > 6} {
    stop "$lef_file has a database unit of 1/$units um, which no decimal fraction holds"
  }
}
proc microns {values} {
  lmap value $values {format %.*f $::decimals $value}
}

# Sort shapes by layer, then by each corner
proc shape_order {left right} {
  set order [string compare [lindex $left 0] [lindex $right 0]]
  foreach a [lrange $left 1 end] b [lrange $right 1 end] {
    if {$order} {
      break
    }
    set order [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
  }
  return $order
}

# Write the table
set out [list "# Generated by flow/handoff/pin_table.tcl from $source"]
lappend out "macro $macro size [join [microns $size]] origin [join [microns $origin]]"
set supplies 0
foreach pin [lsort -dictionary [dict keys $pins]] {
  dict with pins $pin {
    set row [list pin $pin $direction $use]
    foreach shape [lsort -command shape_order $shapes] {
      lappend row [lindex $shape 0] {*}[microns [lrange $shape 1 4]]
    }
    if {$use in {POWER GROUND}} {
      incr supplies
    }
  }
  lappend out [join $row]
}
file mkdir [file dirname $table_file]
set channel [open $table_file.tmp w]
puts $channel [join $out \n]
close $channel
file rename -force $table_file.tmp $table_file
puts "pin table: $macro [join [microns $size] { x }] um, [dict size $pins] pins ($supplies supply pins) written to $table_file"
