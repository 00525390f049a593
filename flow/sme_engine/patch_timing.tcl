# sme_engine timing of a patch round on its own extraction

source [file join [file dirname [info script]] timing.tcl]
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

suppress_message STA 1652

set patch_name $::env(PATCH_NAME)
read_engine_corners $engine_build/$patch_name.odb
foreach corner {SS FF} {
  read_spef -corner $corner $engine_build/${patch_name}_routed.spef
}
read_engine_constraints

# Worst setup at SS and hold at FF, with their paths
report_tile_timing "$patch_name extracted"
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Hold misses below the target and whether a spare buffer could take them
set hold_target 5.0
set misses [eco_hold_endpoints $hold_target]
set fixable 0
foreach {name slack} $misses {
  set pin [sta::sta_to_db_pin [get_pins $name]]
  lassign [[$pin getInst] getLocation] x y
  set room [get_property [get_pins $name] slack_max]
  set near 0
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_.*)_(buf|inv)_([0-9])$} [$inst getName] -> cluster kind index] || [[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] bx by
    if {[ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]] > 40.0} {
      continue
    }
    if {$kind eq "buf"} {
      set near 1
    } else {
      dict incr free $cluster
      if {[dict get $free $cluster] == 2} {
        set near 1
      }
    }
  }
  set verdict [expr {$near && $room >= 40.0 ? "a spare buffer or inverter pair can take it" : ($near ? "setup too short" : "no free spare buffer or inverter pair within 40 um")}]
  if {$near && $room >= 40.0} {
    incr fixable
  }
  puts [format "patch timing: %s hold %.1f ps, setup %.1f ps, %s" $name $slack $room $verdict]
}
puts [format "patch timing: %s setup %.1f ps at SS, hold %.1f ps at FF, %d pins below %.0f ps, %d of them fixable" \
  $patch_name $setup $hold [expr {[llength $misses] / 2}] $hold_target $fixable]
set file [open $engine_build/${patch_name}_timing.txt w]
puts $file "$setup $hold [expr {[llength $misses] / 2}] $fixable"
close $file

# Spares used and left by cluster: a used spare drives a net, a spare left
# keeps every input on its cluster's tie net and its output open
set clusters {}
set wrong {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_(flop|nand2|nor2|aoi21|oai21|aoi22|oai22|inv|buf)_[0-9]$} $name -> cluster]} {
    continue
  }
  set output [$inst findITerm [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]]
  if {[$output getNet] ne "NULL"} {
    dict incr clusters $cluster,used
    continue
  }
  dict incr clusters $cluster,left
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
      lappend wrong "$name/[[$iterm getMTerm] getName]"
    }
  }
}
set used 0
set left 0
foreach cluster [lsort -unique [lmap key [dict keys $clusters] {lindex [split $key ,] 0}]] {
  set cluster_used [expr {[dict exists $clusters $cluster,used] ? [dict get $clusters $cluster,used] : 0}]
  set cluster_left [expr {[dict exists $clusters $cluster,left] ? [dict get $clusters $cluster,left] : 0}]
  incr used $cluster_used
  incr left $cluster_left
  puts [format "patch spares: %-16s %2d used, %2d left" $cluster $cluster_used $cluster_left]
}
puts "patch spares: $used used, $left left, [llength $wrong] left spare inputs off their tie net"
if {[llength $wrong] > 0} {
  error "patch spares: spare inputs off their tie net: [lrange $wrong 0 9]"
}
