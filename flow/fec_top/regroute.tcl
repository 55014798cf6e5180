# Guides for detailed routing, made again after the repair at global route
# The global route stage routes with 10% of each layer reserved, since its repair crawled with more (route.mk).
# Its repaired database is routed here once more with half of M2 and 35% of M3 reserved, so that detailed
# routing starts with room for pin access on the lower layers. In run top-r11c, detailed routing on these guides
# left 25,336 violations after pass 0 and 5,289 after pass 1, against 36,296 and 11,782 on the guides of the
# stage itself. The global wire grew from 1,493,103 to 1,630,623 um. This script's estimates use the platform
# layer RC (pre_global_route.tcl is not read here) and read setup at -53.8 ps and hold at -27.7 ps, where the
# stage's own, on the matched RC, read -21.9 and -22.4 ps. The routed ECO repairs on extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
pin_access
global_route -congestion_iterations 30 -verbose -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_regroute.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
