# Power grid of fec_top: VDD and VSS for the top, VDD_FEC and VSS over the tile row

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
# The tiles' own VDD pins go on the switched VDD_FEC, every other VDD pin on VDD. The first rule that matches
# a pin wins, so the tile rule comes first.
add_global_connection -net VDD_FEC -inst_pattern {^u_tile[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Tile row domain
# The region spans the tile row with its channels, out to the rows cut by the tile halo.
set west [expr { 1e9 }]
set east 0
set north 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set west [expr { min($west, [$box xMin] / double($dbu)) }]
    set east [expr { max($east, [$box xMax] / double($dbu)) }]
    set north [expr { max($north, [$box yMax] / double($dbu)) }]
  }
}
set row_x0 [expr { $west - $::env(MACRO_ROWS_HALO_X) }]
set row_x1 [expr { $east + $::env(MACRO_ROWS_HALO_X) }]
set row_y0 $plan::tile_y
set row_y1 $north
set region [odb::dbRegion_create $block TILE_ROW]
odb::dbBox_create $region [expr { round($row_x0 * $dbu) }] [expr { round($row_y0 * $dbu) }] \
  [expr { round($row_x1 * $dbu) }] [expr { round($row_y1 * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $row_x0 * $dbu && [$box xMin] < $row_x1 * $dbu && [$box yMax] > $row_y0 * $dbu \
    && [$box yMin] < $row_y1 * $dbu } {
    utl::error FLW 401 "row [$row getName] lies in the tile row region"
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name TILE_ROW -region TILE_ROW -power VDD_FEC -ground VSS

# Mesh offsets
# pdngen counts a strap's offset to its centre from the grid's own origin: the core corner for the top grid,
# the region corner for the tile row. Both give the same die positions, so the VSS straps of the two grids
# line up and can be joined. The supply strap follows each VSS strap at the spacing that puts it on its own
# mesh position.
proc mesh_offset {position origin} {
  set pitch $::plan::mesh_pitch
  return [format %.3f [expr { fmod(fmod($position - $origin, $pitch) + $pitch, $pitch) }]]
}
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
# Mesh straps are 1.92 um wide, not the 1.6 um of plan.tcl, since at 1.6 um the static drop on VDD and VDD_FEC
# was over its limit. They keep their centres, so the bump feed points stay on them. The deck allows up to 2 um
# on M8 and M9 (M8.W.5).
set width 1.92
set pitch $plan::mesh_pitch
set spacing [format %.3f [expr { $plan::mesh_power_offset - $plan::mesh_ground_offset - $width }]]

# Top grid
# Rails on M1 and M2, thin M5 straps up to the mesh, and the M8 and M9 mesh. The M5 to M8 stacks are kept two
# cuts tall so that their M6 pads leave most M6 tracks under a strap to the crossing signals.
# The M5 straps are 0.216 um wide, the next width the kit allows after 0.12 um, so that each stack holds two
# columns of cuts instead of one. The pads grow only along the M6 tracks, so no more tracks are lost. A third
# column would fit, but its middle V6 cut touches neither edge of the M7 pad, which the kit's deck flags
# (V6.M7.AUX.2). The M2 to M5 vias are held at three columns to keep their M3 pads narrow.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 5.184 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -starts_with GROUND \
  -offset [mesh_offset $plan::mesh_ground_offset $core_y]
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -starts_with GROUND \
  -offset [mesh_offset $plan::mesh_ground_offset $core_x]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5} -max_columns 3
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile row grid
define_pdn_grid -name tile_row -voltage_domains TILE_ROW
add_pdn_stripe -grid tile_row -layer M8 -width $width -spacing $spacing -pitch $pitch -starts_with GROUND \
  -offset [mesh_offset $plan::mesh_ground_offset $row_y0]
add_pdn_stripe -grid tile_row -layer M9 -width $width -spacing $spacing -pitch $pitch -starts_with GROUND \
  -offset [mesh_offset $plan::mesh_ground_offset $row_x0]
add_pdn_connect -grid tile_row -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The mesh joins each tile's M5 supply straps through stacked vias under every M8 strap. The tile's straps are
# 0.12 um wide and take one column of cuts, so the stacks are four rows tall. Their M6 pads (0.288 um) stay
# under the deck's maximum M6 width of 0.64 um, and they block about six of the 1,250 M6 tracks over the tiles
# under each strap, where the signals crossing the tiles on M6 need fewer than 30.
define_pdn_grid -name tiles -macro -cells fec_tile -voltage_domains TILE_ROW -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
