# Routed ECO: slew and capacitance repair on extracted wires, then incremental routing

set ::eco_input 5_route_routed.odb
source [file join [file dirname $::env(TOP_FLOW_SDC)] eco_setup.tcl]
extract_wires
eco_summary before
# The route stage's worst slacks, which the result must not fall below (eco_finish.tcl)
set figures [open $::env(RESULTS_DIR)/5_eco_before.txt w]
puts $figures [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
close $figures

# Loads of the nets that the slew repair leaves over the limit, split among buffers near them
# On run top-r9's routed database the slew repair left 34 pins over the limit. The worst were the scan enables
# of the lane counters' clock gates: one BUFx24 drives 52 of them spread over 34 x 47 um (0.404 ns at SS against
# 0.32), and the repair gave up on such nets (RSZ-0075, makeBufferedNet failed). Here the loads of each such
# signal net are halved along the longer side of their box until each group holds at most 12 loads within
# 20 um, and each group gets a BUFx6f at its centre (split_nets.tcl). Clock nets are left to the tree.
source [file join [file dirname $::env(TOP_FLOW_SDC)] split_nets.tcl]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name] } {
      dict set pins $name 1
    }
  }
  if { [sta::max_slew_violation_count] > 0 && ![dict size $pins] } {
    utl::error FLW 764 "ECO: [sta::max_slew_violation_count] slew misses, none read from report_check_types"
  }
  return [dict keys $pins]
}

proc split_slow_nets {} {
  set nets {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] == "CLOCK" || [$db_net isSpecial] } {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set buffers 0
  set split 0
  foreach name [dict keys $nets] {
    set added [split_loads [dict get $nets $name] slew_split]
    if { $added } {
      incr buffers $added
      incr split
    }
  }
  utl::info FLW 765 "ECO: loads of $split nets over the slew limit split among $buffers buffers"
}

# Setup cost of the hold cells, per endpoint
# fix_hold_at judges each chain's setup cost from one sample endpoint. On run top-r9's routed database an HB4
# and an HB3 took 194 ps of setup at u_csr.irq_status[2] against the 132 ps that the sample gave, and setup went
# from -2.6 to -33.4 ps. Each endpoint that now misses setup behind a hold cell has that cell's chain shortened,
# one size at a time along the cell list (the last cell of the list first, BUFx2 last, then removed), and setup
# is read again, until no endpoint behind a hold cell misses setup. Hold is reported after.
proc hold_chain { pin } {
  set chain {}
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      return $chain
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return $chain
    }
    set cell [get_cells -of_objects $driver]
    if { ![string match hold_cell* [get_full_name $cell]] } {
      return $chain
    }
    lappend chain [sta::sta_to_db_inst $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc shorten_hold_chains { cells } {
  set db [ord::get_db]
  set steps 0
  set removed 0
  for { set round 0 } { $round < 12 } { incr round } {
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set chain [hold_chain [get_property $path endpoint]]
      if { ![llength $chain] } {
        continue
      }
      # The largest cell of the chain gives up one size
      set largest {}
      set largest_index -1
      foreach instance $chain {
        set index [lsearch -exact $cells [[$instance getMaster] getName]]
        if { $index > $largest_index } {
          set largest $instance
          set largest_index $index
        }
      }
      if { $largest_index < 0 } {
        utl::error FLW 766 "ECO: hold cell [[lindex $chain 0] getName] is not of the hold cell list"
      } elseif { $largest_index == 0 } {
        remove_buffers [$largest getName]
        incr removed
      } else {
        $largest swapMaster [$db findMaster [lindex $cells [expr { $largest_index - 1 }]]]
        incr steps
      }
      incr changed
    }
    if { !$changed } {
      break
    }
  }
  utl::info FLW 767 "ECO: hold chains shortened by $steps sizes and $removed cells in $round rounds"
  eco_summary "hold chains shortened"
}

# Cells before the edits
set block [ord::get_db_block]
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
}

