# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is an M2 wire. Trees are routed on M4 and M5, so they are
# estimated on M5 (19 ohm/um), which keeps the tree builder from over-buffering.
set_wire_rc -clock -layer M5
