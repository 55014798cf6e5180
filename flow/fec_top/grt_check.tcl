# Global route of the placed fec_top, to read the congestion of the deinterleave crossing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The M2 to M7 signal layers of the top, and the layer adjustment of its routing stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The overflow left after the rip-up rounds is the figure to judge.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt
