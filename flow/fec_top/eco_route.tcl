# Routed ECO, a later routing round (ECO_ROUND = 2 to 4): the signal nets that the last round's violation report
# names are routed again, every other net held (held_nets.tcl)

set ::eco_input 5_route.odb
source [file join [file dirname $::env(TOP_FLOW_SDC)] eco_setup.tcl]
source [file join [file dirname $::env(TOP_FLOW_SDC)] held_nets.tcl]
set round $::env(ECO_ROUND)
set block [ord::get_db_block]
lassign [violation_nets [round_report [expr { $round - 1 }]]] violations nets
if { !$violations } {
  utl::info FLW 774 "ECO: round [expr { $round - 1 }] left no violation, round $round routes nothing"
  write_empty_report $round
} elseif { ![llength $nets] } {
  utl::error FLW 775 "ECO: round [expr { $round - 1 }] left $violations violations on no signal net"
} else {
  # The nets named, and every net of a cell within 2 um of a violation
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set named [llength $nets]
  set all [dict create]
  foreach net [concat $nets [nets_near_violations [round_report [expr { $round - 1 }]] [expr { 2 * $unit }]]] {
    dict set all [$net getName] $net
  }
  set nets [dict values $all]
  set guides [read_guide_file]
  foreach net $nets {
    set name [$net getName]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [dict exists $guides $name] } {
      restore_guides $net [dict get $guides $name]
      dict unset guides $name
    }
  }
  write_guide_file $guides
  utl::info FLW 776 "ECO: round $round routes again [llength $nets] signal nets: $named named in round [expr { $round - 1 }]'s violations and those of the cells around them"
  route_round $round
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
