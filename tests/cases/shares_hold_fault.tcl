# Damage a copy for the hold buffer share check

# Put a second BUFx2 behind each ECO hold buffer, past the 8% limit
read_db $::env(SHARES_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_R]
set originals {}
foreach inst [$block getInsts] {
  if {[regexp {^hold_eco[0-9]+$} [$inst getName]]} {
    lappend originals $inst
  }
}
set added 0
foreach inst $originals {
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
puts "fault: added $added hold buffers"
write_db $::env(SHARES_DATABASE)
