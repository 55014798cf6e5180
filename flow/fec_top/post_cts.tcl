# axi_clk balancing delay, port budgets from the built tree, then setup and hold repair

set ::clock_tree_built 1

# Tile clock enable registers
# The tile clock gates sit on the early branch that reaches the tiles ahead of the top's registers by the tiles'
# own insertion delay. The last register of each tile's enable, placed beside the gate before the tree was built,
# moves onto the clock net of its own gate, so that it launches the enable on the gate's own edge.
set design_block [ord::get_db_block]
for { set tile 0 } { $tile < 8 } { incr tile } {
  set gate [$design_block findInst u_tile_clk_gate$tile.u_icg]
  set gate_clock [[$gate findITerm CLK] getNet]
  # The database keeps the brackets of these names escaped.
  set prefix "u_seq.clock_enable_copy\[$tile\].held"
  set copies {}
  foreach instance [$design_block getInsts] {
    if { [string first $prefix [string map {\\ {}} [$instance getName]]] == 0 } {
      lappend copies $instance
    }
  }
  if { [llength $copies] != 1 } {
    utl::error FLW 708 "tile $tile has [llength $copies] clock enable registers, not one"
  }
  set copy [lindex $copies 0]
  set copy_clock [$copy findITerm CLK]
  $copy_clock disconnect
  $copy_clock connect $gate_clock
  utl::info FLW 709 "[$copy getName] clocked from [$gate_clock getName]"
}

