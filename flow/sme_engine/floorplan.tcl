# sme_engine floorplan

source [file join [file dirname [info script]] views.tcl]

read_platform_lefs
read_lef $tile_views/sme_tile.lef
read_engine_libraries
read_verilog $engine_build/1_synth.v
link_design sme_engine
read_sdc $::env(PROJECT_ROOT)/constraints/sme_engine_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Round a length to a grid, up or down
proc grid_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc grid_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Find the site and the tiles
set site_name asap7sc7p5t
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r([01])_c([0-7])$} [$inst getName] -> row column]} {
    dict set tiles $row $column $inst
  }
}
if {[llength [dict keys $tiles]] != 2 || [dict size [dict get $tiles 0]] != 8 || [dict size [dict get $tiles 1]] != 8} {
  error "floorplan: expected tiles u_tile_r0_c0 to u_tile_r1_c7"
}
set tile_master [[dict get $tiles 0 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
puts "floorplan: tile [$tile_master getName] is $tile_width x $tile_height um"

# Channel and column widths
# Round the column pitch down to a multiple of the site width and the M5 track pitch, so every channel stays at 12 um or less and place_macro shifts every tile alike when it puts the tile pins on track.
set control_width [grid_up 25.0 $site_width]
set site_dbu [$site getWidth]
set track_dbu [[[ord::get_db_tech] findLayer M5] getPitch]
set pitch_grid [microns [expr {$site_dbu * $track_dbu / [gcd $site_dbu $track_dbu]}]]
set column_pitch [grid_down [expr {$tile_width + 12.0}] $pitch_grid]
set channel_width [expr {$column_pitch - $tile_width}]
set east_width [grid_down 12.0 $site_width]
set middle_height [grid_down 12.0 $row_height]

# Leave rows between each tile row and its outer edge for the weight port buffers.
set buffer_strip [expr {8 * $row_height}]

# Core and die
set margin [expr {4 * $row_height}]
set core_width [expr {$control_width + 8 * $tile_width + 7 * $channel_width + $east_width}]
set core_width [grid_up $core_width $site_width]
set core_height [grid_up [expr {2 * $tile_height + $middle_height + 2 * $buffer_strip}] $row_height]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 $core_width $core_height]
puts [format "floorplan: control column %.3f um, channels %.3f um, middle channel %.3f um, east end %.3f um" \
  $control_width $channel_width $middle_height $east_width]

# Place the tiles
# Row 1 is mirrored about the x axis, so its weight pins face south and its clock pins face the middle channel.
for {set column 0} {$column < 8} {incr column} {
  set x [expr {$core_x0 + $control_width + $column * $column_pitch}]
  set north [dict get $tiles 0 $column]
  set south [dict get $tiles 1 $column]
  place_macro -macro_name [$north getName] -location [list $x [expr {$core_y1 - $buffer_strip - $tile_height}]] -orientation R0
  place_macro -macro_name [$south getName] -location [list $x [expr {$core_y0 + $buffer_strip}]] -orientation MX
}

# Check the channels as placed
for {set row 0} {$row < 2} {incr row} {
  for {set column 1} {$column < 8} {incr column} {
    set west_box [[dict get $tiles $row [expr {$column - 1}]] getBBox]
    set east_box [[dict get $tiles $row $column] getBBox]
    set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {$gap > 12.0 || $gap < 0} {
      error "floorplan: channel west of u_tile_r${row}_c${column} is $gap um"
    }
  }
}

# Cut rows under the tiles and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

write_db_atomic $engine_build/2_floorplan.odb
