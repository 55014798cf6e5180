# Global route of the placed fec_top, to read the congestion of the deinterleave crossing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The platform's layer adjustment and the M2 to M7 signal layers of the top
source $::env(FASTROUTE_TCL)

# Ten rounds of rip-up: each takes one to five minutes at this size, and the overflow left is the figure
# to judge.
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt
