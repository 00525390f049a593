# Power breakdown netlist

source [file join [file dirname [info script]] rules.tcl]

proc fail {text} {
  puts "power: FAIL $text"
  exit 1
}

# Check the sign-off folder
if {![info exists ::env(POWER_FOLDER)] || ![info exists ::env(POWER_CELLS)]} {
  fail "set POWER_FOLDER to a sign-off folder and POWER_CELLS to the output table"
}
set folder $::env(POWER_FOLDER)
set output $::env(POWER_CELLS)
foreach input {layout/final.odb power/power.tcl power/ports.sdc parasitics/TT.spef activity/activity.tcl} {
  if {![file readable $folder/$input]} {
    fail "cannot read $folder/$input"
  }
}

# Take the Liberty list from the sign-off power script
set script [open $folder/power/power.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
  fail "$folder/power/power.tcl names no Liberty list"
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read the Liberty $library"
  }
}

# Read the layout with the Liberty of sign-off
# The kit's Liberty has timing groups on output pins, and the timer warns
# once for each of them.
suppress_message STA 1212
puts "power: reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}
puts "power: reading $folder/layout/final.odb"
read_db $folder/layout/final.odb
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $level_rules $design]} {
  fail "no groups are set for the design $design"
}
set rules [dict get $level_rules $design]
set dbu [$block getDbUnitsPerMicron]

# Name as the power table writes it
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Label of the first rule whose pattern matches a name
proc match_rule {rules name} {
  foreach {pattern label} $rules {
    if {[regexp -- $pattern $name]} {
      return $label
    }
  }
  return ""
}

# Connected signal pins of an instance in one direction
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Driving pin of a net, empty when a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Sort the instances into kinds
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set kind physical
  } elseif {[string match ICG* $master_name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {$inputs == 1 && $outputs == 1} {
    set kind repeater
  } else {
    set kind logic
  }
  set kind_of($inst) $kind
  set name_of($inst) [plain [$inst getName]]
  set inst_of($name_of($inst)) $inst
  dict incr counts $kind
}
puts "power: $design has [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }] instances"

# Find the clock ports by walking back from every clock pin
set queue {}
foreach inst [$block getInsts] {
  if {$kind_of($inst) in {flop gate macro}} {
    foreach iterm [signal_pins $inst INPUT] {
      if {[$iterm getSigType] eq "CLOCK"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
set clock_ports {}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set net [lindex $queue $head]
  if {[info exists clock_seen($net)]} {
    continue
  }
  set clock_seen($net) 1
  set driver [net_driver $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      dict set clock_ports [$bterm getName] $net
    }
    continue
  }
  set inst [$driver getInst]
  if {$kind_of($inst) eq "repeater"} {
    lappend queue [[lindex [signal_pins $inst INPUT] 0] getNet]
  } elseif {$kind_of($inst) eq "gate"} {
    lappend queue [[$inst findITerm CLK] getNet]
  }
}
if {[dict size $clock_ports] == 0} {
  fail "$design has no clock port"
}

# Walk each clock forward and name the branch of every clock cell
# A clock gate starts the branch of the registers it clocks, and a few
# named buffers start branches of their own. Repeaters reached here are
# clock cells, dummy loads with an open output among them.
set branch_rules [dict get $rules branches]
set cell_rules [dict get $rules cells]
set sinks {}
set logic_loads 0
array set dummy {}
dict for {port net} $clock_ports {
  set label [match_rule [dict get $rules clocks] $port]
  if {$label eq ""} {
    fail "the clock port $port has no branch name"
  }
  set queue [list [list $net $label]]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] net label
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      switch $kind_of($inst) {
        repeater {
          set kind_of($inst) clock
          set name $name_of($inst)
          set cell_label $label
          set start [match_rule $branch_rules $name]
          if {$start ne ""} {
            set label_below $start
            set cell_label $start
          } else {
            set label_below $label
          }
          set own [match_rule $cell_rules $name]
          if {$own ne ""} {
            set cell_label $own
          }
          set branch_of($inst) $cell_label
          set outputs [signal_pins $inst OUTPUT]
          if {[llength $outputs] == 0} {
            set dummy($inst) 1
          }
          foreach out $outputs {
            lappend queue [list [$out getNet] $label_below]
          }
        }
        gate {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          set group [match_rule [dict get $rules gates] $name_of($inst)]
          if {$group eq ""} {
            fail "the clock gate $name_of($inst) matches no group"
          }
          set branch_of($inst) $group
          lappend queue [list [[$inst findITerm GCLK] getNet] $group]
        }
        flop -
        macro {
          if {[$iterm getSigType] eq "CLOCK"} {
            dict incr sinks $label
            set sink_branch($inst) $label
          }
        }
        clock {
        }
        default {
          incr logic_loads
        }
      }
    }
  }
}
set clock_cells [llength [array names branch_of]]
puts "power: clock ports [dict keys $clock_ports], $clock_cells clock cells and gates, [array size dummy] of them dummy loads, [tcl::mathop::+ {*}[dict values $sinks]] clock sinks"
if {$logic_loads > 0} {
  fail "a clock net drives $logic_loads logic pins"
}

