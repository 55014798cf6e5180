# axi_clk balancing delay, port budgets from the built tree, then setup and hold repair

set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Mean tree arrival at the registers on one side of the core_clk and axi_clk crossings, at each corner, less
# the clock's mean source latency (the axi_clk divider window stays outside the tree). The SDC's own helper
# gives each pin's arrival midway between early and late.
proc crossing_pins {clock} {
  set other [expr { $clock == "core_clk" ? "axi_clk" : "core_clk" }]
  set pins {}
  foreach {launch capture} [list $clock $other $other $clock] {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [expr { $launch == $clock ? [get_property $path startpoint] : [get_property $path endpoint] }]
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell != "" } {
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $pins]
}

proc crossing_arrival {clock pins} {
  set source [expr { $clock == "axi_clk" ? 75.0 : 0.0 }]
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrivals $clock] } {
      continue
    }
    dict for {corner time} [dict get $arrivals $clock] {
      dict lappend times $corner [expr { $time * 1e12 - $source }]
    }
  }
  return [dict map {corner values} $times { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
}

# Gap between the trees at each corner
proc crossing_gap {} {
  set core [crossing_arrival core_clk $::core_pins]
  set axi [crossing_arrival axi_clk $::axi_pins]
  set gaps [dict map {corner time} $core { expr { $time - [dict get $axi $corner] } }]
  set text [join [lmap {corner gap} $gaps { format "%s %.1f ps" $corner $gap }] ", "]
  utl::info FLW 701 "axi_clk balance, [llength $::balance_stages] stages: core_clk later by $text"
  return $gaps
}

# axi_clk balancing delay
# OpenROAD builds each tree on its own, and the small AXI tree comes out far earlier than the core tree, whose
# registers wait for the tiles' own insertion delay. Stages after the axi_clk mux bring the AXI side of the
# crossings to the mean arrival of the core side at both corners. A chain of BUFx2 alone is twice as fast at
# FF as at SS, while the core tree, with its long wires, is only 1.6 times as fast, so the delay is a mix of
# BUFx2 stages at the mux and BUFx24 stages that each drive a 150 um wire. One stage of each is measured, and
# the counts come from the gaps at both corners.
set core_pins [crossing_pins core_clk]
set axi_pins [crossing_pins axi_clk]
set mux_output [[[ord::get_db_block] findInst u_axi_clk_mux.u_mux] findITerm Y]
set mux_location [[$mux_output getInst] getLocation]
set balance_stages {}
proc add_stages {count cell {reach 0.0}} {
  set x [expr { [lindex $::mux_location 0] / 1000.0 }]
  set y [expr { [lindex $::mux_location 1] / 1000.0 }]
  for { set index 0 } { $index < $count } { incr index } {
    set stage [llength $::balance_stages]
    set offset [expr { $stage % 2 ? 0.0 : $reach }]
    insert_buffer -buffer_cell $cell -net [get_nets [[$::mux_output getNet] getName]] \
      -location [list [expr { $x + $offset }] $y] -buffer_name axi_clk_balance$stage \
      -net_name axi_clk_balance_net$stage
    lappend ::balance_stages axi_clk_balance$stage
  }
  estimate_parasitics -placement
}

proc gap_difference {before after} {
  return [dict map {corner gap} $before { expr { $gap - [dict get $after $corner] } }]
}

set gaps [crossing_gap]
if { [dict get $gaps slow] > 20.0 } {
  add_stages 1 BUFx24_ASAP7_75t_R 150.0
  set after_wire [crossing_gap]
  set wire_stage [gap_difference $gaps $after_wire]
  add_stages 1 BUFx2_ASAP7_75t_R
  set after_buffer [crossing_gap]
  set buffer_stage [gap_difference $after_wire $after_buffer]

  # Counts of each stage for the remaining gaps at SS and FF (Cramer's rule)
  lassign [list [dict get $buffer_stage slow] [dict get $wire_stage slow] [dict get $after_buffer slow]] a b e
  lassign [list [dict get $buffer_stage fast] [dict get $wire_stage fast] [dict get $after_buffer fast]] c d f
  set determinant [expr { $a * $d - $b * $c }]
  set buffers [expr { max(0, int(round(($e * $d - $b * $f) / $determinant))) }]
  set wires [expr { max(0, int(round(($a * $f - $e * $c) / $determinant))) }]
  utl::info FLW 703 "axi_clk balance: $buffers more BUFx2 stages and $wires more wire stages"
  add_stages $wires BUFx24_ASAP7_75t_R 150.0
  add_stages $buffers BUFx2_ASAP7_75t_R
  set gaps [crossing_gap]
}
utl::info FLW 702 "axi_clk balancing delay: [llength $balance_stages] stages"

# The port delays count from a reference register on each tree, so they move with the balancing delay.

# Hold repair at the PHY inputs needs about 45 ps a path at FF (-min 0 against the mean arrival, with the 5%
# derate on both clock paths). The HB delay cells give three BUFx2 delays at half their area, so hold repair
# may use them, although the platform's *xp* pattern bars them everywhere else.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
global_connect
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 741 "$violations placement violations after timing repair"
}
estimate_parasitics -placement
