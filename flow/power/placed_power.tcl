# Tile power on the workload's activity

source [file join [file dirname [info script]] .. common platform.tcl]

set database $::env(POWER_DB)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set report_path $::env(POWER_REPORT)
set least_coverage 95.0

# Read the TT Liberty of every Vt flavour and the database
read_corner_libraries TT
read_db $database
set block [ord::get_db_block]
puts "power: read $database, [llength [$block getInsts]] instances"

# Time the functional mode
read_sdc constraints/sme_tile_func.sdc

# Propagate the clock only through a built tree. Before clock tree synthesis
# one driver reaches every sink, and its slew would count into each flop.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
if {$clock_nets > 0} {
  set clock_mode propagated
  set_propagated_clock [all_clocks]
} else {
  set clock_mode ideal
}
puts "power: clock $clock_mode, $clock_nets clock nets"

# Load or estimate parasitics
if {$spef ne ""} {
  set parasitics "SPEF [file tail $spef]"
  read_spef $spef
} elseif {[string match *grt* [file tail $database]]} {
  set parasitics "global route estimate"
  set_platform_rc
  estimate_parasitics -global_routing
} else {
  set parasitics "placement estimate"
  set_platform_rc
  estimate_parasitics -placement
}
puts "power: parasitics from $parasitics"

# Annotate the tile's activity
puts "power: reading $vcd at scope $scope"
read_vcd -scope $scope $vcd

# Find the clock tree from the clock port through buffers, inverters and
# clock gates. The gates keep a group of their own.
proc clock_tree_cells {block} {
  set cells {}
  set seen {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {![string match ICG* $master]} {
        dict set cells [$inst getName] 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}
set clock_tree [clock_tree_cells $block]

# Sort an instance into its group
proc instance_group {inst master} {
  global clock_tree
  set name [$inst getName]
  set base [lindex [split $name /] end]
  if {[dict exists $clock_tree $name]} {
    return clock_tree
  }
  if {[string match ICG* $master]} {
    return clock_gates
  }
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
    return flops
  }
  if {[string match port_hold* $base]} {
    return port_hold_buffers
  }
  if {[string match hold* $base]} {
    return hold_buffers
  }
  if {[regexp {^(input|output)[0-9]+$} $base]} {
    return port_buffers
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return repair_buffers
  }
  return other_logic
}

# Add up power by group and count the pins without activity
set groups {clock_tree clock_gates flops hold_buffers port_hold_buffers port_buffers repair_buffers other_logic}
foreach group $groups {
  set group_power($group) {0.0 0.0 0.0 0.0}
  set group_count($group) 0
}
set scene [sta::cmd_scene]
set pins 0
set clock_pins 0
set quiet_pins {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set group [instance_group $db_inst [[$db_inst getMaster] getName]]
  set group_power($group) [lmap sum $group_power($group) part [sta::instance_power $inst $scene] {expr {$sum + $part}}]
  incr group_count($group)
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    # Count the clock's own activity apart. The timer gives it to pins on
    # an ungated branch of a defined clock ahead of the trace.
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock"} {
      incr clock_pins
    } elseif {$origin ne "vcd"} {
      lappend quiet_pins "[get_full_name $pin] $origin"
    }
  }
}

# Print the totals and the groups in mW
report_power
set total {0.0 0.0 0.0 0.0}
foreach group $groups {
  set total [lmap sum $total part $group_power($group) {expr {$sum + $part}}]
}
lassign $total internal switching leakage power
set traced_pins [expr {$pins - $clock_pins - [llength $quiet_pins]}]
set coverage [expr {$pins > 0 ? 100.0 * $traced_pins / $pins : 0.0}]
set report [open $report_path w]
set lines [list \
  [format "database %s" $database] \
  [format "parasitics %s" $parasitics] \
  [format "clock %s" $clock_mode] \
  [format "power_mw %.3f" [expr {$power * 1e3}]] \
  [format "internal_mw %.3f" [expr {$internal * 1e3}]] \
  [format "switching_mw %.3f" [expr {$switching * 1e3}]] \
  [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]]
foreach group $groups {
  lappend lines [format "%s_mw %.3f cells %d" $group [expr {[lindex $group_power($group) 3] * 1e3}] $group_count($group)]
}
lappend lines [format "pins %d" $pins]
lappend lines [format "pins_from_trace %d" $traced_pins]
lappend lines [format "pins_from_clock %d" $clock_pins]
lappend lines [format "pins_without_activity %d" [llength $quiet_pins]]
lappend lines [format "activity_coverage_pct %.2f" $coverage]
foreach line $lines {
  puts "power: $line"
  puts $report $line
}

# List the pins that the trace missed, a few on the screen
set listing [open [file rootname $report_path]_quiet_pins.txt w]
puts $listing [join $quiet_pins \n]
close $listing
foreach name [lrange $quiet_pins 0 9] {
  puts "power: no activity at $name"
}

# Fail when the trace left too many pins without activity
if {$coverage < $least_coverage} {
  puts $report "result FAIL"
  close $report
  puts "power: FAIL, [format %.2f $coverage]% of the pins got activity from the trace, at least $least_coverage% needed"
  exit 1
}
puts $report "result PASS"
close $report
puts "power: PASS"
