# Flat clock latency, insertion delay and skew of the engine

source $::env(PROJECT_ROOT)/flow/common/platform.tcl

set corner $::env(FLAT_CORNER)
set prefix $::env(FLAT_OUTPUT)
set start [clock seconds]

proc progress {text} {
  puts "clock: [expr {[clock seconds] - $::start}] s $text"
}

progress "flat clock latency, mode func, corner $corner"

# The kit's Liberty has timing groups on output pins, which the timer
# ignores with a warning each. The engine extraction names inner nodes of
# the padded tap nets like pins, and the reader warns about each of them.
suppress_msg 1212 1652

# cells and netlists
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design sme_engine

# tile instances
set tiles {}
foreach inst [get_cells -filter "ref_name == sme_tile" *] {
  lappend tiles [get_full_name $inst]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 16} {
  error "clock: [llength $tiles] sme_tile instances, expected 16"
}
if {[get_property [get_cells [lindex $tiles 0]] is_hierarchical] != 1} {
  error "clock: [lindex $tiles 0] is not linked to the tile netlist"
}
progress "16 sme_tile instances linked"

# Annotate the top, then each tile copy from the one tile extraction.
# FLAT_REPLACE_SPEF holds a copy's name and another extraction for that
# copy, which only the fault run sets.
set replaced_tile ""
set replaced_spef ""
if {[info exists ::env(FLAT_REPLACE_SPEF)]} {
  lassign $::env(FLAT_REPLACE_SPEF) replaced_tile replaced_spef
  if {$replaced_tile ni $tiles || ![file exists $replaced_spef]} {
    error "clock: FLAT_REPLACE_SPEF names no tile copy and extraction: $::env(FLAT_REPLACE_SPEF)"
  }
}
read_spef $::env(FLAT_ENGINE_SPEF)
foreach tile $tiles {
  if {$tile eq $replaced_tile} {
    progress "$tile reads $replaced_spef"
    read_spef -path $tile $replaced_spef
  } else {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
progress "parasitics read"

# Read the functional constraints as flat timing does. The SDC propagates
# every clock once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_func.sdc
set_propagated_clock [all_clocks]

# Remove the 5% OCV derate that the SDC sets, so that every figure below is
# the late arrival at nominal delay, as the clock budgets are written. The
# late arrival still takes the upper pin capacitance of the kit's Liberty,
# so it reads about 3% above the mean of early and late arrival that the
# flat timing report gives.
unset_timing_derate
sta::worst_slack_cmd max
progress "constraints read, derate removed"

set report [open $prefix.rpt.tmp w]
puts $report "clock: sme_engine flat, mode func, corner $corner, late rising arrival without derate"

# Count clock drivers that kept no parasitics, which would hide wire delay,
# and those with some loads left out of their parasitics
report_parasitic_annotation -report_unannotated > $prefix.annotation
set file [open $prefix.annotation]
set lines [split [read $file] \n]
close $file
set unannotated {}
set partial 0
set list ""
foreach line $lines {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set list unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set list partial
  } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![sta::is_clock $pin] || [$pin net] eq "NULL"
        || [llength [get_pins -quiet -of_objects [$pin net]]] < 2} {
      continue
    }
    if {$list eq "unannotated"} {
      lappend unannotated $name
    } else {
      incr partial
    }
  }
}
puts $report "annotation: [llength $unannotated] unannotated clock drivers, $partial partially annotated"
foreach name [lrange $unannotated 0 9] {
  puts $report "unannotated: $name"
}

# Late rising arrival of each clock at a pin in ps, where the tree does
# not invert
proc rising_arrivals {pin} {
  set arrivals {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock path_corner source_edge
    if {$source_edge eq "rise"} {
      dict set arrivals $clock [sta::time_sta_ui $time]
    }
  }
  return $arrivals
}

proc rising_arrival {pin} {
  set arrivals [rising_arrivals $pin]
  return [expr {[dict exists $arrivals clk] ? [dict get $arrivals clk] : ""}]
}

# arrival at the clk port
set port_arrival [rising_arrival [sta::find_pin clk]]
if {$port_arrival eq ""} {
  error "clock: no clk arrival at the clk port"
}
puts $report [format "port: clk arrival %.1f" $port_arrival]

# Take each tile's clock pin arrival at the one buffer that the pin drives,
# because a hierarchical pin has no timing node. The tile's short wire from
# the pin to that buffer therefore counts on the top's side.
set tile_pins {}
foreach tile $tiles {
  set inner [[[get_pins $tile/clk] term] net]
  set loads {}
  if {$inner ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inner] {
      if {![get_property $pin is_hierarchical]} {
        lappend loads $pin
      }
    }
  }
  if {[llength $loads] != 1} {
    error "clock: $tile/clk reaches [llength $loads] pins inside the tile, expected the clock root buffer alone"
  }
  set arrival [rising_arrival [lindex $loads 0]]
  if {$arrival eq ""} {
    error "clock: no clk arrival at $tile/clk"
  }
  dict set tile_pins $tile $arrival
}

# Registers are the flip-flops and latches that the timer lists. Clock
# gates are left out as sinks, and their delay counts in the latency of the
# registers behind them.
set latches [llength [all_registers -level_sensitive]]
set on_pclk 0
set unclocked {}
set latency {}
set all {}
foreach pin [all_registers -clock_pins] {
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} {
    if {[dict exists [rising_arrivals $pin] pclk]} {
      incr on_pclk
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set name [get_full_name $pin]
  set insertion [expr {$arrival - $port_arrival}]
  lappend all [list $insertion $name]
  if {[regexp {^(u_tile_r\d+_c\d+)/} $name -> tile]} {
    dict lappend latency $tile [expr {$arrival - [dict get $tile_pins $tile]}]
  } else {
    dict lappend latency control $insertion
  }
}
puts $report "registers: [llength $all] on clk, $on_pclk on pclk alone, $latches latches, [llength $unclocked] without a clock"
foreach name [lrange $unclocked 0 9] {
  puts $report "unclocked: $name"
}
progress "[llength $all] clk registers measured"

# Latency inside each tile, from its clock pin
foreach tile $tiles {
  set values [expr {[dict exists $latency $tile] ? [dict get $latency $tile] : {}}]
  if {![llength $values]} {
    puts $report [format "tile: %s pin %.1f registers 0" $tile [expr {[dict get $tile_pins $tile] - $port_arrival}]]
    continue
  }
  puts $report [format "tile: %s pin %.1f registers %d latency %.1f to %.1f" $tile \
    [expr {[dict get $tile_pins $tile] - $port_arrival}] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Control column from the clock pin
set values [expr {[dict exists $latency control] ? [dict get $latency control] : {0}}]
puts $report [format "control: registers %d insertion %.1f to %.1f" \
  [expr {[dict exists $latency control] ? [llength $values] : 0}] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Insertion delay and skew over every clk register of the block
set sorted [lsort -real -index 0 $all]
lassign [lindex $sorted 0] earliest earliest_name
lassign [lindex $sorted end] latest latest_name
puts $report [format "insertion: %.1f at %s" $latest $latest_name]
puts $report [format "earliest: %.1f at %s" $earliest $earliest_name]
puts $report [format "skew: %.1f" [expr {$latest - $earliest}]]

puts $report "end"
close $report
file rename -force $prefix.rpt.tmp $prefix.rpt
progress "report written to $prefix.rpt"
