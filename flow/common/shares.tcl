# Hold buffer and Vt shares

# Read the level and database from the environment
set level $::env(SHARES_LEVEL)
set database [expr {[info exists ::env(SHARES_DATABASE)] ? $::env(SHARES_DATABASE) : "build/$level/final.odb"}]
if {![file exists $database]} {
  puts "FAIL $level shares: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Sort the spare cells by use
# A spare is used once an output drives a load. A used spare buffer, and a
# used spare inverter whose one load is another used spare inverter (the
# pair works as a buffer), counts as a hold buffer, because a metal fix
# puts one in only to delay a short path. Other used spares count as logic.
# Unused spares are counted apart, so that they dilute neither share.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return $loads
}

set used_spares {}
set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_tie [$inst getName]]} {
    lappend spare_gates $inst
    if {[drives_load $inst]} {
      dict set used_spares [$inst getName] logic
    }
  }
}
foreach inst $spare_gates {
  set name [$inst getName]
  if {![dict exists $used_spares $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    dict set used_spares $name hold
  } elseif {[string match INV* $master]} {
    set loads [output_loads $inst]
    set next [lindex $loads 0]
    if {[llength $loads] == 1 && [string match INV* [[$next getMaster] getName]] && [dict exists $used_spares [$next getName]]} {
      dict set used_spares $name hold
      dict set used_spares [$next getName] hold
    }
  }
}

# Take a spare tie cell as used when it ties a used spare or another cell
foreach inst [$block getInsts] {
  if {![string match spare_*_tie [$inst getName]]} {
    continue
  }
  foreach load [output_loads $inst] {
    if {![string match spare_* [$load getName]] || [dict exists $used_spares [$load getName]]} {
      dict set used_spares [$inst getName] logic
    }
  }
}

# Count cells, leaving out taps, fill, decap and hard blocks
set cells 0
set area 0.0
set slvt 0
set hold_area 0.0
set hold_cells 0
set spare_cells 0
set spare_area 0.0
set spare_kinds {}
set used_hold 0
set used_logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set use none
  if {[string match spare_* [$inst getName]]} {
    if {![dict exists $used_spares [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $cell_area}]
      dict incr spare_kinds [regsub {_ASAP7_75t_\w+$} $name {}]
      continue
    }
    set use [dict get $used_spares [$inst getName]]
    incr used_$use
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }

  # Hold repair names its buffers hold<number>, the ECO stages
  # hold_eco<number>, and the tile's clock tree stage its delay buffers
  # ahead of the port buffers port_hold<number>
  if {$use eq "hold" || [regexp {(^|/)(port_)?hold(_eco)?[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

if {$spare_cells + [dict size $used_spares] == 0} {
  puts "$level spare cells: none"
} else {
  puts [format "%s spare cells, not counted: %d cells, %.1f um2 (%s)" $level $spare_cells $spare_area \
    [join [lmap {kind count} $spare_kinds {format "%d %s" $count $kind}] {, }]]
  puts "$level used spare cells: $used_hold counted as hold buffers, $used_logic as logic"
}

# Judge both shares against the specification's limits
set failed 0
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$hold_share < 8.0} {
  puts [format "PASS %s hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cell area (under 8%%)" $level $hold_cells $hold_area $hold_share $area]
} else {
  puts [format "FAIL %s hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cell area (under 8%%)" $level $hold_cells $hold_area $hold_share $area]
  incr failed
}
if {$slvt_share <= 28.0} {
  puts [format "PASS %s SLVT: %d of %d cells, %.2f%% (at most 28%%)" $level $slvt $cells $slvt_share]
} else {
  puts [format "FAIL %s SLVT: %d of %d cells, %.2f%% (at most 28%%)" $level $slvt $cells $slvt_share]
  incr failed
}
exit [expr {$failed > 0}]