# Name the register group of every flop
# A spare flop whose output drives a net was put to use by a patch, and
# belongs to the group of that net's name.
set register_rules [dict get $rules registers]
set spare_rules [dict get $rules spares]
set used_spares 0
foreach inst [$block getInsts] {
  if {$kind_of($inst) ne "flop"} {
    continue
  }
  set group [match_rule $register_rules $name_of($inst)]
  set outputs [signal_pins $inst OUTPUT]
  if {[match_rule $spare_rules $name_of($inst)] ne "" && [llength $outputs] > 0} {
    set net [plain [[[lindex $outputs 0] getNet] getName]]
    set group [match_rule [dict get $rules patched] $net]
    if {$group eq ""} {
      fail "the used spare flop $name_of($inst) drives $net, which matches no group"
    }
    incr used_spares
  }
  if {$group eq ""} {
    fail "the flop $name_of($inst) matches no register group"
  }
  set group_of($inst) $group
}
puts "power: $used_spares spare flops in use"

# Cone seeds of each group
# Data pins seed their register's group, the enable of a clock gate seeds
# the group it clocks, scan inputs and enables seed the scan cone, and
# block inputs and output ports seed the group of their name. An unused
# spare flop seeds no cone, because its data pin is tied low.
set seeds {}
foreach inst [$block getInsts] {
  switch $kind_of($inst) {
    flop {
      set spare [expr {$group_of($inst) eq [match_rule $spare_rules $name_of($inst)]}]
      foreach iterm [signal_pins $inst INPUT] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SI SE}} {
          dict lappend seeds scan $iterm
        } elseif {[$iterm getSigType] ne "CLOCK" && !$spare} {
          dict lappend seeds $group_of($inst) $iterm
        }
      }
    }
    gate {
      dict lappend seeds $branch_of($inst) [$inst findITerm ENA]
      dict lappend seeds scan [$inst findITerm SE]
    }
    macro {
      foreach iterm [signal_pins $inst INPUT] {
        if {[$iterm getSigType] eq "CLOCK"} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set group [match_rule [dict get $rules pins] $pin]
        if {$group eq ""} {
          fail "the block pin $name_of($inst)/$pin matches no group"
        }
        dict lappend seeds $group $iterm
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set group [match_rule [dict get $rules ports] [$bterm getName]]
  if {$group eq ""} {
    fail "the output port [$bterm getName] matches no group"
  }
  dict lappend seeds $group $bterm
}

# Walk each group's cone back to registers, blocks, clock cells and ports
foreach {group group_seeds} $seeds {
  array unset seen
  set queue [lmap seed $group_seeds {$seed getNet}]
  set reached 0
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set net [lindex $queue $head]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {$kind_of($inst) ni {logic repeater}} {
      continue
    }
    lappend cones($inst) $group
    incr reached
    foreach iterm [signal_pins $inst INPUT] {
      lappend queue [$iterm getNet]
    }
  }
  puts "power: cone of $group has $reached cells from [llength $group_seeds] pins"
}

