# Final netlist of one level

set database $::env(NETLIST_DATABASE)
set output $::env(NETLIST_OUTPUT)
read_db $database
set block [ord::get_db_block]
puts "netlist: [$block getName] from $database"

# physical only masters
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}

# count what stays
set kept 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  incr kept
  if {[$master isBlock]} {
    dict lappend blocks [$master getName] [$inst getName]
  }
}

# Stop an engine netlist without its 16 tiles
if {[info exists ::env(NETLIST_TILES)]} {
  set tiles [expr {[dict exists $blocks sme_tile] ? [llength [dict get $blocks sme_tile]] : 0}]
  if {$tiles != $::env(NETLIST_TILES)} {
    error "netlist: $tiles sme_tile instances, expected $::env(NETLIST_TILES)"
  }
  puts "netlist: $tiles sme_tile instances"
}

write_verilog -remove_cells $physical $output.tmp
file rename -force $output.tmp $output
puts "netlist: $kept instances written to $output, [llength $physical] physical masters left out"
