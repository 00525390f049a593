# sme_engine turn-around branch clock, stage by stage
#
# Prints the clock arrival at every pin of the scan turn-around branch, from
# the input of the column 7 tap to the turn-around flops, beside the column 7
# tile clock pins, and the wire capacitance of each net of the branch. With
# TURN_STAGE=cts it reads the clock tree database on the tree's own wire
# estimate (clock_plan.tcl); with TURN_STAGE=final it reads the final
# database on its extraction. Setting the two reports side by side shows
# which stages moved between the tree's estimate and the routed layout.
# Arrivals are the mean of early and late at SS and FF with the SDC's
# derate, as the tree balanced them. The script only reads.

source [file join [file dirname [info script]] timing.tcl]

set stage $::env(TURN_STAGE)
if {$stage eq "cts"} {
  read_engine_corners $engine_build/4_cts.odb
  # the tree's clock wire estimate and its procedures
  source [file join [file dirname [info script]] clock_plan.tcl]
  estimate_parasitics -placement
} elseif {$stage eq "final"} {
  read_engine_corners $engine_build/final.odb
  # inner nodes of the padded tap nets are named like pins (see final.tcl)
  suppress_message STA 1652
  foreach corner {SS FF} {
    read_spef -corner $corner $engine_build/final.spef
  }
} else {
  error "turn clock: unknown stage $stage"
}
read_engine_constraints
set block [ord::get_db_block]

# Input pins of a net, as instance terminals
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Wire capacitance of a net at SS in fF
proc wire_capacitance {name} {
  set net [get_nets $name]
  if {[llength $net] != 1} {
    error "turn clock: no net $name in the timer"
  }
  return [expr {[$net wire_capacitance [sta::find_scene SS] max] * 1e15}]
}

proc print_pin {pin} {
  set line [format "%-36s" $pin]
  foreach corner {SS FF} {
    append line [format " %s %7.1f" $corner [pin_arrival $pin $corner]]
  }
  puts "turn clock: pin $line"
}

proc print_net {net} {
  set name [$net getName]
  puts [format "turn clock: net %-28s %d loads, wire %.2f fF at SS" $name \
    [llength [net_loads $net]] [wire_capacitance $name]]
}

# The tap and the tile clock pins that it drives
set tap [$block findInst clock_tap_c7]
if {$tap eq "NULL"} {
  error "turn clock: no clock_tap_c7"
}
print_net [[$tap findITerm A] getNet]
print_pin clock_tap_c7/A
print_pin clock_tap_c7/Y
print_net [[$tap findITerm Y] getNet]
foreach iterm [net_loads [[$tap findITerm Y] getNet]] {
  print_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The branch: clock_turn and the padding buffers behind it, one load a net,
# up to the net of the row buffers
set inst [$block findInst clock_turn]
if {$inst eq "NULL"} {
  error "turn clock: no clock_turn"
}
set rows {}
while {1} {
  print_pin [$inst getName]/A
  print_pin [$inst getName]/Y
  set net [[$inst findITerm Y] getNet]
  print_net $net
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    set rows $loads
    break
  }
  set inst [[lindex $loads 0] getInst]
}

# Row buffers and their flops
set flops 0
foreach iterm $rows {
  set row [$iterm getInst]
  if {![string match clock_turn_r* [$row getName]]} {
    error "turn clock: [$row getName] is not a row buffer"
  }
  print_pin [$row getName]/A
  print_pin [$row getName]/Y
  set net [[$row findITerm Y] getNet]
  print_net $net
  foreach load [net_loads $net] {
    print_pin [[$load getInst] getName]/[[$load getMTerm] getName]
    incr flops
  }
}
if {$flops != 8} {
  error "turn clock: $flops turn-around flops on the row buffers, expected 8"
}
report_engine_clock "turn clock $stage"
