# sme_engine libraries and tile views

source $::env(PROJECT_ROOT)/flow/common/platform.tcl

set engine_build $::env(PROJECT_ROOT)/build/sme_engine
set tile_views $::env(TILE_VIEWS)

# Read the slow corner Liberty of the cells, and the tile's early view for
# hold and late view for setup
proc read_engine_libraries {} {
  global tile_views
  read_corner_libraries SS
  read_liberty -min $tile_views/sme_tile_ss_early.lib
  read_liberty -max $tile_views/sme_tile_ss.lib
}

# Read a stage database with its libraries and functional constraints
proc read_engine_stage {database} {
  read_db $database
  read_engine_libraries
  read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_func.sdc
  set_platform_rc
  set_platform_dont_use
}

# Add the ungrouped cells that start west of the column 0 tiles to the
# control column fence. Buffers that repair and the clock tree add join no
# group, and the detailed placer can put no ungrouped cell inside the fence.
# The reach covers the tiles' 1.08 um halo, where no row is left, and the
# tile edge, where the tree builder parks buffers that it keeps off a tile.
proc join_control_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup control_column]
  set fence_east [[lindex [[$group getRegion] getBoundaries] 0] xMax]
  set fence_east [expr {$fence_east + round(1.08 * [$block getDbUnitsPerMicron])}]
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[[$inst getBBox] xMin] <= $fence_east} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fence: $joined cells join the control column"
}
