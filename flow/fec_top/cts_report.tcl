# Clock arrivals and slack of fec_top after the tree and repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The written SDC has lost the arrival helpers, so the flow's own is read again.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/cts_report.txt w]

# Registers on port paths
set port_registers {}
foreach {kind side ports} [list \
    phy -from [get_ports {phy_*}] \
    rx -to [get_ports {rx_*}] \
    axi -from [get_ports -filter "direction == input" {axi_*}] \
    axi -to [get_ports -filter "direction == output" {axi_* irq}]] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    foreach end {startpoint endpoint} {
      set cell [get_cells -quiet -of_objects [get_property $path $end]]
      if { $cell != "" && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] &&
           ![string match ICG* [get_property $cell ref_name]] } {
        dict set port_registers [get_full_name $cell] $kind
      }
    }
  }
}

# Tree arrival by bank, per corner. The SDC's own helper gives each pin's arrival midway between early and late,
# and the mean over every register of a clock is the one that the port budgets count from.
set arrivals {}
set means {}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    switch -glob $name {
      u_beat_in.* { set bank beat }
      u_stream.* { set bank stream }
      u_counters.* { set bank lane }
      default { set bank other }
    }
    dict for {corner time} $corners {
      dict lappend arrivals "$corner $clock $bank" [expr { $time * 1e12 }]
      dict lappend means "$corner $clock" [expr { $time * 1e12 }]
      if { [dict exists $port_registers $name] } {
        dict lappend arrivals "$corner $clock port_[dict get $port_registers $name]" [expr { $time * 1e12 }]
      }
    }
  }
}
set means [dict map {key values} $means { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
foreach tile [get_cells -filter "ref_name == fec_tile" *] {
  set pin [get_pins [get_full_name $tile]/clk]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      dict lappend arrivals "$corner $clock tile_clk_pins" [expr { $time * 1e12 }]
    }
  }
}
puts $report [format "%-30s %6s %8s %8s %8s %8s" group pins min mean max spread]
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts $report [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] [lindex $sorted 0] $mean \
    [lindex $sorted end] [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

# Port registers' offset from their clock's mean arrival, against 5% of the core_clk period
puts $report ""
set limit [expr { 0.05 * [get_property [get_clocks core_clk] period] }]
dict for {clock pins} $latencies {
  set worst {}
  set over {}
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if { ![dict exists $port_registers $name] } {
      continue
    }
    dict for {corner time} $corners {
      set offset [expr { abs($time * 1e12 - [dict get $means "$corner $clock"]) }]
      if { ![dict exists $worst $corner] || $offset > [lindex [dict get $worst $corner] 0] } {
        dict set worst $corner [list $offset $name]
      }
      if { $offset > $limit } {
        dict incr over $corner
      }
    }
  }
  dict for {corner found} $worst {
    set count [expr { [dict exists $over $corner] ? [dict get $over $corner] : 0 }]
    puts $report [format "%s %s: port registers up to %.1f ps from the mean (%s), %d over %.1f ps" $corner $clock \
      {*}$found $count $limit]
  }
}

# Clock pin slew, worst of the corners
set worst_slew {0 none}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == fec_tile" *] -filter "name == clk"]
foreach pin [concat [sta::all_registers -clock_pins] $tile_pins] {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew > [lindex $worst_slew 0] } {
    set worst_slew [list $slew [get_full_name $pin]]
  }
}
puts $report [format "worst clock pin slew %.1f ps at %s" {*}$worst_slew]

# Clock buffers by origin
set counts {}
foreach instance [[ord::get_db_block] getInsts] {
  regexp {^(core_clock_delay|core_clock_|clkbuf_|axi_clk_balance)} [$instance getName] -> origin
  if { [info exists origin] } {
    dict incr counts $origin
    unset origin
  }
}
puts $report "clock buffers: [join [lmap {origin count} $counts { format "%s* %d" $origin $count }] {, }]"

# Slack, worst paths
puts $report ""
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
