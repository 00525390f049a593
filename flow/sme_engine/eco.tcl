# sme_engine slew, setup and hold ECO on the routed database

source [file join [file dirname [info script]] timing.tcl]
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source [file join [file dirname [info script]] spares.tcl]

# The extractor names inner nodes of the padded tap nets like pins, which
# the SPEF reader warns about.
suppress_message STA 1652

# Round of the ECO: its input database and its output name
set eco_input $engine_build/$::env(ENGINE_ECO_INPUT).odb
set eco_name $::env(ENGINE_ECO_NAME)

read_engine_corners $eco_input
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $engine_build/${eco_name}_routed.spef
}
read_engine_constraints
report_tile_timing "routed"
report_check_types -max_slew -max_capacitance -violators

# Take the fill out and note each cell's master and place
remove_fillers
set before [eco_snapshot $block]

# global route guides of the routed nets
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Buffer the scan outputs
# Each scan_out port hangs on its chain's end gate, which buffer_ports left
# unbuffered at placement, as the gate's output is constant under the
# functional case analysis.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
    -buffer_name scan_out_buffer_$index -net_name scan_out_buffer_${index}_net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Repair slew and capacitance on the extracted wires, then setup. The scan
# enable is freed while repair_design runs, as in the clock tree stage.
# The slew margin covers the new buffers' nets, which have no extracted
# parasitics here: without it, 6 data pins in the issue queue stayed up to
# 22 ps over the 320 ps limit at SS after this stage.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 100

# Delay buffers in front of each pin below 5 ps of hold at FF, one BUFx2
# RVT for each 10 ps missing, while 40 ps of setup at SS remains
# The tile views carry the derate of the tile's own paths, and put hold at
# the weight inputs within 1.6 ps of flat timing. Views without it read
# those inputs 10 ps optimistic and needed a 10 ps target here.
# Slew repair in the same round can speed up a path that this count reads
# as slow: a net that repair_design splits keeps its extracted load. A
# requantizer scan input read +26.4 ps here and -3.3 ps once extracted, so
# a second round on the first round's extraction repairs what is left.
set hold_buffers [eco_hold_buffers 5.0 BUFx2_ASAP7_75t_R 10.0 25.0 40.0]

# Move the buffers of tile pins to the pin
# eco_hold_buffers puts a buffer at its load's cell, which for a tile pin
# is the tile's lower-left corner.
foreach name $hold_buffers {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "eco: [$load getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        $inst setLocation $x $y
      } elseif {[lsearch -exact $hold_buffers [$load getName]] >= 0} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
}

# Legalize the new and resized cells, then route every net near them again
join_control_fence
eco_legalize $block $before
set changed [eco_changed_insts $block $before]
set rerouted [lsort -unique [concat [eco_release_wires $block $changed 1.0] [eco_release_pins $block]]]
puts "eco: [llength $changed] new, resized or moved cells, [llength $hold_buffers] hold buffers, [llength $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $engine_build/${eco_name}_congestion.rpt
detailed_route -output_drc $engine_build/${eco_name}_drc.rpt -droute_end_iter 40 -verbose 1
set violations [drt::detailed_route_num_drvs]

# Fill again with each flavour's plain fill, as the route stage does
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Report with the routed extraction on unchanged nets. The new nets have no
# parasitics here, and the final stage extracts the whole layout again.
report_engine_cells $block
report_tile_timing "eco"
check_spares $block $eco_name
puts "eco: $violations violations after detailed route"
write_db_atomic $engine_build/$eco_name.odb

# Stop on a routing violation
if {$violations > 0} {
  error "eco: $violations routing violations in $engine_build/${eco_name}_drc.rpt"
}
