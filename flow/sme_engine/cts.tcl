# sme_engine clock tree and timing repair

source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] boxes.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_engine_corners $engine_build/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine and tap buffers, as measured in the trial tree
set spine_step 100.0
set spine_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L

# Control column tree buffers
set control_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set control_root_buffer BUFx16f_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set turn_buffer BUFx12f_ASAP7_75t_L

# Clock wire estimate and tree plan
source [file join [file dirname [info script]] clock_plan.tcl]

# Spine on M6 at double width, and on M5 and M6 at double spacing
# M5 keeps its default width, because the layer takes only rectangles, and
# a double-width M5 wire that ends on a via stack left 144 RECTONLY
# violations at the tree's buffers after detailed routing.
# Known fault: 64 nm is not in M6's width table (LEF58_WIDTHTABLE 0.032 0.16
# 0.288 ...), and the kit's deck flags it on M6 pieces shorter than 641 nm
# (M6.W.3), as on one 0.592 um jog of release 1.3's spine. A spine at 96 nm
# fixed that jog but is not in the table either, and broke the LEF's spacing
# of 72 nm for wires wider than 33 nm. The next legal width is 160 nm.
create_ndr -name clock_spine -width {M6 0.064} -spacing {M5 0.048 M6 0.064}

# Swap the core clock gates for the strongest SLVT gate
# The RVT gate of the wrapper is the slowest stage of each gated branch.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set clock_net [[$block findBTerm clk] getNet]
set gates 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock: $gates core clock gates swapped to [$gate_master getName]"

# Split the clock sinks into tile pins by column, clock gates, scan turn-around flops and ungated registers
set clock_port [$block findBTerm clk]
set tile_pins {}
set gate_pins {}
set turn_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {_c(\d)$} [$inst getName] -> column
    dict lappend tile_pins $column $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } elseif {[string match scan_turn_* [$inst getName]]} {
    lappend turn_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat {*}[dict values $tile_pins] $gate_pins $turn_pins $register_pins] {
  $iterm disconnect
}
puts "clock: [llength $gate_pins] clock gates and [llength $register_pins] ungated registers in the control column"

set plan [plan_points $block $clock_port $tile_pins]
dict with plan {}

# Split the columns into a balanced tree along the middle channel. Each
# node stands at the mean of its columns' taps, so mirrored branches have
# equal wire and equal stages. A spine that tapped each column on its way
# west was balanced by padding cells at SS, and the tile clock pins then
# spread 46 ps at FF, since wire delay does not scale with the corner as
# cell delay does.
set columns [lsort -integer [dict keys $tap_x]]
set root_x [list_mean [dict values $tap_x]]
set path_length [expr {$trunk_length + $pin_x - $root_x}]

# Place repeaters down the east end and west to the root of the tree
set tree_nets {}
set net $clock_net
set index 0
for {set distance 0} {$distance < $path_length - 0.5 * $spine_step} {set distance [expr {$distance + $spine_step}]} {
  set net [clock_buffer clock_spine_$index $spine_buffer {*}[path_point $distance] $net]
  lappend tree_nets $net
  incr index
}
set trunk_net $net
set root_net [clock_buffer clock_root $spine_buffer $root_x $middle_y $trunk_net]
lappend tree_nets $root_net

# Run a branch along the channel with repeaters every spine step and a
# buffer at its end. Lengths are rounded to 0.1 um so that mirrored
# branches get the same number of repeaters.
proc channel_branch {name source x_from x_to master} {
  global middle_y spine_step spine_buffer tree_nets
  set length [expr {round(abs($x_to - $x_from) * 10.0) / 10.0}]
  set repeaters [expr {max(0, int(ceil($length / $spine_step)) - 1)}]
  set net $source
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$x_from + ($x_to - $x_from) * $index / ($repeaters + 1.0)}]
    set net [clock_buffer ${name}_repeater_$index $spine_buffer $x $middle_y $net]
    lappend tree_nets $net
  }
  set net [clock_buffer $name $master $x_to $middle_y $net]
  lappend tree_nets $net
  return $net
}