source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Mean arrival at the registers on one side of the core_clk and axi_clk crossings, at each corner. It includes
# axi_clk's 75 ps source latency, the middle of the outside divider's window, so that the two clocks' sinks line
# up at the window's centre and the inter-clock uncertainty covers its two halves alike. The SDC's own helper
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
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrivals $clock] } {
      continue
    }
    dict for {corner time} [dict get $arrivals $clock] {
      dict lappend times $corner [expr { $time * 1e12 }]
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
# registers wait for the tiles' own insertion delay. A chain after the axi_clk mux aims the AXI side of the
# crossings at the mean arrival of the core side at SS and at FF, on the tree's estimated wires. It does not
# balance the crossings: scripts/axi_skew.tcl measures their skew, with no limit. The core tree is 1.6 times as slow at SS as
# at FF, while a BUFx2 chain is 2.3 to 2.6 times and a BUFx24 that drives a long wire about 1.4 times, since the
# extraction rules give one RC corner. So the chain mixes the two: BUFx2 stages at the mux, ahead of the
# tree's root, and BUFx24 stages placed in turn at the mux and a reach away from it. One stage of each is
# measured, the counts solve the gaps at both corners, and the reach then takes up the rounding until the SS
# and FF gaps add up to zero, which evens out the two corners' misses.
# ORFS sources this file inside a proc, so the names that the procs share are global.
global core_pins axi_pins block microns mux_output mux_x mux_y direction balance_stages wire_stages cell_stages
set core_pins [crossing_pins core_clk]
set axi_pins [crossing_pins axi_clk]
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set mux_output [[$block findInst u_axi_clk_mux.u_mux] findITerm Y]
lassign [[$mux_output getInst] getLocation] mux_x mux_y
set core_area [$block getCoreArea]
set direction [expr { $mux_x + 300 * $microns < [$core_area xMax] ? 1 : -1 }]
set balance_stages {}
set wire_stages {}
set cell_stages {}

# New stage on the net of a driver pin. insert_buffer may number the name that it is given, so the stage is
# found as the driver's only load.
proc insert_stage {cell driver} {
  set name axi_clk_balance[llength $::balance_stages]
  insert_buffer -buffer_cell $cell -net [get_nets [[$driver getNet] getName]] \
    -location [list [expr { $::mux_x / double($::microns) }] [expr { $::mux_y / double($::microns) }]] \
    -buffer_name $name -net_name ${name}_net
  set loads {}
  foreach term [[$driver getNet] getITerms] {
    if { ![$term isOutputSignal] } {
      lappend loads [[$term getInst] getName]
    }
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 705 "a balancing stage's driver has [llength $loads] loads, not one"
  }
  lappend ::balance_stages [lindex $loads 0]
  return [lindex $loads 0]
}

# BUFx2 stages sit at the mux and drive the tree's root, and each new one goes in ahead of the others.
proc add_cell_stage {} {
  set driver $::mux_output
  if { [llength $::cell_stages] } {
    set input [[[$::block findInst [lindex $::cell_stages end]] findITerm A] getNet]
    foreach term [$input getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
  }
  lappend ::cell_stages [insert_stage BUFx2_ASAP7_75t_R $driver]
  estimate_parasitics -placement
}

# BUFx24 stages go in next to the mux, so they are placed again by their order in the chain, the first at
# the mux.
proc place_stages {reach} {
  set far [expr { $::mux_x + $::direction * int($reach * $::microns) }]
  set index 0
  foreach name [lreverse $::wire_stages] {
    set instance [$::block findInst $name]
    $instance setLocation [expr { $index % 2 ? $far : $::mux_x }] $::mux_y
    $instance setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement
}

proc add_wire_stage {reach} {
  lappend ::wire_stages [insert_stage BUFx24_ASAP7_75t_R $::mux_output]
  place_stages $reach
}

proc gap_sum {gaps} {
  return [expr { [dict get $gaps slow] + [dict get $gaps fast] }]
}

proc gap_difference {before after} {
  return [dict map {corner gap} $before { expr { $gap - [dict get $after $corner] } }]
}

set reach 150.0
set gaps [crossing_gap]
if { [dict get $gaps slow] > 20.0 } {
  set start $gaps

  # One BUFx2 stage, then two BUFx24 stages, since the one next to the mux drives no long wire
  add_cell_stage
  set after_cell [crossing_gap]
  set cell [gap_difference $start $after_cell]
  add_wire_stage $reach
  add_wire_stage $reach
  set gaps [crossing_gap]
  set wire [dict map {corner delay} [gap_difference $after_cell $gaps] { expr { $delay / 2.0 } }]

  # Counts of each stage for the gaps at SS and FF (Cramer's rule)
  lassign [list [dict get $cell slow] [dict get $wire slow] [dict get $start slow]] cell_slow wire_slow gap_slow
  lassign [list [dict get $cell fast] [dict get $wire fast] [dict get $start fast]] cell_fast wire_fast gap_fast
  set determinant [expr { $wire_slow * $cell_fast - $cell_slow * $wire_fast }]
  if { abs($determinant) < 1.0 } {
    utl::error FLW 707 "axi_clk balance: the two kinds of stage scale alike at SS and FF"
  }
  set wires [expr { ($gap_slow * $cell_fast - $cell_slow * $gap_fast) / $determinant }]
  set cells [expr { ($wire_slow * $gap_fast - $gap_slow * $wire_fast) / $determinant }]
  set wire_count [expr { max(2, int(round($wires))) }]
  set cell_count [expr { max(1, int(round($cells))) }]
  utl::info FLW 703 [format "axi_clk balance: a BUFx2 stage gives %.1f ps at SS and %.1f at FF, a BUFx24 stage\
    %.1f and %.1f, so %.2f and %.2f of them, %d and %d" $cell_slow $cell_fast $wire_slow $wire_fast $cells $wires \
    $cell_count $wire_count]
  if { $wire_count > 12 || $cell_count > 40 } {
    utl::error FLW 706 "axi_clk balance asks for $cell_count BUFx2 and $wire_count BUFx24 stages"
  }
  while { [llength $cell_stages] < $cell_count } {
    add_cell_stage
  }
  while { [llength $wire_stages] < $wire_count } {
    add_wire_stage $reach
  }
  set gaps [crossing_gap]

  # Reach by the secant method, from a slope that the measured stage gives
  set slope [expr { -$wire_count * ($wire_slow + $wire_fast) / $reach }]
  set last_reach $reach
  set last_sum [gap_sum $gaps]
  set reach [expr { min(300.0, max(20.0, $reach - $last_sum / $slope)) }]
  for { set step 0 } { $step < 6 && abs($last_sum) > 4.0 } { incr step } {
    place_stages $reach
    set gaps [crossing_gap]
    set sum [gap_sum $gaps]
    utl::info FLW 704 "axi_clk balance: reach [format %.1f $reach] um, SS and FF gaps add up to [format %.1f $sum] ps"
    if { abs($sum - $last_sum) > 0.5 } {
      set slope [expr { ($sum - $last_sum) / ($reach - $last_reach) }]
    }
    set last_reach $reach
    set last_sum $sum
    set reach [expr { min(300.0, max(20.0, $reach - $sum / $slope)) }]
  }
}
utl::info FLW 702 "axi_clk balancing delay: [llength $cell_stages] BUFx2 and [llength $wire_stages] BUFx24 stages"

# The port delays count from a reference register on each tree, so they move with the balancing delay.

# Scan chains ordered by clock arrival (scan_order.tcl), before hold repair, so that no hop from an earlier to a
# later leaf needs delay cells
source [file join [file dirname $::env(TOP_FLOW_SDC)] scan_order.tcl]
scan_order::order_chains $::env(TOP_SCAN_CHAINS) 20.0
estimate_parasitics -placement

# Test nets
# func.sdc holds scan_mode and scan_in at 0, and repair leaves a net under case analysis alone, so the scan_mode
# net to every clock gate and clamp (about 1,300 pins) and the scan_in nets came out unbuffered. The ports that
# the flow's port buffering skipped get their buffers first, and the nets are repaired with the case analysis
# lifted.
source [file join [file dirname $::env(TOP_FLOW_SDC)] port_buffers.tcl]
add_port_buffers BUFx4_ASAP7_75t_R
unset_case_analysis [get_ports {scan_mode scan_in[*]}]
repair_design

# The repair above sized one BUFx24 to drive 52 clock gate SE pins over 34 x 47 um, which run top-r9's routed
# wires took to 0.404 ns of slew at SS. Every net of the scan_mode tree has its loads split into groups of at
# most 12 within 20 um (split_nets.tcl), and the tree is repaired again.
source [file join [file dirname $::env(TOP_FLOW_SDC)] split_nets.tcl]
proc scan_mode_nets {} {
  set nets {}
  set queue [get_nets [[[[ord::get_db_block] findBTerm scan_mode] getNet] getName]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $nets [get_full_name $net]] } {
      continue
    }
    dict set nets [get_full_name $net] $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if { [regexp {^BUF} [get_property [get_property $cell liberty_cell] name]] } {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return [dict values $nets]
}
set test_buffers 0
set test_nets 0
foreach net [scan_mode_nets] {
  set added [split_loads $net test_split]
  if { $added } {
    incr test_buffers $added
    incr test_nets
  }
}
utl::info FLW 763 "scan_mode tree: loads of $test_nets nets split among $test_buffers BUFx6f"
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_in[*]}]

# Hold repair at the PHY inputs needs about 45 ps a path at FF (-min 0 against the mean arrival, with the 5%
# derate on both clock paths). The HB delay cells give three BUFx2 delays at half their area, so hold repair
# may use them, although the platform's *xp* pattern bars them everywhere else.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup repair is bounded. The clock gates of the beat, stream and counter registers sit up to 220 ps ahead
# of their registers on the built tree, so their enables miss by up to 430 ps, which no resizing mends, and
# repair with no bound ran on them for over ten minutes with no gain. Hold repair runs in full.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 300
source [file join [file dirname $::env(TOP_FLOW_SDC)] hold_cells.tcl]
set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
fix_hold_at PHY [phy_endpoints] $hold_cells $::env(HOLD_SLACK_MARGIN)
fix_hold_at Other [hold_endpoints $::env(HOLD_SLACK_MARGIN)] $hold_cells $::env(HOLD_SLACK_MARGIN)
repair_timing_helper -hold

detailed_placement
global_connect
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 741 "$violations placement violations after timing repair"
}
estimate_parasitics -placement
