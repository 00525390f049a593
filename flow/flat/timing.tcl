# Engine timing at one mode and corner, flat or with the tile view

source $::env(PROJECT_ROOT)/flow/common/platform.tcl

set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set prefix $::env(FLAT_OUTPUT)
set start [clock seconds]

proc progress {text} {
  puts "flat: [expr {[clock seconds] - $::start}] s $text"
}

progress "$view timing, mode $mode, corner $corner"

# The kit's Liberty has timing groups on output pins, which the timer
# ignores with a warning each. The engine extraction names inner nodes of
# the padded tap nets like pins, and the reader warns about each of them.
suppress_msg 1212 1652

# cells and netlists
foreach library [corner_libraries $corner] {
  read_liberty $library
}
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
} else {
  read_liberty -min $::env(FLAT_TILE_LIBERTY_EARLY)
  read_liberty -max $::env(FLAT_TILE_LIBERTY)
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design sme_engine

# tile instances
set tiles {}
foreach inst [get_cells -filter "ref_name == sme_tile" *] {
  lappend tiles [get_full_name $inst]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 16} {
  error "flat: [llength $tiles] sme_tile instances, expected 16"
}
if {$view eq "flat" && [get_property [get_cells [lindex $tiles 0]] is_hierarchical] != 1} {
  error "flat: [lindex $tiles 0] is not linked to the tile netlist"
}
progress "16 sme_tile instances linked"

# Annotate the top, then each tile copy from the one tile extraction.
# FLAT_OMIT_SPEF names a copy to leave out, which only the fault run sets.
read_spef $::env(FLAT_ENGINE_SPEF)
if {$view eq "flat"} {
  set omitted [expr {[info exists ::env(FLAT_OMIT_SPEF)] ? $::env(FLAT_OMIT_SPEF) : ""}]
  foreach tile $tiles {
    if {$tile ne $omitted} {
      read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
  }
}

progress "parasitics read"

# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1,
# which leaves every gated register of the shift mode without a clock. Hold
# each gate's SE at 0 and remove its enable checks instead, which leaves the
# gate open as a high SE does. This is done before the SDC is read, so that
# the port budgets count the gated registers too.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [sta::find_pin [get_full_name $gate]/SE]
    set_disable_timing -from CLK -to ENA $gate
  }
}

