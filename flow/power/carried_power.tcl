# Tile power on carried-over activity

source flow/common/platform.tcl

# Read the database at TT with its extraction or placement estimates
set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
foreach file [list $database $activity] {
  if {![file readable $file]} {
    puts "power: FAIL cannot read $file"
    exit 1
  }
}
read_platform_lefs
read_corner_libraries TT
read_db $database
read_sdc constraints/sme_tile_flow.sdc
set_platform_rc
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: $database with the extraction $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  puts "power: $database with placement estimates"
}
set ::clock_tree_built 1
read_sdc constraints/sme_tile_flow.sdc
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Set every pin that the workload run saw to its activity. The file is the
# activity script of a sign-off power run on the same synthesized netlist.
namespace eval ::so {}
source $activity

# Give each buffer or inverter that the run did not see the activity of
# the nearest pin upstream that it did see. In zero delay a buffer chain
# carries its driver's toggles, so a layout change that only adds, removes
# or resizes buffers keeps every other pin's activity.
proc activity_name {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

proc upstream_activity {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set step 0} {$step < 40 && $net ne ""} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet [get_full_name $net]]
      if {$port ne "" && [info exists ::so::activity([get_full_name $port])]} {
        return $::so::activity([get_full_name $port])
      }
      return ""
    }
    if {[info exists ::so::activity([activity_name $driver])]} {
      return $::so::activity([activity_name $driver])
    }
    set cell [get_property [lindex [get_cells -of_objects $driver] 0] ref_name]
    if {![regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      return ""
    }
    set input [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
    set net [get_nets -quiet -of_objects $input]
  }
  return ""
}

set seen 0
set carried 0
set missing 0
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    if {[info exists ::so::activity([activity_name $pin])]} {
      sta::set_power_pin_activity $pin {*}$::so::activity([activity_name $pin])
      incr seen
      continue
    }
    set found [upstream_activity [expr {[get_property $pin direction] eq "output" ? [lindex [get_pins -of_objects $cell -filter "direction == input"] 0] : $pin}]]
    if {$found eq ""} {
      incr missing
      continue
    }
    sta::set_power_pin_activity $pin {*}$found
    incr carried
  }
}
set pin_count [expr {$seen + $carried + $missing}]
puts [format "power: %d pins, %d seen by the run, %d carried from upstream, %d without activity" $pin_count $seen $carried $missing]

# Power by group
proc cell_group {name cell} {
  if {[string match ICG* $cell]} { return "clock gates" }
  if {[regexp {^(clk_|clkbuf_|clkload)} $name]} { return "clock tree" }
  if {[regexp {^(SDF|DFF)} $cell]} { return "flops" }
  if {[regexp {^port_hold} $name]} { return "port hold buffers" }
  if {[regexp {^hold} $name]} { return "hold buffers" }
  if {[regexp {^(input|output)[0-9]} $name]} { return "port buffers" }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { return "physical" }
  return "logic"
}

set groups {}
foreach cell [get_cells *] {
  set group [cell_group [get_full_name $cell] [get_property $cell ref_name]]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0.0 0.0 0.0 0.0]
  }
  lassign [dict get $groups $group] count sum_internal sum_switching sum_leakage sum_total
  dict set groups $group [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}
set grand 0.0
puts [format "power: %-18s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
dict for {group values} $groups {
  lassign $values count internal switching leakage total
  set grand [expr {$grand + $total}]
  puts [format "power: %-18s %7d %9.3f %9.3f %9.3f %9.3f" $group $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts [format "power: total %.3f mW" [expr {$grand * 1e3}]]

# Fail when the run's activity does not cover the netlist
if {$pin_count == 0 || $missing > 0.05 * $pin_count} {
  puts [format "power: FAIL %d of %d pins have no activity" $missing $pin_count]
  exit 1
}
puts "power: PASS"
