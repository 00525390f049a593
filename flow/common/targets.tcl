# Floorplan and scan targets

source flow/common/platform.tcl
source flow/common/scan.tcl

# Pick the level and its database
if {![info exists ::env(TARGETS_LEVEL)] || $::env(TARGETS_LEVEL) ni {tile engine}} {
  puts "targets: set TARGETS_LEVEL to tile or engine"
  exit 1
}
set level $::env(TARGETS_LEVEL)
set database build/sme_$level/3_place.odb
if {[info exists ::env(TARGETS_DATABASE)]} {
  set database $::env(TARGETS_DATABASE)
}
if {![file readable $database]} {
  puts "FAIL $level database: cannot read $database"
  exit 1
}

# Read the sizes from the package
set package [open rtl/sme_pkg.sv]
foreach line [split [read $package] "\n"] {
  if {[regexp {localparam int (\w+) = ([^;]+);} $line -> name value]} {
    set sizes($name) [expr [regsub -all {[A-Z_]+} $value {$sizes(&)}]]
  }
}
close $package

set failures 0
set checks 0

# Run one check and print its outcome
# The script returns a list of a pass flag and the figure. An error in it is a failure, so a check that cannot run never passes.
proc check {name script} {
  global failures checks level
  incr checks
  if {[catch {uplevel 1 $script} outcome]} {
    set outcome [list 0 "cannot check ([lindex [split $outcome "\n"] 0])"]
  }
  lassign $outcome passed figure
  if {$passed} {
    puts "PASS $level $name: $figure"
  } else {
    puts "FAIL $level $name: $figure"
    incr failures
  }
}

# Shorten a list of offenders for one line of output
proc some {items} {
  if {[llength $items] == 0} {
    return ""
  }
  if {[llength $items] > 4} {
    return "([join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more)"
  }
  return "([join $items {, }])"
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Edge, layer and centre of a port with one pin shape
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    return [list none none 0 0]
  }
  set box [lindex $boxes 0]
  set die [[ord::get_db_block] getDieArea]
  set edge inside
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [list $edge [[$box getTechLayer] getName] $x $y]
}

# Highest routing level of a signal pin and of the supply wires and pins
proc top_levels {block} {
  set signal 0
  set supply 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set routing [[$box getTechLayer] getRoutingLevel]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set supply [expr {max($supply, $routing)}]
        } else {
          set signal [expr {max($signal, $routing)}]
        }
      }
    }
  }
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          set layer [$wire getTechLayer]
          dict set straps [$layer getName] 1
        } elseif {[$wire getTechVia] ne "NULL"} {
          set layer [[$wire getTechVia] getTopLayer]
        } else {
          set layer [[$wire getBlockVia] getTopLayer]
        }
        set supply [expr {max($supply, [$layer getRoutingLevel])}]
      }
    }
  }
  return [list $signal $supply [dict keys $straps]]
}

