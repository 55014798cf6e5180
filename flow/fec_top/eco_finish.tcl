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
# A routing that leaves violations fails the stage, after the figures above are in the log, so that the final
# stage does not take a database that the router could not finish (run top-r10: 163 violations after round 1)
if { $violations } {
  utl::error FLW 779 "ECO: $violations router violations remain after routing round $last; the database is not written"
}
# Nor does a result whose worst setup or hold slack on its extracted wires is below the route stage's
set figures [open $::env(RESULTS_DIR)/5_eco_before.txt]
lassign [read $figures] setup_before hold_before
close $figures
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
if { $setup_after < $setup_before || $hold_after < $hold_before } {
  utl::error FLW 780 [format "ECO: setup %.1f ps and hold %.1f ps against %.1f and %.1f ps before; the database is not written" \
    [expr { $setup_after * 1e12 }] [expr { $hold_after * 1e12 }] [expr { $setup_before * 1e12 }] [expr { $hold_before * 1e12 }]]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
