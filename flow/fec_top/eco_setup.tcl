# Session set-up of the routed ECO's steps: the design, its constraints and the extraction of its wires
# ::eco_input names the database that the step starts from.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::eco_input 5_route.sdc
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extracted parasitics
# Repair at global route saw estimated wires. The routed ones are slower on the long nets across the tile row,
# so the misses that remain are found and repaired on the extracted wires.
# The technology LEF gives the cuts no resistance, so they take the values of the platform's setRC.tcl (ohms).
# Without them the long nets' stacks count as shorts and their slew reads low.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
# Timing sees the extracted wires only once they are read back as SPEF.
# Extraction reorders every net's wire in place and drops the router's patches on the way. The detailed router
# then read 151,000 violations on the tile's untouched nets, so each wire is copied first and put back after.
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }

  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef

  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}
proc eco_summary { label } {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 750 [format "ECO %s: %d slew and %d capacitance misses, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label $slew $cap [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}
