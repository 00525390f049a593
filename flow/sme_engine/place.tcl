# sme_engine placement

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] boxes.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

read_engine_stage $engine_build/2_floorplan.odb
set block [ord::get_db_block]

# Swap the control column flops for scan flops
scan::swap_flops $block scan_en

# Fence the control column logic west of the tiles
# Without the fence the placer spreads the FIFO and the requantizers along the middle channel.
set core [$block getCoreArea]
set tiles_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tiles_west [expr {min($tiles_west, [[$inst getBBox] xMin])}]
  }
}
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set control_region [odb::dbRegion_create $block control_column]
odb::dbBox_create $control_region [$core xMin] [$core yMin] [expr {$tiles_west - $halo}] [$core yMax]
$control_region setRegionType EXCLUSIVE
set control_group [odb::dbGroup_create $control_region control_column]
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  $control_group addInst $inst
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
}
set region_area [expr {double($tiles_west - $halo - [$core xMin]) * [$core dy]}]
set density [expr {max(0.6, min(0.9, $logic_area / $region_area + 0.1))}]
puts [format "place: control column logic fills %.1f%% of its fence, target density %.2f" \
  [expr {100 * $logic_area / $region_area}] $density]

# Global placement
set_placement_padding -global -left 1 -right 1
global_placement -density $density

# Reconnect the chain end gate of a control column chain
# In the RTL each of these chains is empty, so scan_out[k] gates scan_in[k] with scan_en.
proc chain_end_input {block chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$in_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] eq $out_net} {
        return $iterm
      }
    }
  }
  error "place: no gate joins scan_in\[$chain\] to scan_out\[$chain\]"
}

proc synchronizer {inst} {
  return [string match -nocase *sync* [$inst getName]]
}

# Stitch one chain from its scan_in port to its scan_out gate
# Move synchronizer flops off both chain ends, so no chain starts or ends on a synchronizer stage.
proc stitch_chain {block chain flops} {
  set inner {}
  set outer {}
  foreach flop $flops {
    if {[synchronizer $flop]} {
      lappend inner $flop
    } else {
      lappend outer $flop
    }
  }
  if {[llength $outer] < 2} {
    error "place: chain $chain has too few plain flops to end on"
  }
  set ordered [concat [lrange $outer 0 end-1] $inner [lrange $outer end end]]
  set end_input [chain_end_input $block $chain]
  set tail [scan::stitch $block $ordered [scan::port_net $block "scan_in\[$chain\]"]]
  $end_input disconnect
  $end_input connect $tail
  puts "place: chain $chain has [llength $ordered] flops"
}

# Scan flops of one clock
# This looks each register up through the timer's own instance, because bus bits in flop names defeat a lookup by name.
proc clock_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Two core chains split north and south, one APB chain
set core_bands [scan::bands [clock_flops clk] 2 y]
stitch_chain $block 8 [scan::order [lindex $core_bands 0] north 5000]
stitch_chain $block 9 [scan::order [lindex $core_bands 1] north 5000]
stitch_chain $block 10 [scan::order [clock_flops pclk] north 5000]

# Register each scan turn-around at the east end
# Through a plain hop, the shift path leaves a column 7 tile and comes back
# into it, so the tile's view derates its shared clock path twice (26 ps on
# the model-to-flat report). An engine flop between the pins ends that path.
set turn_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set turn_offset [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set turns 0
foreach row {0 1} {
  set tile [$block findInst u_tile_r${row}_c7]
  foreach into [$tile getITerms] {
    if {![regexp {^scan_w_in\[(\d+)\]$} [[$into getMTerm] getName] -> segment]} {
      continue
    }
    set from [$tile findITerm "scan_e_out\[$segment\]"]
    set hop_net [$into getNet]
    if {$hop_net eq "NULL" || $hop_net ne [$from getNet]} {
      error "place: u_tile_r${row}_c7 scan_w_in\[$segment\] is not joined to its scan_e_out"
    }

    # Put the flop between the two pins and hand its output to scan_w_in
    set flop [odb::dbInst_create $block $turn_master scan_turn_r${row}_$segment]
    $into disconnect
    [$flop findITerm D] connect $hop_net
    set turn_net [odb::dbNet_create $block scan_turn_r${row}_${segment}_out]
    [$flop findITerm QN] connect $turn_net
    $into connect $turn_net
    [$flop findITerm CLK] connect $clock_net
    set y [expr {([[$from getBBox] yMin] + [[$from getBBox] yMax] + [[$into getBBox] yMin] + [[$into getBBox] yMax]) / 4}]
    $flop setLocation [expr {[[$tile getBBox] xMax] + $turn_offset}] $y
    $flop setPlacementStatus PLACED
    incr turns
  }
}
puts "place: $turns scan turn-around flops at the east end"

# Stop on a scan flop left out of every chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "place: [$inst getName] is in no chain"
  }
}