# Wire load of new nets
# A net made after the SPEF was read has no parasitics, and the resizer counts no wire on it: run top-r10's ECO
# sized a wire buffer that then drove 50.7 fF, and a hold cell that saw 561 ps of slew once routed. Each new net
# gets its pins' half perimeter at 0.2 fF/um as wire load, and the repair runs again after each edit.
set ::spef_nets [dict create]
foreach net [$block getNets] {
  dict set ::spef_nets [$net getName] 1
}
proc load_new_nets {} {
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set total 0.0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [dict exists $::spef_nets [$net getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set length [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns }]
    set_load [expr { 0.2 * $length }] [get_nets [$net getName]]
    incr count
    set total [expr { $total + $length }]
  }
  utl::info FLW 768 [format "ECO: %d new nets loaded as %.0f um of wire" $count $total]
}

# Edits
# Hold misses get delay cells at their endpoints, sized on the extracted wires. The stock hold repair went past
# 1,300 rounds on run top-r5's routed database on one scan input without inserting a buffer.
remove_fillers
global_route -start_incremental
repair_design_helper
split_slow_nets
load_new_nets
repair_design_helper
eco_summary "slew repaired"
# Setup misses on the extracted wires
# Run top-r9's routed database missed setup by up to 97.4 ps, on the deinterleave paths into the tiles behind
# weak drivers of the flag fanout nets (a BUFx5 driving 35 loads, 58.9 fF, 237 ps of slew at SS). The repair sizes
# and buffers them as the global-route stage does, before the hold cells, whose sizing counts the setup they cost.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -max_iterations 300 -verbose
load_new_nets
repair_design_helper
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -max_iterations 300
load_new_nets
eco_summary "setup repaired"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file join [file dirname $::env(TOP_FLOW_SDC)] hold_cells.tcl]
set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
fix_hold_at Routed [hold_endpoints 0] $hold_cells 0 {}
load_new_nets
eco_summary "hold cells"
shorten_hold_chains $hold_cells
eco_summary repaired
# The setup misses that remain are not repaired here; their worst endpoints and path go into the log, to be read
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout input_pins} -digits 1

