# Power domains and tile isolation of fec_top

create_power_domain PD_TOP -elements {.}
create_power_domain PD_TILE -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Tile outputs
# The clamp bank in the top drives every tile output to 0 while the sequencer's clamp is high. The sequencer
# keeps one copy of its clamp register for each tile (clamp[t]), all holding the same bit. This strategy names
# the copy of tile 0, and fec_top.upf gives every other tile its own. scan_mode also opens these clamps.
set_isolation iso_tile_outputs -domain PD_TILE -applies_to outputs -clamp_value 0 -isolation_signal {clamp[0]} \
  -isolation_sense high -location parent