# Spare cells for metal-only fixes
# They are added after the chains are stitched, so the check above passes
# over their scan flops, which belong to no chain and hold SI and SE low.
set column_cells [llength [$control_group getInsts]]
set kit_cells [expr {[dict size $spare_kit] + 1}]
set spare_target [expr {round(0.02 * $column_cells)}]
set clusters [expr {int(ceil(double($spare_target) / $kit_cells))}]
puts "spares: control column holds $column_cells cells after global placement, 2% is $spare_target spare cells"

# Find the placed centre of each unit that gets a cluster of its own
set spare_units {
  requantizer_r0 {g_requantizer[0].u_requantizer/}
  requantizer_r1 {g_requantizer[1].u_requantizer/}
  sequencer u_sequencer/
  apb_regs u_apb_regs/
  result_fifo u_result_fifo/
}
set unit_points {}
foreach inst [$control_group getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {unit prefix} $spare_units {
    if {[string first $prefix $name] == 0} {
      dict lappend unit_points $unit [list [scan::center $inst x] [scan::center $inst y]]
    }
  }
}
set spare_points {}
dict for {unit prefix} $spare_units {
  if {![dict exists $unit_points $unit]} {
    error "place: no placed cell of $prefix for its spare cluster"
  }
  set points [dict get $unit_points $unit]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  dict set spare_points $unit [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}

# Spread the other clusters evenly along the middle of the column
set spread [expr {max(0, $clusters - [dict size $spare_units])}]
set column_x [ord::dbu_to_microns [expr {([$core xMin] + $tiles_west - $halo) / 2}]]
for {set index 0} {$index < $spread} {incr index} {
  set y [expr {[ord::dbu_to_microns [$core yMin]] + ($index + 0.5) * [ord::dbu_to_microns [$core dy]] / $spread}]
  dict set spare_points column_$index [list $column_x $y]
}

# Add the clusters and record their count for the later stages
set spare_cells 0
dict for {cluster point} $spare_points {
  incr spare_cells [llength [spare_cluster $block $control_group $cluster {*}$point]]
  puts [format "spares: cluster %s at %.2f %.2f um" $cluster {*}$point]
}
odb::dbIntProperty_create $block spare_cells $spare_cells
puts [format "spares: %d clusters of %d cells, %d spare cells, %.2f%% of the column's %d cells" \
  [dict size $spare_points] $kit_cells $spare_cells [expr {100.0 * $spare_cells / $column_cells}] $column_cells]

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports

# Buffer scan_en by hand, because buffer_ports skips an input under case analysis.
set scan_enable_port [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered \
  -location [list [ord::dbu_to_microns [$scan_enable_port xMax]] [ord::dbu_to_microns [$scan_enable_port yMin]]]
repair_design

write_db_atomic $engine_build/3_place_repaired.odb

# Legalize the port and repair buffers in the fence with the logic
join_control_fence

# Legalize without padding, because padding beside the fence crashes the detailed placer.
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Report the fill of the column and the spare clusters as placed
check_spares $block placement
set column_area 0.0
set spare_area 0.0
set spare_kinds {}
foreach inst [$control_group getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  set column_area [expr {$column_area + $size}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $size}]
    dict incr spare_kinds [$master getName]
  }
}
set micron_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "place: control column holds %d cells, %.1f um2 in %.1f%% of its fence, %.1f%% without the spares" \
  [llength [$control_group getInsts]] [expr {$column_area / $micron_area}] [expr {100 * $column_area / $region_area}] \
  [expr {100 * ($column_area - $spare_area) / $region_area}]]
puts [format "spares: %d cells, %.1f um2, %.2f%% of the column's cells" $spare_cells [expr {$spare_area / $micron_area}] \
  [expr {100.0 * $spare_cells / [llength [$control_group getInsts]]}]]
dict for {master count} $spare_kinds {
  puts "spares: $count $master"
}
dict for {cluster point} $spare_points {
  set reach 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      set distance [expr {abs([ord::dbu_to_microns [scan::center $inst x]] - [lindex $point 0]) + abs([ord::dbu_to_microns [scan::center $inst y]] - [lindex $point 1])}]
      set reach [expr {max($reach, $distance)}]
    }
  }
  puts [format "spares: cluster %s within %.2f um of %.2f %.2f um" $cluster $reach {*}$point]
}

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $engine_build/3_place_setup.rpt
report_design_area

write_boxes $engine_build/3_place_boxes.txt
write_db_atomic $engine_build/3_place.odb
