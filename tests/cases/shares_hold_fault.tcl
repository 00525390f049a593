# Damage a copy for the hold buffer share check

# Put a chain of BUFx2 cells named as ECO hold buffers behind each ECO hold
# buffer, with as many in each chain as makes the added cells alone 10% of
# the cell area, so that a check that counts them fails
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
  if {[regexp {^hold_eco[0-9]+$} [$inst getName]]} {
    lappend originals $inst
  }
}
if {[llength $originals] == 0} {
  error "fault: the engine has no ECO hold buffer"
}
set chain [expr {int(ceil(0.1 * $area / (0.9 * $buffer_area * [llength $originals])))}]
puts "fault: [llength $originals] ECO hold buffers, $chain more behind each, in [format %.1f $area] um2 of cells"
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
    set buffer [odb::dbInst_create $block $master hold_eco$index]
    set out [odb::dbNet_create $block hold_eco_fault_net$index]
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
write_db $::env(SHARES_DATABASE)
