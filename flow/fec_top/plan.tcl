# Floorplan figures of fec_top in um, read by the flow scripts and by scripts/bumps.py

namespace eval plan {
  # Die outline
  # W = 4H with a south-east notch of W/6 by 0.4H for the PHY clock block. H = 150 um would fit the 80 um tiles
  # between bump rows but leave about 2,500 horizontal tracks for the 2,050 deinterleave wires, so H is the next
  # multiple of the bump pitch. The notch edge is W/6 rounded to the common M3 and M5 track grid (0.144 um).
  variable die_width 800.0
  variable die_height 200.0
  variable notch_x 666.72
  variable notch_y 80.0

  # Tile row
  # Tile t is centred on bump column 3 + t (x = 175 + 50t), so every tile sees the same bump and strap pattern.
  variable tile_count 8
  variable tile_first_centre 175.0
  variable tile_pitch 50.0
  variable tile_y 50.0
  variable tile_grid 0.144
  variable channel_max 10.0

  # Bumps
  variable bump_pitch 50.0
  variable bump_offset 25.0
  variable bump_size 16.0

  # Top straps of the mesh
  # Both nets get a 1.6 um strap every 6.25 um, so each net covers 25.6% of M8 and of M9, and a 16 um bump
  # footprint crosses two or three straps of its own net.
  variable mesh_width 1.6
  variable mesh_pitch 6.25
  variable mesh_power_offset 4.685
  variable mesh_ground_offset 1.56
}