# Sign-off reads the engine with the tiles as Liberty macros, so the mean
# register arrival that sets the port budgets counts only the engine's own
# registers. Hide the tile registers from all_registers while the SDC is
# read, so that the flat run takes its port budgets from the same registers.
# The original stays in its own namespace, where its body resolves.
rename ::sta::all_registers ::sta::all_registers_of_every_level
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_of_every_level {*}$args] {
    if {![string match u_tile_r*_c*/* [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}
set ::clock_tree_built 1
set sdc_status [catch {read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_$mode.sdc} sdc_error]
rename ::sta::all_registers {}
rename ::sta::all_registers_of_every_level ::sta::all_registers
if {$sdc_status} {
  error $sdc_error
}

progress "constraints read"

set report [open $prefix.rpt.tmp w]
puts $report "flat: $view timing of sme_engine, mode $mode, corner $corner"

# annotation
puts $report "section: annotation"
report_parasitic_annotation -report_unannotated > $prefix.annotation
set file [open $prefix.annotation]
set lines [split [read $file] \n]
close $file
set unannotated {}
set partial 0
set open_pins 0
set list ""
foreach line $lines {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set list partial
  } elseif {$list eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
    # Leave out outputs that drive nothing, such as the tree's dummy loads
    set pin [sta::find_pin $name]
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr open_pins
    } else {
      lappend unannotated $name
    }
  }
}
set by_tile {}
foreach name $unannotated {
  set key [expr {[regexp {^(u_tile_r\d+_c\d+)/} $name -> tile] ? $tile : "top"}]
  dict incr by_tile $key
}
puts $report "annotation: [llength $unannotated] unannotated drivers with loads, $open_pins without, $partial partially annotated"
dict for {key count} $by_tile {
  puts $report "annotation: $key has $count unannotated drivers"
}

# reference registers of the port budgets
puts $report "section: reference"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $report "reference: $clock $pin"
}

# slack
puts $report "section: slack"
foreach {kind side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "slack: %s wns %.2f tns %.2f" $kind $worst $total]
}

progress "slack found"

# Mean of early and late rising clock arrival at a pin in ps
proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    error "flat: no clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}

proc range_text {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.1f to %.1f spread %.1f" $low $high [expr {$high - $low}]]
}

# Leaf pins behind a tile pin in the direction of the data, which carry
# every path through the hierarchical pin: the loads inside the tile for an
# input, and the loads outside it for an output, within a neighbour tile too
proc boundary_pins {pin} {
  if {[get_property $pin direction] eq "input"} {
    set net [[$pin term] net]
    return [expr {$net eq "NULL" ? {} : [get_pins -quiet -of_objects $net]}]
  }
  set found {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other eq $pin} {
      continue
    }
    if {[get_property $other is_hierarchical]} {
      if {[get_property $other direction] eq "input"} {
        lappend found {*}[boundary_pins $other]
      }
    } elseif {[get_property $other direction] eq "input"} {
      lappend found $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend found [sta::find_pin [get_full_name $port]]
  }
  return $found
}

# Tile clock pins and register latency
puts $report "section: clock"
if {$view eq "flat"} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set tile_pins {}
  set tile_registers {}
  set internal {}
  set control {}
  foreach tile $tiles {
    set roots [boundary_pins [get_pins $tile/clk]]
    if {[llength $roots] != 1} {
      error "flat: $tile/clk reaches [llength $roots] pins inside the tile, expected the clock root buffer alone"
    }
    set arrival [pin_arrival [lindex $roots 0]]
    dict set tile_pins $tile $arrival
  }
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {[regexp {^(u_tile_r\d+_c\d+)/} $name -> tile]} {
      lappend tile_registers $latency
      dict lappend internal $tile [expr {$latency - [dict get $tile_pins $tile]}]
    } else {
      lappend control $latency
    }
  }
  foreach tile $tiles {
    puts $report [format "clock: %s pin %.1f internal %s" $tile [dict get $tile_pins $tile] [range_text [dict get $internal $tile]]]
  }
  puts $report "clock: tile pins [range_text [dict values $tile_pins]]"
  puts $report "clock: tile internal [range_text [concat {*}[dict values $internal]]]"
  puts $report "clock: tile registers [llength $tile_registers] [range_text $tile_registers]"
  puts $report "clock: control registers [llength $control] [range_text $control]"
  puts $report "clock: all registers [expr {[llength $tile_registers] + [llength $control]}] [range_text [concat $tile_registers $control]]"
} else {
  set arrivals {}
  foreach tile $tiles {
    lappend arrivals [pin_arrival [get_pins $tile/clk]]
  }
  puts $report "clock: tile pins [range_text $arrivals]"
}

progress "clock arrivals measured"

# worst paths
foreach {kind side} {setup max hold min} {
  puts $report "section: $kind paths"
  close $report
  report_checks -path_delay $side -group_path_count 20 -format end -digits 2 >> $prefix.rpt.tmp
  report_checks -path_delay $side -fields {net capacitance slew} -format full_clock_expanded -digits 2 >> $prefix.rpt.tmp
  set report [open $prefix.rpt.tmp a]
}

progress "paths reported"

# Worst slack of the paths through every tile pin but the clock. The pin
# slack of the timer takes the clock reconvergence credit of its endpoint's
# worst path, which may start elsewhere, and read 29 ps optimistic on a
# drain hop. A path query for each pin takes half a second, so one query
# enumerates the worst paths to every endpoint through all boundary pins
# and each path counts for the tile pins that it passes.
puts $report "section: pins"
set owners {}
set names {}
foreach tile $tiles {
  set named {}
  foreach pin [get_pins $tile/*] {
    lappend named [list [get_full_name $pin] $pin]
  }
  foreach entry [lsort -dictionary -index 0 $named] {
    lassign $entry name pin
    if {$name eq "$tile/clk"} {
      continue
    }
    lappend names $name [get_property $pin direction]
    set leaves [expr {$view eq "flat" ? [boundary_pins $pin] : [list $pin]}]
    foreach leaf $leaves {
      dict lappend owners $leaf $name
    }
  }
}
set paths_per_endpoint 8
foreach side {max min} {
  set pin_worst($side) {}
  set ends [find_timing_paths -through [dict keys $owners] -path_delay $side \
    -group_path_count 10000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
  set counts {}
  foreach end $ends {
    dict incr counts [get_property $end endpoint]
    set slack [get_property $end slack]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![dict exists $owners $pin]} {
        continue
      }
      foreach name [dict get $owners $pin] {
        if {![dict exists $pin_worst($side) $name] || $slack < [dict get $pin_worst($side) $name]} {
          dict set pin_worst($side) $name $slack
        }
      }
    }
  }

  # An endpoint that got the full count of paths may have lost the worst
  # path of a further tile pin, as the requantizers do with the drain bits.
  # Query each tile pin in the fanin of such an endpoint alone.
  set again {}
  dict for {endpoint count} $counts {
    if {$count < $paths_per_endpoint} {
      continue
    }
    foreach pin [get_fanin -to $endpoint -flat] {
      if {[dict exists $owners $pin]} {
        foreach name [dict get $owners $pin] {
          dict set again $name 1
        }
      }
    }
  }
  foreach name [dict keys $again] {
    set leaves {}
    dict for {leaf leaf_owners} $owners {
      if {$name in $leaf_owners} {
        lappend leaves $leaf
      }
    }
    dict unset pin_worst($side) $name
    set paths [find_timing_paths -through $leaves -path_delay $side]
    if {[llength $paths]} {
      dict set pin_worst($side) $name [get_property [lindex $paths 0] slack]
    }
  }
  progress "[llength $ends] $side paths through [dict size $owners] boundary pins, [dict size $again] tile pins queried alone"
}

set table [open $prefix.pins.tmp w]
foreach {name direction} $names {
  set figures {}
  foreach side {max min} {
    if {[dict exists $pin_worst($side) $name]} {
      lappend figures [format %.2f [dict get $pin_worst($side) $name]]
    } else {
      lappend figures none
    }
  }
  puts $table "$name $direction setup [lindex $figures 0] hold [lindex $figures 1]"
}
close $table
file rename -force $prefix.pins.tmp $prefix.pins
set written [expr {[llength $names] / 2}]
puts $report "pins: $written tile pins written to $prefix.pins"
progress "$written tile pins written"

# Check the table against a path query through the tile pin itself, a
# hierarchical pin in the flat netlist, on a few pins of each kind
set samples {u_tile_r0_c3/win_in_data[0] u_tile_r1_c5/wgt_data[100] u_tile_r0_c4/drain_out_data[7] u_tile_r1_c2/win_out_valid u_tile_r1_c0/drain_out_data[1]}
foreach name $samples {
  foreach side {max min} {
    set paths [find_timing_paths -through [sta::find_pin $name] -path_delay $side]
    set through none
    if {[llength $paths]} {
      set through [format %.2f [get_property [lindex $paths 0] slack]]
    }
    set listed none
    if {[dict exists $pin_worst($side) $name]} {
      set listed [format %.2f [dict get $pin_worst($side) $name]]
    }
    puts $report "through: $name $side through $through table $listed"
  }
}

puts $report "section: end"
close $report
file rename -force $prefix.rpt.tmp $prefix.rpt
progress "report written to $prefix.rpt"
