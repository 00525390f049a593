# Damage a copy for the hold buffer share check

# Put a chain of BUFx2 cells named as hold buffers of one kind behind each
# hold buffer of that kind, with as many in each chain as makes the added
# cells alone 10% of the cell area, so that a check that counts them fails.
# SHARES_HOLD_PREFIX names the kind: hold_eco (the engine's ECO hold
# buffers, the default) or port_hold (the tile's delay buffers ahead of its
# port buffers). With SHARES_HOLD_SPARES 1 (the default) free spare buffers
# are also put to use on hold paths.
set prefix [expr {[info exists ::env(SHARES_HOLD_PREFIX)] ? $::env(SHARES_HOLD_PREFIX) : "hold_eco"}]
set use_spares [expr {[info exists ::env(SHARES_HOLD_SPARES)] ? $::env(SHARES_HOLD_SPARES) : 1}]
if {$prefix ni {hold_eco port_hold}} {
  error "fault: unknown hold buffer kind '$prefix', expected hold_eco or port_hold"
}
read_db $::env(SHARES_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_R]
set micron [$block getDbUnitsPerMicron]
set buffer_area [expr {[$master getWidth] * [$master getHeight] / double($micron) ** 2}]
set area 0.0
set originals {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($micron) ** 2}]
  }
  if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
    lappend originals $inst
  }
}
if {[llength $originals] == 0} {
  error "fault: the database has no hold buffer named ${prefix}<number>"
}
set chain [expr {int(ceil(0.1 * $area / (0.9 * $buffer_area * [llength $originals])))}]
puts "fault: [llength $originals] $prefix buffers, $chain more behind each, in [format %.1f $area] um2 of cells"
set added 0
foreach source $originals {
  for {set link 0} {$link < $chain} {incr link} {
    set inst [expr {$link == 0 ? $source : $buffer}]
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set index [expr {900000 + $added}]
    set buffer [odb::dbInst_create $block $master $prefix$index]
    set out [odb::dbNet_create $block ${prefix}_fault_net$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "fault: added $added hold buffers"
if {!$use_spares} {
  write_db $::env(SHARES_DATABASE)
  exit 0
}

# Put free spare buffers in front of the first ECO hold buffers, as a metal
# fix delays a short path, so that the check must count them as hold buffers
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_buf_* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend spares $inst
  }
}
set used 0
foreach spare [lrange $spares 0 3] source [lrange $originals 0 3] {
  if {$spare eq "" || $source eq ""} {
    break
  }
  set input [$source findITerm A]
  set net [$input getNet]
  set tie [[$spare findITerm A] getNet]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $net
  set delayed [odb::dbNet_create $block [$spare getName]_fault_net]
  [$spare findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
  incr used
}
if {$used == 0} {
  error "fault: the engine has no free spare buffer"
}
puts "fault: $used spare buffers delay ECO hold buffers"
set out [open $::env(SHARES_DATABASE).spares w]
puts $out $used
close $out
write_db $::env(SHARES_DATABASE)
