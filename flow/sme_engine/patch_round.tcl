# sme_engine metal-only patch round on the spare cells

source [file join [file dirname [info script]] timing.tcl]
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

# The extractor names inner nodes of the padded tap nets like pins, which
# the SPEF reader warns about.
suppress_message STA 1652

set patch_input $engine_build/$::env(PATCH_INPUT).odb
set patch_spef $::env(PATCH_SPEF)
set patch_name $::env(PATCH_NAME)
set patch_round $::env(PATCH_ROUND)
set hold_target 5.0

# Read the previous route with its extraction
read_engine_corners $patch_input
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $patch_spef
}
read_engine_constraints
report_tile_timing "round $patch_round start"

# Note the hold misses below the target before any edit, on the previous
# route's extraction
set hold_misses [eco_hold_endpoints $hold_target]
puts "patch: round $patch_round reads [expr {[llength $hold_misses] / 2}] pins below $hold_target ps of hold at FF"
set setup_room {}
foreach {name hold} $hold_misses {
  dict set setup_room $name [get_property [get_pins $name] slack_max]
}

# Nets whose pins change, routed again at the end
set touched {}
set used {}

proc patch_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc patch_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

# Move one pin to a net, noting both nets
proc patch_pin {instance pin net_name} {
  global touched used
  set inst [patch_instance $instance]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $instance has no pin $pin"
  }
  # A used spare takes part in the design, so it drops its dont_touch
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [patch_net $net_name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend touched $net_name
  if {[string match spare_* $instance]} {
    lappend used $instance
  }
}

# Use a spare gate: each named pin goes to its net
proc patch_gate {instance args} {
  foreach {pin net_name} $args {
    patch_pin $instance $pin $net_name
  }
}

# Use a spare flop for a new register, on clk or moved to the pclk leaf of
# the register that patch_pclk_reference names
proc patch_flop {instance next output clock register} {
  global patch_pclk_reference
  patch_pin $instance D $next
  patch_pin $instance QN $output
  if {$clock eq "pclk"} {
    set reference [[patch_instance $patch_pclk_reference] findITerm CLK]
    patch_pin $instance CLK [[$reference getNet] getName]
  }
  puts "patch: $register on $instance ($clock)"
}

# Put a new flop into a scan chain ahead of a flop of its clock: it takes
# that flop's SI and SE nets, and its QN becomes that flop's SI
proc patch_scan {instance before} {
  set next [patch_instance $before]
  set input [[$next findITerm SI] getNet]
  set enable [[$next findITerm SE] getNet]
  set output [[[patch_instance $instance] findITerm QN] getNet]
  patch_pin $instance SI [$input getName]
  patch_pin $instance SE [$enable getName]
  patch_pin $before SI [$output getName]
  lappend ::patch_scan_flops $instance
  puts "patch: $instance joins the scan chain ahead of $before"
}

# Free spare cells of one kind with their places
proc patch_free_cells {kind} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_.*_${kind}_\[0-9\]\$" $name] || [[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set found $name [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $found
}

# Nearest of the named cells within reach of a point, or ""
proc patch_nearest {cells x y reach} {
  set best ""
  set best_distance $reach
  dict for {name place} $cells {
    lassign $place cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance <= $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Put the nearest free spare buffer within reach in front of a pin, or a
# pair of free spare inverters of one cluster where no buffer is free
proc patch_hold_buffer {pin_name reach} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [[$iterm getInst] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set net [[$iterm getNet] getName]
  set inst_name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set buffer [patch_nearest [patch_free_cells buf] $x $y $reach]
  if {$buffer ne ""} {
    set delayed "patch_hold_[string map {spare_ {}} $buffer]_net"
    patch_pin $buffer A $net
    patch_pin $buffer Y $delayed
    patch_pin $inst_name $pin $delayed
    return [list $buffer]
  }
  set inverters [patch_free_cells inv]
  set pairs {}
  dict for {name place} $inverters {
    if {[regexp {^(spare_.*)_inv_0$} $name -> cluster] && [dict exists $inverters ${cluster}_inv_1]} {
      dict set pairs $name $place
    }
  }
  set first [patch_nearest $pairs $x $y $reach]
  if {$first eq ""} {
    return ""
  }
  set second [string map {_inv_0 _inv_1} $first]
  set middle "patch_hold_[string map {spare_ {}} $first]_net"
  set delayed "patch_hold_[string map {spare_ {}} $second]_net"
  patch_pin $first A $net
  patch_pin $first Y $middle
  patch_pin $second A $middle
  patch_pin $second Y $delayed
  patch_pin $inst_name $pin $delayed
  return [list $first $second]
}

# Keep the global route guides of every net that stays
global_route -start_incremental

# Round 1 makes the functional change
set patch_scan_flops {}
if {$patch_round == 1} {
  set patch_pclk_reference {u_apb_regs/align_err$_SDFF_PP0_}
  source [file join [file dirname [info script]] patch_1_2.tcl]
}

# Buffer each hold miss from spare buffers, or pairs of spare inverters,
# within 20 um, or 40 um where none is free nearer, one for each 10 ps
# missing and three at most, while the pin keeps 40 ps of setup at SS for
# each buffer
foreach {name hold} $hold_misses {
  set setup [dict get $setup_room $name]
  set wanted [expr {min(3, int(ceil(($hold_target - $hold) / 10.0)))}]
  set room [expr {int(floor($setup / 40.0))}]
  set count [expr {min($wanted, $room)}]
  if {$count == 0} {
    puts [format "patch: %s hold %.1f setup %.1f left without a buffer, setup too short" $name $hold $setup]
    continue
  }
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set found [patch_hold_buffer $name 20.0]
    if {$found eq ""} {
      set found [patch_hold_buffer $name 40.0]
    }
    if {$found eq ""} {
      break
    }
    lappend buffers {*}$found
  }
  if {[llength $buffers] == 0} {
    puts [format "patch: %s hold %.1f setup %.1f left without a buffer, no free spare buffer or inverter pair within 40 um" $name $hold $setup]
    continue
  }
  puts [format "patch: %s hold %.1f setup %.1f, spare buffers %s" $name $hold $setup $buffers]
}

# Delay each new scan hop by two spare buffers, once the pins read below
# the target have theirs. A new flop sits on another clock leaf than the
# chain flop ahead of it, and the first route of the patch read 7 to 13 ps
# of hold missing at FF on five of the eight hops.
foreach instance $patch_scan_flops {
  set buffers {}
  foreach reach {20.0 20.0} {
    set found [patch_hold_buffer $instance/SI $reach]
    if {$found eq ""} {
      set found [patch_hold_buffer $instance/SI 40.0]
    }
    lappend buffers {*}$found
  }
  puts "patch: scan input of $instance delayed by $buffers"
}

# Route the changed nets again: every other wire stays
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set released [eco_release_pins $block]
puts "patch: round $patch_round uses [llength [lsort -unique $used]] spare cells, routes [llength $touched] nets again and [llength $released] released"
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -end_incremental -congestion_report_file $engine_build/${patch_name}_congestion.rpt
detailed_route -output_drc $engine_build/${patch_name}_drc.rpt -droute_end_iter 40 -verbose 1
set violations [drt::detailed_route_num_drvs]
global_connect

# Report on the previous extraction; the new nets have none yet
report_engine_cells $block
puts "patch: $violations violations after detailed route"
write_db_atomic $engine_build/$patch_name.odb
if {$violations > 0} {
  error "patch: $violations routing violations in $engine_build/${patch_name}_drc.rpt"
}