# Give each logic cell one line
# A cell in the cones of two or more groups is shared. The scan cone only
# holds cells that lie in no functional cone.
foreach inst [$block getInsts] {
  set kind $kind_of($inst)
  set cones_text -
  switch $kind {
    flop {
      set unit $group_of($inst)
      set part registers
    }
    gate -
    clock {
      set unit $branch_of($inst)
      set part [expr {[info exists dummy($inst)] ? "dummy load" : "clock"}]
    }
    macro {
      set unit [$inst getName]
      set part block
    }
    physical {
      set unit physical
      set part physical
    }
    default {
      set kind logic
      set groups {}
      if {[info exists cones($inst)]} {
        set groups [lsort -unique [lsearch -all -inline -not -exact $cones($inst) scan]]
      }
      if {[llength $groups] == 1} {
        set unit [lindex $groups 0]
        set part cone
      } elseif {[llength $groups] > 1} {
        set unit shared
        set part cone
        set cones_text [join $groups +]
      } elseif {[info exists cones($inst)]} {
        set unit scan
        set part cone
      } elseif {[match_rule $spare_rules $name_of($inst)] ne ""} {
        set unit [match_rule $spare_rules $name_of($inst)]
        set part unused
      } else {
        set unit "no cone"
        set part unused
      }
    }
  }
  set kind_of($inst) $kind
  set line_of($inst) [list $unit $part $cones_text]
}

# Read parasitics, port loads and activity as sign-off did
set divider [lindex [exec grep -m1 DIVIDER $folder/parasitics/TT.spef] 1]
puts "power: reading $folder/parasitics/TT.spef"
sta::set_path_divider $divider
read_spef $folder/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/power/ports.sdc
puts "power: reading $folder/activity/activity.tcl"
namespace eval ::so {}
source $folder/activity/activity.tcl
set scene [sta::cmd_scene]

# Power of each flop as signed off, and its pin activities
set flops {}
set scan_pins {}
set held_pins {}
foreach sta_inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $sta_inst]]
  if {![info exists inst_of($name)]} {
    fail "the timer's instance $name is not in the database"
  }
  set inst $inst_of($name)
  if {$kind_of($inst) ne "flop"} {
    continue
  }
  if {[info exists signed($inst)]} {
    fail "two of the timer's instances are named $name"
  }
  lappend flops $sta_inst $inst
  set signed($inst) [sta::instance_power $sta_inst $scene]
  set clock_activity($inst) 0.0
  set output_activity($inst) 0.0
  foreach pin [get_pins -of_objects $sta_inst] {
    lassign [get_property $pin activity] activity duty
    if {[get_property $pin is_register_clock]} {
      set clock_activity($inst) $activity
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set output_activity($inst) $activity
    }
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_pins $pin $duty
    } else {
      lappend held_pins $pin $duty
    }
  }
}
foreach inst [$block getInsts] {
  if {$kind_of($inst) eq "flop" && ![info exists signed($inst)]} {
    fail "the timer has no flop named $name_of($inst)"
  }
}
puts "power: [expr {[llength $flops] / 2}] flops read"

# Hold the flops' scan inputs at their duty and recompute, then hold their
# other data pins and outputs too. What is left of a flop's internal power
# is what its clock pin costs. The activities are all read before the first
# is set, because each read after a change propagates the activity of the
# whole design again.
foreach {pin duty} $scan_pins {
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach {sta_inst inst} $flops {
  set scan_held($inst) [sta::instance_power $sta_inst $scene]
}
puts "power: [expr {[llength $scan_pins] / 2}] scan inputs held"
foreach {pin duty} $held_pins {
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach {sta_inst inst} $flops {
  set quiet($inst) [sta::instance_power $sta_inst $scene]
}
puts "power: [expr {[llength $held_pins] / 2}] other flop pins held"

# Write one line for each instance
set table [open $output.part w]
puts $table [join {instance master area_um2 kind unit part cones branch clock_activity output_activity internal_w switching_w leakage_w scan_held_internal_w quiet_internal_w quiet_switching_w} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set fields [list $name_of($inst) [$master getName] [format %.6f $area] $kind_of($inst) {*}$line_of($inst)]
  if {[info exists branch_of($inst)]} {
    lappend fields $branch_of($inst)
  } elseif {[info exists sink_branch($inst)]} {
    lappend fields $sink_branch($inst)
  } else {
    lappend fields -
  }
  if {$kind_of($inst) eq "flop"} {
    lassign $signed($inst) internal switching leakage
    lassign $quiet($inst) quiet_internal quiet_switching
    lappend fields $clock_activity($inst) $output_activity($inst) $internal $switching $leakage \
      [lindex $scan_held($inst) 0] $quiet_internal $quiet_switching
  } else {
    lappend fields - - - - - - - -
  }
  puts $table [join $fields \t]
}
close $table
file rename -force $output.part $output
puts "power: wrote $output"
