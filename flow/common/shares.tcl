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

# Count cells, leaving out taps, fill, decap and hard blocks
# Spare cells are counted apart, so that they neither dilute the hold
# buffer share nor the SLVT share.
set cells 0
set area 0.0
set slvt 0
set hold_area 0.0
set hold_cells 0
set spare_cells 0
set spare_area 0.0
set spare_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $cell_area}]
    dict incr spare_kinds [regsub {_ASAP7_75t_\w+$} $name {}]
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }

  # Hold repair names its buffers hold<number>, the ECO stages hold_eco<number>
  if {[regexp {(^|/)hold(_eco)?[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

if {$spare_cells > 0} {
  puts [format "%s spare cells, not counted: %d cells, %.1f um2 (%s)" $level $spare_cells $spare_area \
    [join [lmap {kind count} $spare_kinds {format "%d %s" $count $kind}] {, }]]
} else {
  puts "$level spare cells: none"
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
