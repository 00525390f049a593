# sme_engine corners and clock figures

source [file join [file dirname [info script]] views.tcl]
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/view_tables.tcl

# The FF Liberty gives a few RVT cells arcs that the SS Liberty lacks, and
# the timer warns once for each.
suppress_message STA 1111

# Read a stage database with the slow and fast corners and the tile views,
# the early view for hold and the late view for setup at each corner
proc read_engine_corners {database} {
  global tile_views
  read_db $database
  read_corner_libraries {SS FF}
  foreach corner {SS FF} {
    set name [string tolower $corner]
    read_liberty -corner $corner -min $tile_views/sme_tile_${name}_early.lib
    read_liberty -corner $corner -max $tile_views/sme_tile_$name.lib
  }
  set_platform_rc
  set_platform_dont_use
}

# Read the functional constraints with the clocks propagated
proc read_engine_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_func.sdc
}

# Nominal clock latency inside the tile, from its clock pin to its earliest
# (min) and its latest (max) register at one corner. The tile views give
# both as tables over the clock pin's transition, which are read here at the
# lowest and the highest rising transition of the tile clock pins.
proc tile_internal_latency {corner} {
  global tile_views
  set name [string tolower $corner]
  set tables [dict create \
    min [view_read_clock_tree $tile_views/sme_tile_${name}_early.lib clk min] \
    max [view_read_clock_tree $tile_views/sme_tile_$name.lib clk max]]
  set scenes [list [sta::find_scene $corner]]
  sta::worst_slack_cmd max
  set transitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
      foreach side {min max} {
        lappend transitions [$vertex slew_scenes_string rise $scenes $side 0 3]
      }
    }
  }
  if {[llength $transitions] == 0} {
    error "timing: no tile clock pin found"
  }
  set found {}
  foreach side {min max} transition [list [tcl::mathfunc::min {*}$transitions] [tcl::mathfunc::max {*}$transitions]] {
    lassign [dict get $tables $side rise] index values
    dict set found $side [format %.2f [view_interpolate $index $values $transition]]
  }
  return $found
}

# Mean of early and late rising clock arrival at a pin in ps
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    error "timing: no clk arrival at $pin_name in $corner"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Tile clock pin arrivals by instance
proc tile_pin_arrivals {corner} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [pin_arrival [$inst getName]/clk $corner]
    }
  }
  return $found
}

# Register clock latencies of one clock at one corner, by instance name
proc register_latencies {clock corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set found [get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $found
}

proc list_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print the tile clock pin spread, the insertion delay and the skew over
# every register of the block, tile registers by their pin arrival and the
# view's internal latency
proc report_engine_clock {label} {
  foreach corner {SS FF} {
    set pins [dict values [tile_pin_arrivals $corner]]
    set pin_low [tcl::mathfunc::min {*}$pins]
    set pin_high [tcl::mathfunc::max {*}$pins]
    set internal [tile_internal_latency $corner]
    set tile_low [expr {$pin_low + [dict get $internal min]}]
    set tile_high [expr {$pin_high + [dict get $internal max]}]
    set tile_mean [expr {[list_mean $pins] + ([dict get $internal min] + [dict get $internal max]) / 2}]
    set control [dict values [register_latencies clk $corner]]
    set control_low [tcl::mathfunc::min {*}$control]
    set control_high [tcl::mathfunc::max {*}$control]
    set low [expr {min($tile_low, $control_low)}]
    set high [expr {max($tile_high, $control_high)}]
    puts [format "clock: %s %s tile clock pins %.1f to %.1f ps, spread %.1f ps" \
      $label $corner $pin_low $pin_high [expr {$pin_high - $pin_low}]]
    puts [format "clock: %s %s tile registers %.1f to %.1f ps (internal %.1f to %.1f), mean %.1f ps" \
      $label $corner $tile_low $tile_high [dict get $internal min] [dict get $internal max] $tile_mean]
    puts [format "clock: %s %s control column %d registers %.1f to %.1f ps, mean %.1f ps" \
      $label $corner [llength $control] $control_low $control_high [list_mean $control]]
    puts [format "clock: %s %s insertion %.1f ps, skew over all registers %.1f ps" \
      $label $corner $high [expr {$high - $low}]]
  }
  set pclk [dict values [register_latencies pclk SS]]
  puts [format "clock: %s SS pclk %d registers %.1f to %.1f ps" $label [llength $pclk] \
    [tcl::mathfunc::min {*}$pclk] [tcl::mathfunc::max {*}$pclk]]
}

# Print the engine's own cells and the share of hold buffers in their area,
# leaving out the tiles, taps, fill and spare cells
proc report_engine_cells {block} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set spares 0
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / $scale}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $size}]
    }
  }
  puts [format "cells: %d engine cells %.1f um2, hold buffers %.1f um2 (%.2f%%), SLVT %d cells (%.2f%%), %d spare cells apart" \
    $cells $area $hold_area [expr {100.0 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $cells}] $spares]
}
