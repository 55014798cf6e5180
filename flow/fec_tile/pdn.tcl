# Tile grid: M1 and M2 rails, M5 straps tied by an M4 and M5 ring, with M5 as the VDD and VSS pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The top joins the tile from above on the M5 straps, so they are the block's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Horizontal M4 straps would run parallel to the rails and block their vias to M5 (PDN-0179),
# so M4 carries only the ring's north and south sides, in the core margin outside the rows.
add_pdn_ring -grid tile -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap centres on M5 tracks (0.012 + 0.048n um), a pair every 83 tracks. Ten pairs span the core with the
# last one about 1.4 um from the east edge. At 112 tracks the rails ran 5.2 um past the last strap, and the
# static drop there (0.34% on VDD, 0.40% on VSS) broke the tile's 0.3% share.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 3.984 -offset 0.324 \
    -extend_to_core_ring

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}