# Halve the columns at each node down to one tap a column
proc tree_node {name source x group} {
  global tap_x tap_buffer spine_buffer tile_pins
  set half [expr {[llength $group] / 2}]
  foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] side {west east} {
    if {[llength $part] == 1} {
      set column [lindex $part 0]
      set tap_net [channel_branch clock_tap_c$column $source $x [dict get $tap_x $column] $tap_buffer]
      foreach iterm [dict get $tile_pins $column] {
        $iterm connect $tap_net
      }
      continue
    }
    set part_x [list_mean [lmap column $part {dict get $tap_x $column}]]
    set net [channel_branch ${name}_$side $source $x $part_x $spine_buffer]
    tree_node ${name}_$side $net $part_x $part
  }
}
tree_node clock_node $root_net $root_x $columns

# Clock the scan turn-around flops from the input of the column 7 tap
# A branch of their own keeps the tap's load, and so the tile clock pins,
# as balanced as before. In the east end a small buffer takes the padding,
# and a tap buffer behind it drives the long wire to one tap buffer for
# each row's four flops. The tree estimates every clock wire as the spine,
# at more than twice the capacitance that these isolated nets are
# extracted with, so weak drivers there had come out 25 ps early.
set east_column [lindex $columns end]
set east_tile_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *_c$east_column [$inst getName]]} {
    set east_tile_edge [expr {max($east_tile_edge, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set turn_rows {}
foreach iterm $turn_pins {
  regexp {^scan_turn_r(\d+)_} [[$iterm getInst] getName] -> row
  dict lappend turn_rows $row $iterm
}
set turn_source [[[$block findInst clock_tap_c$east_column] findITerm A] getNet]
set turn_net [clock_buffer clock_turn $balance_buffer [expr {$east_tile_edge + 3.0}] $middle_y $turn_source]
set turn_drive_net [clock_buffer clock_turn_drive $turn_buffer [expr {$east_tile_edge + 4.0}] $middle_y $turn_net]
set turn_registers {}
dict for {row pins} $turn_rows {
  set y [list_mean [lmap iterm $pins {centre [[$iterm getInst] getBBox] y}]]
  set row_net [clock_buffer clock_turn_r$row $turn_buffer [expr {$east_tile_edge + 3.0}] $y $turn_drive_net]
  foreach iterm $pins {
    $iterm connect $row_net
    lappend turn_registers [[$iterm getInst] getName]
  }
  puts "clock: [llength $pins] scan turn-around flops of row $row on [$row_net getName]"
}

# Control column branch from the trunk, one stage ahead of the root. From
# the root, the column's 128-register branches came 35 ps after the tile
# registers on the global routes, and insertion reached 596.9 ps at SS.
set control_net [channel_branch clock_control $trunk_net $root_x $control_x $control_root_buffer]
foreach item [lrange $tree_nets 0 end-1] {
  assign_ndr -ndr clock_spine -net [$item getName]
}
puts [format "clock: trunk %.1f um and %.1f um west to the tree root, %d tree nets" \
  $trunk_length [expr {$pin_x - $root_x}] [llength $tree_nets]]
foreach iterm $gate_pins {
  $iterm connect $control_net
}

# Put the ungated registers of each quarter of the column behind one buffer
# This buffer stands in for the gate delay, so that every register sits the
# same number of stages below the branch.
set bands 4
set band_height [expr {[$core dy] / double($bands) / $dbu}]
set band_pins [lrepeat $bands {}]
foreach iterm $register_pins {
  set band [expr {min($bands - 1, int(([centre [[$iterm getInst] getBBox] y] - [$core yMin] / double($dbu)) / $band_height))}]
  lset band_pins $band [linsert [lindex $band_pins $band] end $iterm]
}
set branch_nets {}
for {set band 0} {$band < $bands} {incr band} {
  set pins [lindex $band_pins $band]
  if {[llength $pins] == 0} {
    continue
  }
  set y [expr {[$core yMin] / double($dbu) + ($band + 0.5) * $band_height}]
  set ungated_net [clock_buffer clock_ungated_$band $tap_buffer $control_x $y $control_net]
  foreach iterm $pins {
    $iterm connect $ungated_net
  }
  lappend branch_nets [$ungated_net getName]
  puts "clock: band $band has [llength $pins] ungated registers"
}
foreach iterm $gate_pins {
  lappend branch_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
global_connect

# Note the registers of each branch for balancing, by the timer's names,
# which carry no escapes before bus brackets
set branch_registers {}
foreach name $branch_nets {
  set registers {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend registers [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  dict set branch_registers $name $registers
}
dict set branch_registers [$turn_net getName] $turn_registers

# APB clock nets, the port net and the gated nets behind it
set apb_nets [list [[[$block findBTerm pclk] getNet] getName]]
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend apb_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Build the trees below the control branch and of pclk
# The tree builder splits the list at spaces and looks each net up by its
# database name, so the names are joined without list quoting.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [concat [list [$control_net getName]] $branch_nets $apb_nets] " "] \
  -buf_list $control_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
join_control_fence
detailed_placement

# Propagate the clocks and read the constraints again, so that port delays
# count from the mean register arrival
read_engine_constraints
estimate_parasitics -placement

# Tile pin arrival of one column at the slow corner, the latest of its pins
proc column_arrival {arrivals column} {
  set times {}
  dict for {name time} $arrivals {
    if {[string match *_c$column $name]} {
      lappend times $time
    }
  }
  return [tcl::mathfunc::max {*}$times]
}

# Pad the near taps to the arrival of the far ones
# Each pad is a chain of small buffers ahead of the tap, sized from the
# measured delay of one stage. The target stays at the latest column, and
# stages round down until the last round, so no pad overshoots it.
set pad_delay 25.0
set arrivals [tile_pin_arrivals SS]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set rounds 3
for {set round 0} {$round < $rounds} {incr round} {
  set added {}
  set rounding [expr {$round == $rounds - 1 ? 0.5 : 0.0}]
  dict for {column x} $tap_x {
    set missing [expr {$target - [column_arrival $arrivals $column]}]
    set stages [expr {max(0, int(floor($missing / $pad_delay + $rounding)))}]
    dict set added $column $stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $pad_buffer -load_pins [list clock_tap_c$column/A] \
        -location [list [expr {$x - 1.0 - 0.4 * ($stage % 10)}] [expr {$middle_y + 0.6 * ($stage / 10) - 2.0}]] \
        -buffer_name clock_pad_c${column}_r${round}_$stage -net_name clock_pad_net_c${column}_r${round}_$stage
    }
  }
  global_connect
  join_control_fence
  detailed_placement
  estimate_parasitics -placement
  set new_arrivals [tile_pin_arrivals SS]
  set longest 0
  dict for {column stages} $added {
    if {$stages > $longest} {
      set longest $stages
      set pad_delay [expr {([column_arrival $new_arrivals $column] - [column_arrival $arrivals $column]) / $stages}]
    }
  }
  puts [format "clock: tap pad round %d, %.1f ps a stage" $round $pad_delay]
  set arrivals $new_arrivals
}

# Mean register latency of each branch at the slow corner
proc branch_means {branch_registers} {
  set latency [register_latencies clk SS]
  set means {}
  dict for {net names} $branch_registers {
    set values {}
    foreach name $names {
      if {[dict exists $latency $name]} {
        lappend values [dict get $latency $name]
      }
    }
    if {[llength $values] > 0} {
      dict set means $net [list_mean $values]
    }
  }
  return $means
}

# Mean register latency of the tiles
set tile_times [dict values [tile_pin_arrivals SS]]
set internal [tile_internal_latency SS]
set tile_mean [expr {[list_mean $tile_times] + ([dict get $internal min] + [dict get $internal max]) / 2}]
set means [branch_means $branch_registers]
set control_means [dict values [dict remove $means [$turn_net getName]]]
puts [format "clock: control branches %.1f to %.1f ps before balancing, tile registers mean %.1f ps" \
  [tcl::mathfunc::min {*}$control_means] [tcl::mathfunc::max {*}$control_means] $tile_mean]
report_engine_clock "tree"

foreach net [lsort [dict keys $means]] {
  puts [format "clock: branch %s %d registers %.1f ps" $net [llength [dict get $branch_registers $net]] [dict get $means $net]]
}

# Target of the turn-around branch, the earliest column 7 tile register
# The flops then sit within the tiles' own latency range, which keeps them
# out of the block skew, and ahead of most tile registers, which leaves hold
# margin both into and out of the tile.
set turn_target [expr {[column_arrival [tile_pin_arrivals SS] $east_column] + [dict get $internal min]}]
puts [format "clock: turn-around branch %.1f ps, target %.1f ps" [dict get $means [$turn_net getName]] $turn_target]

# Pad each branch that lies more than 5 ps before the latest branch
# Each pass adds a chain of buffers at the branch root, sized from the
# measured delay of one stage. Stages round down until the last pass, so
# that no branch overshoots. The latest branches are the 128-register ones,
# and padding up to them rather than to the tile registers keeps the control
# column within about 20 ps, which spares hold buffers on the scan chains
# that cross branches. The column then lies about 20 ps after the tile
# registers, within the block skew.
set control_means [dict values [dict remove $means [$turn_net getName]]]
set target [expr {max($tile_mean, [tcl::mathfunc::max {*}$control_means])}]
set targets {}
dict for {net mean} $means {
  dict set targets $net $target
}
dict set targets [$turn_net getName] $turn_target
puts [format "clock: balance target %.1f ps" $target]
set stage_delay 25.0
set passes 4
for {set pass 1} {$pass <= $passes} {incr pass} {
  set rounding [expr {$pass == $passes ? 0.5 : 0.0}]
  set added {}
  dict for {net mean} $means {
    set missing [expr {[dict get $targets $net] - $mean}]
    set stages [expr {int(floor($missing / $stage_delay + $rounding))}]
    if {$missing > 5.0 && $stages > 0} {
      dict set added $net $stages
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -net $net -buffer_cell $balance_buffer -buffer_name clock_balance_p${pass}_[dict size $added]_$stage
      }
    }
  }
  puts "clock: balance pass $pass pads [dict size $added] branches"
  if {[dict size $added] == 0} {
    continue
  }
  global_connect
  join_control_fence
  detailed_placement
  estimate_parasitics -placement
  set new_means [branch_means $branch_registers]

  # Take the stage delay as the mean over the padded branches
  set delays {}
  dict for {net stages} $added {
    lappend delays [expr {([dict get $new_means $net] - [dict get $means $net]) / $stages}]
  }
  set stage_delay [expr {max(5.0, [list_mean $delays])}]
  puts [format "clock: balance pass %d, %.1f ps a stage" $pass $stage_delay]
  set means $new_means
}
set control_means [dict values [dict remove $means [$turn_net getName]]]
puts [format "clock: control branches %.1f to %.1f ps after balancing" \
  [tcl::mathfunc::min {*}$control_means] [tcl::mathfunc::max {*}$control_means]]

# Report the turn-around flops' clock against the column 7 tile registers
foreach corner {SS FF} {
  set latency [register_latencies clk $corner]
  set turn_times [lmap name $turn_registers {dict get $latency $name}]
  set internal [tile_internal_latency $corner]
  set column_pin [column_arrival [tile_pin_arrivals $corner] $east_column]
  puts [format "clock: %s turn-around flops %.1f to %.1f ps, column %d tile registers %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$turn_times] [tcl::mathfunc::max {*}$turn_times] $east_column \
    [expr {$column_pin + [dict get $internal min]}] [expr {$column_pin + [dict get $internal max]}]]
}
report_engine_clock "balanced"

# Repair slew and capacitance, the scan enable tree included
# repair_design leaves a net under case analysis alone, and scan_en still
# drives every scan flop and clock gate from one port buffer, so the case
# is lifted while it runs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup at both corners
# Hold waits for global routes. This stage estimates every clock wire as the
# spine's double-width M6, and the column's short nets, routed on M5 to M7
# from the cells' M1 pins, come out 20 to 35 ps later on global routes. Hold
# repair here answered misses that the global routes no longer showed: at FF
# the column sat 8 ps before the tiles' registers, so 1,411 of 2,298 hold
# misses were weight pins of the tiles, whose view asks for 58 ps of hold
# after the clock pin, and their buffers took 8.46% of the cell area.
repair_timing -setup -skip_last_gasp -repair_tns 100
global_connect
join_control_fence
detailed_placement
check_placement -verbose

# Check that each spare flop hangs on its own clock's tree
# The pclk spares sit on the pclk port net from placement, so the pclk tree
# takes them as sinks beside the APB registers.
check_spares $block "clock tree"
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_flop_\d+$} [$inst getName] -> cluster] && [spare_clock $cluster] ne "clk"} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "clock: [$inst getName] has no tree buffer on its clock pin"
    }
    set driver [[$net getFirstOutput] getInst]
    puts "clock: [$inst getName] on [spare_clock $cluster] net [$net getName], driven by [$driver getName] ([[$driver getMaster] getName])"
  }
}

# reports
estimate_parasitics -placement
report_engine_clock "repaired"
report_engine_cells $block
report_tile_timing "clock tree"
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_boxes $engine_build/4_cts_boxes.txt
write_db_atomic $engine_build/4_cts.odb
