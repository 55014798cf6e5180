# Tile placement of fec_top: u_tile0 to u_tile7 in one row, west to east

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles by name
set tiles {}
for { set tile 0 } { $tile < $plan::tile_count } { incr tile } {
  set inst [$block findInst u_tile$tile]
  if { $inst == "NULL" } {
    utl::error FLW 201 "fec_top has no instance u_tile$tile"
  }
  set master [$inst getMaster]
  if { [$master getName] != "fec_tile" || ![$master isBlock] } {
    utl::error FLW 202 "u_tile$tile is a [$master getName], not the fec_tile block"
  }
  lappend tiles $inst
}
set tile_width [expr { [$master getWidth] / double($dbu) }]
set tile_height [expr { [$master getHeight] / double($dbu) }]

# Tile origins go on the 0.144 um grid common to M3 and M5, so the tile pins stay on the top tracks. The
# pitch is the whole number of grid steps nearest 50 um that keeps the channels within their limit, and the
# row is centred on the bump columns, so no tile is off its column by more than about a grid step.
set grid $plan::tile_grid
set pitch_steps [expr { min(round($plan::tile_pitch / $grid), \
  int(floor(($plan::channel_max + $tile_width) / $grid + 1e-6))) }]
set row_centre [expr { $plan::tile_first_centre + ($plan::tile_count - 1) * $plan::tile_pitch / 2.0 }]
set first_step [expr { round(($row_centre - ($plan::tile_count - 1) * $pitch_steps * $grid / 2.0 \
  - $tile_width / 2) / $grid) }]
set tile 0
foreach inst $tiles {
  set x [format %.3f [expr { ($first_step + $tile * $pitch_steps) * $grid }]]
  place_macro -macro_name [$inst getName] -location [list $x $plan::tile_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set centre [expr { $plan::tile_first_centre + $tile * $plan::tile_pitch }]
  utl::info FLW 203 "[$inst getName] at $x $plan::tile_y, centre [format %.3f [expr { $x + $tile_width / 2 }]]\
    for $centre"
  incr tile
}

# The channels carry routing only.
set channel [expr { $pitch_steps * $grid - $tile_width }]
if { $channel <= 0 } {
  utl::error FLW 204 "tiles [format %.3f $tile_width] um wide do not fit the $plan::tile_pitch um pitch"
}
if { $channel > $plan::channel_max } {
  utl::warn FLW 205 "channels of [format %.3f $channel] um exceed $plan::channel_max um"
}
utl::info FLW 206 "tile [format %.3f $tile_width] x [format %.3f $tile_height] um, channels [format %.3f $channel] um"