# Legalise only the new and resized cells
# Cells that the edits left alone are locked, so that legalising does not move them and break their wires.
set statuses {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [list [$instance getLocation] [[$instance getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] == $now && [$instance getPlacementStatus] == "PLACED" } {
    $instance setPlacementStatus LOCKED
    lappend statuses $instance
  }
}
detailed_placement
foreach instance $statuses {
  $instance setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, moved or resized cells lose their detailed wires and are routed again
set touched {}
set bins {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [list [$instance getLocation] [[$instance getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  set box [$instance getBBox]
  for { set x [expr { [$box xMin] / 5000 }] } { $x <= [$box xMax] / 5000 } { incr x } {
    for { set y [expr { [$box yMin] / 5000 }] } { $y <= [$box yMax] / 5000 } { incr y } {
      dict lappend bins "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}

# Kept wires over new cells
# A new cell often lands where a filler was, under kept M2 wires that then block its pin access, and the router
# cannot move a kept wire (two shorts that never cleared on the tile). Nets with an M1 or M2 shape over a new,
# moved or resized cell are routed again. The cells are binned on a 5 um grid for the search.
proc crosses_cells {wire bins} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      return 0
    }
    if { $opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
         || $opcode == $::odb::dbWireDecoder_SHORT } {
      set previous {}
      continue
    }
    if { $opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT } {
      continue
    }
    lassign [$decoder getPoint] x y
    if { [[$decoder getLayer] getName] in {M1 M2} } {
      lassign [expr { $previous == {} ? [list $x $y] : $previous }] previous_x previous_y
      set x_low [expr { min($x, $previous_x) }]
      set x_high [expr { max($x, $previous_x) }]
      set y_low [expr { min($y, $previous_y) }]
      set y_high [expr { max($y, $previous_y) }]
      for { set bin_x [expr { $x_low / 5000 }] } { $bin_x <= $x_high / 5000 } { incr bin_x } {
        for { set bin_y [expr { $y_low / 5000 }] } { $bin_y <= $y_high / 5000 } { incr bin_y } {
          if { ![dict exists $bins "$bin_x $bin_y"] } {
            continue
          }
          foreach cell [dict get $bins "$bin_x $bin_y"] {
            lassign $cell cell_x_low cell_y_low cell_x_high cell_y_high
            if { $x_low <= $cell_x_high && $x_high >= $cell_x_low && $y_low <= $cell_y_high && $y_high >= $cell_y_low } {
              return 1
            }
          }
        }
      }
    }
    set previous [list $x $y]
  }
}
set neighbours 0
if { [dict size $bins] } {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" || [dict exists $touched [$net getName]] } {
      continue
    }
    if { [crosses_cells $wire $bins] } {
      dict set touched [$net getName] $net
      incr neighbours
    }
  }
}
utl::info FLW 756 "ECO: $neighbours kept nets cross a new or changed cell on M1 or M2"

# Detoured nets
# The route stage's guides are routed again after the repair with half of M2 and 35% of M3 reserved
# (regroute.tcl). In run top-r12 that gave 277 signal nets of at most four pins a routed length over twice their
# half perimeter plus 30 um, against none in run top-r9: a NOR2x1 39 um from its tile pin was routed over 230 um,
# up on M7 across the tile row and back, with 809 ps of slew at the pin at SS. The slew repair cannot mend such a
# net (RSZ-0075), and 275 of its 278 misses were these nets. They lose their wires and are routed again here.
proc routed_length { wire } {
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        incr length [expr { max([$shape getDX], [$shape getDY]) }]
      }
    }
  }
  return $length
}
proc half_perimeter { net } {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if { [llength $xs] < 2 } {
    return -1
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys] }]
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set detoured 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || $wire == "NULL" || [dict exists $touched [$net getName]] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 4 } {
    continue
  }
  set hpwl [half_perimeter $net]
  if { $hpwl >= 0 && [routed_length $wire] > 2 * $hpwl + 30 * $unit } {
    dict set touched [$net getName] $net
    incr detoured
  }
}
utl::info FLW 781 "ECO: $detoured nets of at most four pins routed over twice their half perimeter plus 30 um, routed again"

# Nets that the route stage left in violation
# The detailed router's last passes on run top-r9 held one M2 short between two signal nets for passes 16 to 21
# and beyond. Kept nets keep no guides below, so such a violation would stay. The signal nets that the route
# stage's final report names are routed again here. The report is written even when it is empty, so a missing
# one fails the stage, as does a net name that the database does not hold.
set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $route_drc] } {
  utl::error FLW 757 "ECO: the route stage's violation report $route_drc is missing"
}
set report [open $route_drc]
set violated 0
foreach line [split [read $report] "\n"] {
  if { ![regexp {^\s*srcs:} $line] } {
    continue
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 758 "ECO: net $name of the route stage's violation report is not in the database"
    }
    if { ![$net isSpecial] && ![dict exists $touched [$net getName]] } {
      dict set touched [$net getName] $net
      incr violated
    }
  }
}
close $report
utl::info FLW 759 "ECO: $violated nets of the route stage's violation report routed again"
utl::info FLW 751 "ECO: [dict size $touched] nets routed again"
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing, when the edits changed a net
# Round 1 routes the touched nets, with every other net held (held_nets.tcl). Later rounds (eco_route.tcl) route
# again the nets that its violation report names, each in a session of its own, and eco_finish.tcl fills,
# extracts and writes the result.
source [file join [file dirname $::env(TOP_FLOW_SDC)] held_nets.tcl]
foreach round {1 2 3 4} {
  file delete -force [round_report $round]
}
if { [dict size $touched] } {
  route_round 1
} else {
  write_empty_report 1
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
