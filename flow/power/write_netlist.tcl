# Tile netlist for simulation

read_db $::env(POWER_DB)
puts "power: read $::env(POWER_DB), [llength [[ord::get_db_block] getInsts]] instances"

# Leave out the cells that have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
puts "power: wrote $::env(POWER_NETLIST)"
