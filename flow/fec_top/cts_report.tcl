# Clock arrivals and slack of fec_top after the tree and repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The written SDC has lost the arrival helpers, so the flow's own is read again.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/cts_report.txt w]

# Tree arrival at the top's registers and at the tile clock pins, per corner. The SDC's own helper gives
# each pin's arrival midway between early and late.
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals "$corner $clock" [expr { $time * 1e12 }]
    }
  }
}
foreach tile [get_cells -filter "ref_name == fec_tile" *] {
  set pin [get_pins [get_full_name $tile]/clk]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      dict lappend arrivals "$corner tile_clk_pins" [expr { $time * 1e12 }]
    }
  }
}
dict for {group values} $arrivals {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts $report [format "%-22s %6d pins  min %7.1f  mean %7.1f  max %7.1f ps" $group [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Slack, worst paths
foreach {corner delay} {slow max fast min slow min} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  set slack [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
  puts $report "$corner $delay: worst slack $slack ps"
}
puts $report [format "setup TNS %.1f ps" [total_negative_slack -max]]
puts $report [format "hold TNS %.1f ps" [total_negative_slack -min]]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
