# Scan netlist and chain table from a placed database

# Read the database named by SCAN_DATABASE, write its netlist to
# SCAN_NETLIST and one line a chain segment to SCAN_TABLE:
# head tail flops inverters, where tail is a port or INSTANCE/PIN.

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
puts "scan: read $::env(SCAN_DATABASE), [llength [$block getInsts]] instances"

# Leave the tap and fill cells out, since they have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"

# Next stop of a chain from a net: the flops whose SI it reaches, the scan
# turn-around flops whose D it reaches, the scan ends it reaches and the
# inverters on the way. Functional loads of a QN net are left out.
proc next_stop {net} {
  set flops {}
  set ends {}
  set inverters 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_turn_* [$inst getName]])} {
        lappend flops $inst
      } elseif {[[$inst getMaster] isBlock]} {
        if {[string match scan_* $pin]} {
          lappend ends [$inst getName]/$pin
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set before [llength $ends]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lassign [next_stop [$output getNet]] more_flops more_ends more_inverters
            if {[llength $more_flops] + [llength $more_ends] > 0} {
              set flops [concat $flops $more_flops]
              set ends [concat $ends $more_ends]
              incr inverters [expr {$more_inverters + [string match INV* $master]}]
            }
          }
        }
      } elseif {[drives_scan_out $inst]} {
        lappend ends [$inst getName]/$pin
      }
    }
  }
  return [list $flops $ends $inverters]
}

# True when a cell drives a scan_out port directly or through buffers
proc drives_scan_out {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$output getNet] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        if {[drives_scan_out [$iterm getInst]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Walk one chain from the net of its head to the first end that is not a flop
proc walk {head net} {
  set flops 0
  set inverters 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan: chain from $head stops without a net after $flops flops"
    }
    lassign [next_stop $net] next ends count
    incr inverters $count
    if {[llength $next] + [llength $ends] != 1} {
      error "scan: chain from $head branches or stops at [$net getName] after $flops flops"
    }
    if {[llength $next] == 0} {
      return [list [lindex $ends 0] $flops $inverters]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      error "scan: chain from $head loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    incr flops
    set net [[$flop findITerm QN] getNet]
  }
}

# Walk from every scan input port and from every tile output pin that a chain leaves by
set table [open $::env(SCAN_TABLE) w]
set heads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_(in|e_in|w_in)\[} [$bterm getName]]} {
    lappend heads [$bterm getName]
  }
}
foreach head [lsort -dictionary $heads] {
  lassign [walk $head [[$block findBTerm $head] getNet]] tail flops inverters
  puts $table "$head $tail $flops $inverters"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_(e|w)_out\[} $pin] && [$iterm getNet] ne "NULL"} {
      set head [$inst getName]/$pin

      # Follow a chain out of a tile to the next tile, the turn-around flop or the end gate
      lassign [walk $head [$iterm getNet]] tail flops inverters
      puts $table "$head $tail $flops $inverters"
    }
  }
}
close $table
puts "scan: wrote $::env(SCAN_TABLE)"

# End gates of the chains and the port each one drives
set gates [open $::env(SCAN_TABLE).gates w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  set inverters 0
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inverters
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [[$input getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    puts $gates "[$bterm getName] none none $inverters"
  } else {
    puts $gates "[$bterm getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $inverters"
  }
}
close $gates
