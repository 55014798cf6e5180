# Setup repair at the slow corner on placement parasitics, ahead of the clock tree

# Tile clock gates at their tiles' clock pins
# The placer left each gate up to 94 um from its tile's clock pin (run top-r5), and the ICGx2 then drove that
# wire with 210 ps of slew into the tile's own tree. Each gate goes just south of its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for { set tile 0 } { $tile < 8 } { incr tile } {
  set gate [$block findInst u_tile_clk_gate$tile.u_icg]
  set tile_instance [$block findInst u_tile$tile]
  if { $gate == "NULL" || $tile_instance == "NULL" } {
    utl::error FLW 730 "tile $tile has no clock gate u_tile_clk_gate$tile.u_icg or no instance u_tile$tile"
  }
  set pin_box [[$tile_instance findITerm clk] getBBox]
  $gate setLocation [$pin_box xMin] [expr { [$pin_box yMin] - 3 * $dbu }]
}
detailed_placement

# Hold waits for the tree, since clocks are still ideal here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement -verbose

# Buffers from the repair join the supply nets
global_connect
