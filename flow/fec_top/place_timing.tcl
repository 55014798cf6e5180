# Placed timing of fec_top at the slow corner: the top's own paths and the paths to and from the tiles

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set corner slow
set report $::env(REPORTS_DIR)/place_timing.txt

# Path groups by their tile pins
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -of_objects [get_cells u_tile*]] {
  if { [get_property $pin direction] == "input" && [get_name $pin] != "clk" } {
    lappend tile_inputs $pin
  } elseif { [get_property $pin direction] == "output" } {
    lappend tile_outputs $pin
  }
}
set top_clock_pins {}
set top_data_pins {}
foreach pin [all_registers -clock_pins] {
  if { ![string match u_tile* [get_full_name $pin]] } {
    lappend top_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if { ![string match u_tile* [get_full_name $pin]] } {
    lappend top_data_pins $pin
  }
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max -corner $::corner {*}$args]
  return [slack_of $paths]
}

proc slack_of {paths} {
  if { [llength $paths] == 0 } {
    return "none"
  }
  set slacks [lmap path $paths { get_property $path slack }]
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set lines {}
lappend lines "fec_top placed timing, corner $corner, func mode, placement parasitics"
lappend lines "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
lappend lines "top own, register to register: [worst -from $top_clock_pins -to $top_data_pins] ps"
lappend lines "top own, ports to registers: [worst -from [all_inputs] -to $top_data_pins] ps"
lappend lines "top own, registers to ports: [worst -from $top_clock_pins -to [all_outputs]] ps"
lappend lines "top to tile inputs: [worst -to $tile_inputs] ps"
lappend lines "tile outputs to top: [worst -through $tile_outputs] ps"
lappend lines "hold WNS at fast: [slack_of [find_timing_paths -path_delay min -corner fast]] ps"

# Vt mix of the top's own cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [string match TAPCELL* $master] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
}
lappend lines "own cells $cells, SLVT $slvt ([format %.2f [expr { 100.0 * $slvt / $cells }]]%)"

set out [open $report w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out

report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -corner $corner -to $tile_inputs -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -path_delay max -corner $corner -through $tile_outputs -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
