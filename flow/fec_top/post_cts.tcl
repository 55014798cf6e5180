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
# registers wait for the tiles' own insertion delay. A chain after the axi_clk mux brings the AXI side of the
# crossings to the mean arrival of the core side. Its stages are BUFx24 cells that each drive a long wire,
# placed in turn at the mux and a reach away from it, since a plain buffer chain is twice as fast at FF as at
# SS while the core tree, with its long wires, is only 1.6 times as fast. One stage is measured to give the
# count, and the reach is then tuned until the SS and FF gaps add up to zero, which evens out the two
# corners' misses.
set core_pins [crossing_pins core_clk]
set axi_pins [crossing_pins axi_clk]
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set mux_output [[$block findInst u_axi_clk_mux.u_mux] findITerm Y]
lassign [[$mux_output getInst] getLocation] mux_x mux_y
set core_area [$block getCoreArea]
set direction [expr { $mux_x + 300 * $microns < [$core_area xMax] ? 1 : -1 }]
set balance_stages {}

# The newest stage sits next to the mux, so the stages are placed again by their order in the chain.
proc place_stages {reach} {
  set far [expr { $::mux_x + $::direction * int($reach * $::microns) }]
  set index 0
  foreach name [lreverse $::balance_stages] {
    set instance [$::block findInst $name]
    $instance setLocation [expr { $index % 2 ? $far : $::mux_x }] $::mux_y
    $instance setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement
}

proc add_stage {reach} {
  set stage [llength $::balance_stages]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -net [get_nets [[$::mux_output getNet] getName]] \
    -location [list [expr { $::mux_x / double($::microns) }] [expr { $::mux_y / double($::microns) }]] \
    -buffer_name axi_clk_balance$stage -net_name axi_clk_balance_net$stage
  lappend ::balance_stages axi_clk_balance$stage
  place_stages $reach
}

proc gap_sum {gaps} {
  return [expr { [dict get $gaps slow] + [dict get $gaps fast] }]
}

set reach 150.0
set gaps [crossing_gap]
if { [dict get $gaps slow] > 20.0 } {
  set before [gap_sum $gaps]
  add_stage $reach
  set gaps [crossing_gap]
  set stage_delay [expr { $before - [gap_sum $gaps] }]
  set count [expr { max(1, int(round($before / $stage_delay))) }]
  utl::info FLW 703 "axi_clk balance: one stage gives [format %.1f $stage_delay] ps at SS and FF together,\
    $count stages in all"
  while { [llength $balance_stages] < $count } {
    add_stage $reach
  }
  set gaps [crossing_gap]

  # Reach by the secant method, from a slope that the measured stage gives
  set slope [expr { -$count * $stage_delay / $reach }]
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
