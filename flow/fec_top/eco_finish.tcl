# Routed ECO, last step: fill, supply connections, and the result on wires extracted again

set ::eco_input 5_route.odb
source [file join [file dirname $::env(TOP_FLOW_SDC)] eco_setup.tcl]
source [file join [file dirname $::env(TOP_FLOW_SDC)] held_nets.tcl]
set last 0
foreach round {1 2 3 4} {
  if { [file exists [round_report $round]] } {
    set last $round
  }
}
if { !$last } {
  utl::error FLW 777 "ECO: no routing round's report"
}
lassign [violation_nets [round_report $last]] violations nets
utl::info FLW 778 "ECO: $violations violations after routing round $last"
file copy -force [round_report $last] $::env(REPORTS_DIR)/5_eco_drc.rpt
if { ![design_is_routed] } {
  utl::error FLW 752 "ECO: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_wires
eco_summary after
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