proc layer_name {routing} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == $routing} {
      return [$layer getName]
    }
  }
  return "none"
}

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Edge-triggered registers outside the tiles
proc level_flops {} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops of a chain in order from its input port, as far as it runs
proc chain_flops {block head} {
  set flops {}
  set seen {}
  set net [[$block findBTerm $head] getNet]
  while {$net ne "NULL"} {
    set next [lindex [scan::reached $net] 0]
    if {[llength $next] != 1 || [dict exists $seen $next]} {
      break
    }
    dict set seen $next 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Count chain membership of each flop and list the flops in none or several
proc membership {flops chains} {
  set count {}
  foreach flop $flops {
    dict set count $flop 0
  }
  foreach chain $chains {
    foreach flop $chain {
      dict incr count $flop
    }
  }
  set missing {}
  set repeated {}
  dict for {flop times} $count {
    if {$times == 0} {
      lappend missing [$flop getName]
    } elseif {$times > 1} {
      lappend repeated [$flop getName]
    }
  }
  return [list $missing $repeated]
}

puts "targets: checking the $level on $database"

if {$level eq "tile"} {

  # design and libraries
  read_db $database
  read_corner_libraries SS
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source flow/sme_tile/outline.tcl

  # Outline
  check "outline" {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set want_die [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
    set margin [expr {round($core_margin * $dbu)}]
    set want_core [list $margin $margin [expr {[lindex $want_die 2] - $margin}] [expr {[lindex $want_die 3] - $margin}]]
    set have_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set have_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    list [expr {$have_die eq $want_die && $have_core eq $want_core}] \
      "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um at [um [$core xMin]] um (outline.tcl: die [format %.3f $die_width] x [format %.3f $die_height], core [format %.3f $core_width] x [format %.3f $core_height] at [format %.3f $core_margin])"
  }

  # Utilization, leaving out the fill and decap cells of a routed database
  check "utilization" {
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
    list [expr {$utilization >= 45.0 && $utilization <= 60.0}] \
      [format "%.1f%% of the core in cells and taps (45%% to 60%%)" $utilization]
  }

  # Ports against the pin order file
  set csv [open flow/sme_tile/pins.csv]
  gets $csv
  set pin_rows {}
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] pin edge layer offset
    dict set pin_rows $pin [list $edge $layer $offset]
  }
  close $csv

  check "pins" {
    set wrong {}
    set worst 0
    dict for {pin row} $pin_rows {
      lassign $row edge layer offset
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        lappend wrong "$pin is not a port"
        continue
      }
      lassign [pin_place $bterm] have_edge have_layer x y
      set along [expr {$edge in {west east} ? $y : $x}]
      set error [expr {abs($along - $offset * $dbu)}]
      set worst [expr {max($worst, $error)}]
      if {$have_edge ne $edge || $have_layer ne $layer || $error > 1} {
        lappend wrong [format "%s on %s %s at %.3f um, not %s %s at %s" $pin $have_edge $have_layer [expr {$along / $dbu}] $edge $layer $offset]
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_rows [$bterm getName]]} {
        lappend wrong "[$bterm getName] not in pins.csv"
      }
    }
    if {[llength $wrong] == 0} {
      list 1 "[dict size $pin_rows] ports on their pins.csv edge, layer and offset, worst [format %.1f $worst] dbu"
    } else {
      list 0 "[llength $wrong] ports off pins.csv [some $wrong]"
    }
  }

  # Matched west and east pins
  check "matched pins" {
    set wrong {}
    set pairs 0
    set east_count 0
    foreach bterm [$block getBTerms] {
      lassign [pin_place $bterm] edge layer x y
      if {$edge eq "east"} {
        incr east_count
      }
      if {$edge ne "west"} {
        continue
      }
      set name [$bterm getName]
      set partner ""
      foreach {pattern replacement} {
        {^win_in_} win_out_
        {^rst_in$} rst_out
        {^drain_out_} drain_in_
        {^scan_e_in\[} {scan_e_out[}
        {^scan_w_out\[} {scan_w_in[}
      } {
        if {[regexp $pattern $name]} {
          set partner [regsub $pattern $name $replacement]
        }
      }
      set other [expr {$partner eq "" ? "NULL" : [$block findBTerm $partner]}]
      if {$other eq "NULL"} {
        lappend wrong "$name has no east partner"
        continue
      }
      lassign [pin_place $other] other_edge other_layer other_x other_y
      if {$other_edge ne "east" || $other_layer ne $layer || $other_y != $y} {
        lappend wrong [format "%s %s at %.3f um against %s %s %s at %.3f um" $name $layer [expr {$y / $dbu}] $partner $other_edge $other_layer [expr {$other_y / $dbu}]]
        continue
      }
      incr pairs
    }
    if {$east_count != $pairs} {
      lappend wrong "$east_count east pins for $pairs matched pairs"
    }
    if {[llength $wrong] == 0} {
      list 1 "$pairs west pins have their east partner at the same offset and layer"
    } else {
      list 0 "[llength $wrong] unmatched [some $wrong]"
    }
  }

  # Weight pins over their lanes
  check "weight pins" {
    set die_x [[$block getDieArea] dx]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^wgt_(data\[(\d+)\]|valid)$} $name -> field bit]} {
        continue
      }
      incr count
      lassign [pin_place $bterm] edge layer x y
      if {$edge ne "north" || $layer ne "M5"} {
        lappend wrong "$name on $edge $layer"
        continue
      }
      if {$bit ne ""} {
        set lane [expr {$bit / $sizes(LANE_WGT_BITS)}]
        set west [expr {$lane * $die_x / double($sizes(LANES))}]
        set east [expr {($lane + 1) * $die_x / double($sizes(LANES))}]
        if {$x < $west || $x > $east} {
          lappend wrong [format "%s at %.3f um, lane %d strip %.3f to %.3f um" $name [expr {$x / $dbu}] $lane [expr {$west / $dbu}] [expr {$east / $dbu}]]
        }
      }
    }
    if {[llength $wrong] == 0} {
      list 1 "$count weight pins on the north edge on M5, each bit over its lane strip of $sizes(LANES)"
    } else {
      list 0 "[llength $wrong] misplaced [some $wrong]"
    }
  }

  check "clock and scan enable pins" {
    set places {}
    set passed 1
    foreach name {clk scan_en} {
      lassign [pin_place [$block findBTerm $name]] edge layer x y
      lappend places "$name on $edge $layer"
      if {$edge ne "south" || $layer ne "M5"} {
        set passed 0
      }
    }
    list $passed "[join $places {, }] (south M5)"
  }

  # Routing layers
  lassign [top_levels $block] signal_top supply_top straps
  check "signal pin layers" {
    list [expr {$signal_top <= [routing_level M6]}] "highest signal pin on [layer_name $signal_top] (M6 at most)"
  }
  check "supply layers" {
    list [expr {$supply_top <= [routing_level M6]}] "highest supply wire on [layer_name $supply_top] (M6 at most)"
  }

  # Scan flops and segments
  set flops [level_flops]
  check "scan flops" {
    set plain {}
    foreach flop $flops {
      if {![string match ${scan::scan_flop}_* [[$flop getMaster] getName]]} {
        lappend plain "[$flop getName] ([[$flop getMaster] getName])"
      }
    }
    if {[llength $plain] == 0} {
      list 1 "[llength $flops] of [llength $flops] flops are scan flops"
    } else {
      list 0 "[llength $plain] of [llength $flops] flops are not scan flops [some $plain]"
    }
  }

  set lengths {}
  set broken {}
  set chains {}
  for {set segment 0} {$segment < $sizes(TILE_SEGMENTS)} {incr segment} {
    foreach {head tail} [list scan_e_in\[$segment\] scan_e_out\[$segment\] scan_w_in\[$segment\] scan_w_out\[$segment\]] {
      if {[catch {scan::trace $block $head $tail} length]} {
        lappend broken $length
      } else {
        dict set lengths "$head" $length
      }
      lappend chains [chain_flops $block $head]
    }
  }
  check "scan segments" {
    if {[llength $broken] == 0} {
      list 1 "[dict size $lengths] segments trace from port to port ([join [dict values $lengths] { }] flops)"
    } else {
      list 0 "[llength $broken] segments broken [some $broken]"
    }
  }
  check "scan balance" {
    if {[dict size $lengths] != 2 * $sizes(TILE_SEGMENTS)} {
      error "only [dict size $lengths] segments traced"
    }
    set mean [expr {double([tcl::mathop::+ {*}[dict values $lengths]]) / [dict size $lengths]}]
    set spread 0.0
    dict for {head length} $lengths {
      set spread [expr {max($spread, abs($length - $mean) / $mean)}]
    }
    list [expr {$spread <= 0.02}] [format "lengths within %.2f%% of their mean of %.1f (2%% at most)" [expr {100 * $spread}] $mean]
  }
  check "scan membership" {
    lassign [membership $flops $chains] missing repeated
    if {[llength $missing] == 0 && [llength $repeated] == 0} {
      list 1 "every one of [llength $flops] flops is in exactly one segment"
    } else {
      list 0 "[llength $missing] flops in no segment [some $missing], [llength $repeated] in several [some $repeated]"
    }
  }
}

if {$level eq "engine"} {

  # design, libraries and the functional constraints, as placement reads them
  if {![info exists ::env(PROJECT_ROOT)]} {
    set ::env(PROJECT_ROOT) [pwd]
  }
  if {![info exists ::env(TILE_VIEWS)]} {
    set ::env(TILE_VIEWS) [file join [pwd] build sme_tile]
  }
  source flow/sme_engine/views.tcl
  read_engine_stage $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set limit [expr {12.0 * $dbu}]

  # Tiles by name
  set tiles {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile_r([01])_c([0-7])$} [$inst getName] -> row column] && [[$inst getMaster] isBlock]} {
      dict set tiles $row,$column $inst
    }
  }
  check "tile instances" {
    list [expr {[dict size $tiles] == 16}] "[dict size $tiles] of 16 tiles u_tile_r{0,1}_c{0..7}"
  }
  if {[dict size $tiles] != 16} {
    puts "targets: stopping, because the placement checks need all 16 tiles"
    exit 1
  }
  proc tile {row column} {
    global tiles
    return [dict get $tiles $row,$column]
  }

  # Tile rows and orientation
  check "tile orientation" {
    set wrong {}
    foreach {row orient} {0 R0 1 MX} {
      for {set column 0} {$column < 8} {incr column} {
        set inst [tile $row $column]
        if {[$inst getOrient] ne $orient} {
          lappend wrong "[$inst getName] [$inst getOrient]"
        }
      }
    }
    if {[llength $wrong] == 0} {
      list 1 "row 0 in R0, row 1 in MX"
    } else {
      list 0 "[llength $wrong] tiles not in their row's orientation [some $wrong]"
    }
  }

  set row0_south [$core yMax]
  set row0_north [$core yMin]
  set row1_south [$core yMax]
  set row1_north [$core yMin]
  for {set column 0} {$column < 8} {incr column} {
    set row0_south [expr {min($row0_south, [[[tile 0 $column] getBBox] yMin])}]
    set row0_north [expr {max($row0_north, [[[tile 0 $column] getBBox] yMax])}]
    set row1_south [expr {min($row1_south, [[[tile 1 $column] getBBox] yMin])}]
    set row1_north [expr {max($row1_north, [[[tile 1 $column] getBBox] yMax])}]
  }
  check "tile rows" {
    list [expr {$row0_south >= $row1_north}] "row 0 from y [um $row0_south] um, row 1 up to [um $row1_north] um"
  }

  check "tile columns" {
    set wrong {}
    for {set column 0} {$column < 8} {incr column} {
      set north [[tile 0 $column] getBBox]
      set south [[tile 1 $column] getBBox]
      if {[$north xMin] != [$south xMin]} {
        lappend wrong "column $column at x [um [$north xMin]] and [um [$south xMin]] um"
      }
      if {$column > 0 && [$north xMin] <= [[[tile 0 [expr {$column - 1}]] getBBox] xMin]} {
        lappend wrong "column $column not east of column [expr {$column - 1}]"
      }
    }
    if {[llength $wrong] == 0} {
      list 1 "columns 0 to 7 from west to east, both rows of each column at one x"
    } else {
      list 0 [join $wrong {, }]
    }
  }

  # Channels and control column
  check "vertical channels" {
    set widest 0
    set narrowest $limit
    set where ""
    foreach row {0 1} {
      for {set column 1} {$column < 8} {incr column} {
        set gap [expr {[[[tile $row $column] getBBox] xMin] - [[[tile $row [expr {$column - 1}]] getBBox] xMax]}]
        set narrowest [expr {min($narrowest, $gap)}]
        if {$gap > $widest} {
          set widest $gap
          set where "west of u_tile_r${row}_c${column}"
        }
      }
    }
    list [expr {$widest <= $limit && $narrowest >= 0}] "widest [um $widest] um $where, narrowest [um $narrowest] um (12 um at most)"
  }
  check "middle channel" {
    set gap [expr {$row0_south - $row1_north}]
    list [expr {$gap >= 0 && $gap <= $limit}] "[um $gap] um (12 um at most)"
  }
  set tiles_east [expr {max([[[tile 0 7] getBBox] xMax], [[[tile 1 7] getBBox] xMax])}]
  set tiles_west [expr {min([[[tile 0 0] getBBox] xMin], [[[tile 1 0] getBBox] xMin])}]
  check "east end channel" {
    set gap [expr {[$core xMax] - $tiles_east}]
    list [expr {$gap >= 0 && $gap <= $limit}] "[um $gap] um (12 um at most)"
  }
  check "control column" {
    set width [expr {$tiles_west - [$core xMin]}]
    list [expr {$width >= 20 * $dbu && $width <= 30 * $dbu}] "[um $width] um wide (20 to 30 um)"
  }

  # Standard cells off the tiles
  # A cell that overlaps no tile and stays in the core lies in the control column or a channel, because the tiles fill the rest of the core. The strips between each tile row and its outer core edge count as channels for the weight port buffers only.
  set tile_boxes {}
  dict for {key inst} $tiles {
    set box [$inst getBBox]
    lappend tile_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set over_tile {}
  set outside {}
  set strip_logic {}
  set places {}
  set spares {}
  set stray_spares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach tile_box $tile_boxes {
      lassign $tile_box name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend over_tile "[$inst getName] over $name"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Leave out the fill and decap cells of a routed database
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }

    # Count the spare cells apart from the design's own
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      if {$x >= $tiles_west} {
        lappend stray_spares "[$inst getName] outside the control column"
      }
      continue
    }
    if {$x < $tiles_west} {
      dict incr places "control column"
    } elseif {$x > $tiles_east} {
      dict incr places "east end"
    } elseif {$y > $row1_north && $y < $row0_south} {
      dict incr places "middle channel"
    } elseif {$y > $row0_north || $y < $row1_south} {
      dict incr places "outer strips"
      if {![regexp {^(BUF|HB|TAPCELL)} [[$inst getMaster] getName]]} {
        lappend strip_logic [$inst getName]
      }
    } else {
      dict incr places "vertical channels"
    }
  }
  check "cells off the tiles" {
    if {[llength $over_tile] == 0} {
      list 1 "no standard cell overlaps a tile"
    } else {
      list 0 "[llength $over_tile] cells overlap a tile [some $over_tile]"
    }
  }
  check "cells in the control column or a channel" {
    set counts {}
    dict for {place count} $places {
      lappend counts "$count in the $place"
    }
    if {[llength $outside] == 0 && [llength $over_tile] == 0 && [llength $strip_logic] == 0} {
      list 1 [join $counts {, }]
    } else {
      list 0 "[llength $outside] outside the core ([some $outside]), [llength $over_tile] over a tile, [llength $strip_logic] other than buffers and taps in the outer strips ([some $strip_logic])"
    }
  }

  # Spare cells, each in the control column with every input tied and every
  # output open, and the gates and tie cells dont_touch
  check "spare cells" {
    set wrong $stray_spares
    set kinds {}
    set area 0.0
    foreach inst $spares {
      set master [$inst getMaster]
      dict incr kinds [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
      if {![$master isSequential] && ![$inst isDoNotTouch]} {
        lappend wrong "[$inst getName] not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [$master getName]]} {
          lappend wrong "[$inst getName] drives [$net getName]"
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          if {$driver eq "NULL" || ![string match spare_*_tie [[$driver getInst] getName]]} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] not tied"
          }
        }
      }
    }
    set figure [format "%d spare cells, %.1f um2 (%s), counted apart from the cells above" [llength $spares] $area \
      [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]]
    if {[llength $spares] > 0 && [llength $wrong] == 0} {
      list 1 "$figure, all in the control column, tied and open"
    } elseif {[llength $spares] == 0} {
      list 0 "no spare cells"
    } else {
      list 0 "[llength $wrong] wrong [some $wrong] of $figure"
    }
  }

  # Ports against the pin order file
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regexp {^(\w+)\[(\d+)\]$} $name -> name
    dict lappend buses $name $bterm
  }
  set slice [expr {[llength [dict get $buses wgt_data]] / 16}]

  # Tile index of a weight port
  proc weight_tile {bterm} {
    global slice
    if {[regexp {^wgt_valid\[(\d+)\]$} [$bterm getName] -> tile]} {
      return $tile
    }
    regexp {^wgt_data\[(\d+)\]$} [$bterm getName] -> bit
    return [expr {$bit / $slice}]
  }

  set order_file [open flow/sme_engine/pin_order.cfg]
  set named {}
  while {[gets $order_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set ports {}
    foreach base [lrange $line 3 end] {
      if {![dict exists $buses $base]} {
        error "pin_order.cfg names $base, which is not a port"
      }
      lappend ports {*}[dict get $buses $base]
    }
    lassign $line edge layer group
    set where "$edge edge"
    if {$edge eq "north"} {
      set where "north edge (tiles 0 to 7)"
    } elseif {$edge eq "south"} {
      set where "south edge (tiles 8 to 15)"
    }
    check "pins $edge $group" {
      set wrong {}
      set count 0
      foreach bterm $ports {
        set name [$bterm getName]
        dict set named $name 1
        lassign [pin_place $bterm] have_edge have_layer x y
        set want $edge
        if {$edge in {north south}} {
          set want [expr {[weight_tile $bterm] < 8 ? "north" : "south"}]
          if {$want ne $edge} {
            continue
          }
        } elseif {$edge eq "northeast"} {
          set want north
          set distance [expr {hypot([$die xMax] - $x, [$die yMax] - $y)}]
          set where [format "north edge %.3f um from the northeast corner (15 um at most)" [expr {$distance / $dbu}]]
          if {$distance > 15 * $dbu} {
            set have_edge "$have_edge away from the corner"
          }
        }
        incr count
        if {$have_edge ne $want || $have_layer ne $layer} {
          lappend wrong "$name on $have_edge $have_layer"
        }
      }
      if {[llength $wrong] == 0} {
        list 1 "$count ports on the $where on $layer"
      } else {
        list 0 "[llength $wrong] of $count ports off the $where on $layer [some $wrong]"
      }
    }
  }
  close $order_file
  check "pins named" {
    set unnamed {}
    dict for {base bterms} $buses {
      foreach bterm $bterms {
        if {![dict exists $named [$bterm getName]]} {
          lappend unnamed [$bterm getName]
        }
      }
    }
    if {[llength $unnamed] == 0} {
      list 1 "every signal port is in a pin_order.cfg group"
    } else {
      list 0 "[llength $unnamed] signal ports in no pin_order.cfg group [some $unnamed]"
    }
  }

  check "weight ports over their tiles" {
    set wrong {}
    set count 0
    foreach bterm [concat [dict get $buses wgt_valid] [dict get $buses wgt_data]] {
      set tile_index [weight_tile $bterm]
      set box [[tile [expr {$tile_index / 8}] [expr {$tile_index % 8}]] getBBox]
      lassign [pin_place $bterm] edge layer x y
      incr count
      if {$x < [$box xMin] || $x > [$box xMax]} {
        lappend wrong [format "%s at x %.3f um, tile %d from %s to %s um" [$bterm getName] [expr {$x / $dbu}] $tile_index [um [$box xMin]] [um [$box xMax]]]
      }
    }
    if {[llength $wrong] == 0} {
      list 1 "$count weight ports each within the x span of its tile ($slice data bits a tile)"
    } else {
      list 0 "[llength $wrong] of $count weight ports outside their tile [some $wrong]"
    }
  }

  # Routing layers
  lassign [top_levels $block] signal_top supply_top straps
  check "signal pin layers" {
    list [expr {$signal_top <= [routing_level M7]}] "highest signal pin on [layer_name $signal_top] (M7 at most)"
  }
  check "supply layers" {
    set missing {}
    foreach layer {M7 M8 M9} {
      if {$layer ni $straps} {
        lappend missing $layer
      }
    }
    list [expr {[llength $missing] == 0 && $supply_top <= [routing_level M9]}] \
      "straps on [join [lsort $straps] { }], highest supply shape on [layer_name $supply_top] (M7, M8 and M9 needed, M9 at most)[expr {[llength $missing] ? ", none on [join $missing { }]" : ""}]"
  }

  # Scan chain ends
  set scan_enable_loads [lindex [scan::reached [[$block findBTerm scan_en] getNet]] 1]

  # Gate input that ends a chain, behind the port's buffers
  proc chain_end {block chain} {
    global scan_enable_loads
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver"
      }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    set gated 0
    set ends {}
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [$driver getName]/[[$iterm getMTerm] getName]
      if {$pin in $scan_enable_loads} {
        incr gated
      } else {
        lappend ends $pin
      }
    }
    if {$gated != 1 || [llength $ends] != 1} {
      error "scan_out\[$chain\] is driven by [$driver getName], not a two-input gate on scan_en"
    }
    return [lindex $ends 0]
  }

  # Control column chains
  set clock_flops [dict create 8 [scan::flops_of_clock $block clk] 9 [scan::flops_of_clock $block clk] 10 [scan::flops_of_clock $block pclk]]
  set chains {}
  foreach chain {8 9 10} {
    set clock [expr {$chain == 10 ? "pclk" : "clk"}]
    check "scan chain $chain" {
      set flops [chain_flops $block scan_in\[$chain\]]
      lappend chains $flops
      set length [scan::trace $block scan_in\[$chain\] [chain_end $block $chain]]
      set foreign {}
      foreach flop $flops {
        if {$flop ni [dict get $clock_flops $chain]} {
          lappend foreign [$flop getName]
        }
      }
      if {[llength $foreign] == 0} {
        list 1 "$length $clock flops from scan_in\[$chain\] to the scan_en gate of scan_out\[$chain\]"
      } else {
        list 0 "[llength $foreign] of $length flops not on $clock [some $foreign]"
      }
    }
  }
  # Leave out the spare flops, which belong to no chain and have a check of their own
  set turn_flops {}
  set column_flops {}
  foreach flop [level_flops] {
    if {[string match scan_turn_* [$flop getName]]} {
      lappend turn_flops $flop
    } elseif {![string match spare_* [$flop getName]]} {
      lappend column_flops $flop
    }
  }
  check "scan membership" {
    set flops $column_flops
    lassign [membership $flops $chains] missing repeated
    if {[llength $missing] == 0 && [llength $repeated] == 0} {
      list 1 "every one of [llength $flops] control column flops is in exactly one of chains 8 to 10"
    } else {
      list 0 "[llength $missing] flops in no chain [some $missing], [llength $repeated] in several [some $repeated]"
    }
  }

  # Turn-around flops east of column 7, each on clk between its two pins
  check "scan turn-around flops" {
    set clock_registers [lmap cell [all_registers -clock clk -cells] {[sta::sta_to_db_inst $cell] getName}]
    set wrong {}
    for {set row 0} {$row < 2} {incr row} {
      set tile [$block findInst u_tile_r${row}_c7]
      for {set segment 0} {$segment < $sizes(TILE_SEGMENTS)} {incr segment} {
        set name scan_turn_r${row}_$segment
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
          lappend wrong "$name missing"
          continue
        }
        set ends [list [[$tile findITerm scan_e_out\[$segment\]] getBBox] [[$tile findITerm scan_w_in\[$segment\]] getBBox]]
        set low [tcl::mathfunc::min {*}[lmap box $ends {$box yMin}]]
        set high [tcl::mathfunc::max {*}[lmap box $ends {$box yMax}]]
        set box [$flop getBBox]
        set margin [expr {5 * $dbu}]
        if {$name ni $clock_registers} {
          lappend wrong "$name not on clk"
        } elseif {[$box xMin] < [[$tile getBBox] xMax] || [$box xMax] > [[$block getCoreArea] xMax]} {
          lappend wrong [format "%s at x %.3f um, not in the east end" $name [expr {[$box xMin] / double($dbu)}]]
        } elseif {[$box yMax] < $low - $margin || [$box yMin] > $high + $margin} {
          lappend wrong [format "%s at y %.3f um, more than 5 um off its pins" $name [expr {[$box yMin] / double($dbu)}]]
        }
      }
    }
    set expected [expr {2 * $sizes(TILE_SEGMENTS)}]
    if {[llength $turn_flops] != $expected} {
      lappend wrong "[llength $turn_flops] turn-around flops for $expected segments"
    }
    if {[llength $wrong] == 0} {
      list 1 "$expected flops on clk, each in the east end beside its two column 7 pins"
    } else {
      list 0 "[llength $wrong] wrong [some $wrong]"
    }
  }

  # Tile chains through the pins
  # Each hop must reach exactly the next tile pin, with no flop of the control column between.
  for {set row 0} {$row < 2} {incr row} {
    for {set segment 0} {$segment < $sizes(TILE_SEGMENTS)} {incr segment} {
      set chain [expr {$row * $sizes(TILE_SEGMENTS) + $segment}]
      check "scan chain $chain" {
        set hops [list [list scan_in\[$chain\] u_tile_r${row}_c0/scan_e_in\[$segment\]]]
        for {set column 0} {$column < 7} {incr column} {
          lappend hops [list u_tile_r${row}_c$column/scan_e_out\[$segment\] u_tile_r${row}_c[expr {$column + 1}]/scan_e_in\[$segment\]]
        }
        lappend hops [list u_tile_r${row}_c7/scan_e_out\[$segment\] scan_turn_r${row}_$segment/D]
        lappend hops [list scan_turn_r${row}_$segment/QN u_tile_r${row}_c7/scan_w_in\[$segment\]]
        for {set column 7} {$column > 0} {incr column -1} {
          lappend hops [list u_tile_r${row}_c$column/scan_w_out\[$segment\] u_tile_r${row}_c[expr {$column - 1}]/scan_w_in\[$segment\]]
        }
        lappend hops [list u_tile_r${row}_c0/scan_w_out\[$segment\] [chain_end $block $chain]]
        set wrong {}
        foreach hop $hops {
          lassign $hop from to
          if {[regexp {^(\w+)/(.+)$} $from -> inst_name pin]} {
            set net [[[$block findInst $inst_name] findITerm $pin] getNet]
          } else {
            set net [[$block findBTerm $from] getNet]
          }
          if {$net eq "NULL"} {
            lappend wrong "$from has no net"
            continue
          }
          lassign [scan::reached $net] flops ends
          set ends [lsearch -all -inline -exact -not $ends $from]
          if {[llength $flops] > 0 || $ends ne [list $to]} {
            lappend wrong "$from reaches [llength $flops] flops and [some $ends], not $to"
          }
        }
        if {[llength $wrong] == 0} {
          list 1 "scan_in\[$chain\] through scan_e_in\[$segment\] of row $row, scan_turn_r${row}_$segment and back by scan_w_in\[$segment\], to the scan_en gate of scan_out\[$chain\] ([llength $hops] hops)"
        } else {
          list 0 "[llength $wrong] hops wrong [some $wrong]"
        }
      }
    }
  }
}

puts "targets: $level, $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
