# Engine database with a turned tile, a stray weight port, a stray turn-around flop and two damaged spare cells

read_db $::env(TARGETS_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Turn u_tile_r1_c3 to R0 in its place
set tile [$block findInst u_tile_r1_c3]
set box [$tile getBBox]
set corner [list [$box xMin] [$box yMin]]
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation {*}$corner
$tile setPlacementStatus $status
puts "fault: u_tile_r1_c3 is now [$tile getOrient] at [expr {[lindex $corner 0] / double($dbu)}] [expr {[lindex $corner 1] / double($dbu)}] um"
lappend faults u_tile_r1_c3

# Move the first data port of tile 9 (row 1, column 1) into the channel west of its tile
set data_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {wgt_data\[*} [$bterm getName]]} {
    incr data_ports
  }
}
set port "wgt_data\[[expr {9 * $data_ports / 16}]\]"
set bterm [$block findBTerm $port]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
lassign [list [$box yMin] [$box yMax]] y0 y1
set x0 [expr {[[[$block findInst u_tile_r1_c1] getBBox] xMin] - round(6.0 * $dbu)}]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 $y0 [expr {$x0 + $width}] $y1
$bpin setPlacementStatus PLACED
puts "fault: moved $port to x [expr {($x0 + $width / 2.0) / $dbu}] um, west of u_tile_r1_c1"
lappend faults $port

# Move scan_turn_r0_2 into the channel west of column 7
set flop [$block findInst scan_turn_r0_2]
set x [expr {[[[$block findInst u_tile_r0_c7] getBBox] xMin] - round(6.0 * $dbu)}]
$flop setLocation $x [[$flop getBBox] yMin]
puts "fault: moved scan_turn_r0_2 to x [expr {$x / double($dbu)}] um, west of u_tile_r0_c7"
lappend faults scan_turn_r0_2

# Move the first spare NAND2 into the channel west of column 2
set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "fault: the engine has no spare NAND2"
}
set tile_box [[$block findInst u_tile_r0_c2] getBBox]
set x [expr {[$tile_box xMin] - round(6.0 * $dbu)}]
$spare setLocation $x [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
puts "fault: moved [$spare getName] to x [expr {$x / double($dbu)}] um, west of u_tile_r0_c2"
lappend faults [$spare getName]

# Free the first spare NOR2 and take one input off its tie cell
set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_*_nor2_* [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "fault: the engine has no spare NOR2"
}
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect
puts "fault: [$spare getName] is no longer dont_touch and its A input is open"
lappend faults [$spare getName]

# Write the damaged copy and the names that the check must report
write_db $::env(TARGETS_DAMAGED)
set out [open $::env(TARGETS_DAMAGED).faults w]
puts $out [join $faults "\n"]
close $out
