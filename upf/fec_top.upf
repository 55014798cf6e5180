# Power intent of fec_top (UPF 2.0)

upf_version 2.0
set_design_top fec_top

# Domains and isolation
# OpenROAD models only these commands, so they sit in a file of their own that make top-upf reads back.
load_upf upf/fec_top_domains.upf

# Supplies
create_supply_port VDD
create_supply_port VDD_FEC
create_supply_port VSS

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_FEC -domain PD_TILE
create_supply_net VSS -domain PD_TILE -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_FEC -ports VDD_FEC
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_FEC -primary_ground_net VSS

# Isolation supply
# The clamps are gates of the top, so they run on the always-on rail.
set_isolation iso_tile_outputs -domain PD_TILE -update -isolation_power_net VDD -isolation_ground_net VSS

# Each tile's outputs close on its own copy of the clamp register
set_isolation iso_tile1_outputs -domain PD_TILE -elements {u_tile1} -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp[1]} -isolation_sense high -location parent -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation iso_tile2_outputs -domain PD_TILE -elements {u_tile2} -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp[2]} -isolation_sense high -location parent -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation iso_tile3_outputs -domain PD_TILE -elements {u_tile3} -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp[3]} -isolation_sense high -location parent -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation iso_tile4_outputs -domain PD_TILE -elements {u_tile4} -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp[4]} -isolation_sense high -location parent -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation iso_tile5_outputs -domain PD_TILE -elements {u_tile5} -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp[5]} -isolation_sense high -location parent -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation iso_tile6_outputs -domain PD_TILE -elements {u_tile6} -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp[6]} -isolation_sense high -location parent -isolation_power_net VDD \
  -isolation_ground_net VSS
set_isolation iso_tile7_outputs -domain PD_TILE -elements {u_tile7} -applies_to outputs -clamp_value 0 \
  -isolation_signal {clamp[7]} -isolation_sense high -location parent -isolation_power_net VDD \
  -isolation_ground_net VSS

# Tile scan outputs
# Their clamps open on scan_mode alone, so every top scan_out reads 0 outside scan mode.
set_isolation iso_tile_scan -domain PD_TILE \
  -elements {u_tile0/scan_out u_tile1/scan_out u_tile2/scan_out u_tile3/scan_out u_tile4/scan_out \
    u_tile5/scan_out u_tile6/scan_out u_tile7/scan_out} \
  -clamp_value 0 -isolation_signal scan_mode -isolation_sense low -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS

# Power states
# VDD_FEC is switched off the die by the regulator that pwr_fec_en drives, so the design holds no switch.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_FEC -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst fec_states -supplies {VDD VDD_FEC VSS}
add_pst_state tiles_on -pst fec_states -state {ON ON GND}
add_pst_state tiles_off -pst fec_states -state {ON OFF GND}

# Level shifters
# Both rails are 0.7 V in every state where both are on, so no crossing gets a level shifter.
