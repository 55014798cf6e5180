# Hold delays at the endpoints
# The stock hold repair judges the setup cost of its buffers by their FF delay, and the HB cells are 2.2 times
# slower at SS, so it left two HB4 cells on PHY inputs and AXI crossings that needed one, and broke setup by up
# to 45 ps. Here each endpoint that misses hold gets a chain of one or two delay cells in front of it, the one
# that leaves the most slack over hold at SS and FF (with the flow's hold margin) and setup at SS, from delays
# measured on the design. The stock repair then mends what is left.

# Worst hold slack at FF and SS and setup slack at SS of each pin, 1e6 where a check has no path
proc endpoint_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    dict set slacks [get_full_name $pin] {hold_fast 1e6 hold_slow 1e6 setup_slow 1e6}
  }
  foreach {key corner delay} {hold_fast fast min hold_slow slow min setup_slow slow max} {
    # One path for each endpoint and path group, so an endpoint in two groups keeps the worse
    foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 100000 \
        -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      dict set slacks $name $key [expr { min([dict get $slacks $name $key], [get_property $path slack]) }]
    }
  }
  return $slacks
}

# Register pins behind each PHY input and its buffers
proc phy_endpoints {} {
  set found {}
  set nets [get_nets {phy_data[*] phy_valid[*]}]
  while { [llength $nets] } {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if { [string match {BUF*} [get_property $cell ref_name]] || [string match {HB*} [get_property $cell ref_name]] } {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend found $pin
      }
    }
    set nets $next
  }
  return $found
}

# Register and macro pins that miss hold at SS or FF by the margin
proc hold_endpoints {margin} {
  set found {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [get_property $pin is_port] } {
        continue
      }
      dict set found [get_full_name $pin] $pin
    }
  }
  return [dict values $found]
}

# update is the command that brings the parasitics up to date after an edit, none on extracted wires
proc fix_hold_at {label endpoints cells margin {update {estimate_parasitics -placement}}} {
  # find_timing_paths stops with STA-0511 on an empty -to list
  if { ![llength $endpoints] } {
    utl::info FLW 791 "$label hold: 0 endpoints, 0 delay cells"
    return
  }
  set block [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  {*}$update
  set before [endpoint_slacks $endpoints]

  # Delay of each cell, measured on the first endpoint that has all three checks
  foreach sample $endpoints {
    set sample_name [get_full_name $sample]
    if { [tcl::mathfunc::max {*}[dict values [dict get $before $sample_name]]] < 1e5 } {
      break
    }
  }
  set delays {}
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [list $sample_name] -buffer_name hold_sample
    {*}$update
    set after [dict get [endpoint_slacks $sample] $sample_name]
    set change [dict map {key slack} $after { expr { abs($slack - [dict get $before $sample_name $key]) } }]
    dict set delays $cell $change
    # remove_buffers with a name that matches nothing strips every buffer, the clock tree too
    set inserted [lmap instance [$block getInsts] {
      expr { [string match hold_sample* [$instance getName]] ? [$instance getName] : [continue] }
    }]
    if { [llength $inserted] != 1 } {
      utl::error FLW 792 "$label hold: [llength $inserted] sample cells after inserting $cell"
    }
    remove_buffers {*}$inserted
    utl::info FLW 790 [format "%s hold: %s adds %.1f ps at FF and %.1f ps at SS, costs %.1f ps of setup" $label $cell \
      [dict get $change hold_fast] [dict get $change hold_slow] [dict get $change setup_slow]]
  }

  # Delay chains of one or two cells, the shortest first
  set chains {}
  foreach first $cells {
    lappend chains [list $first]
  }
  foreach second $cells {
    lappend chains [list [lindex $cells end] $second]
  }

  # One chain an endpoint, the one that leaves the most slack at its worst check. A chain that would take
  # setup below zero is not used, and the stock repair is left with those endpoints.
  set added 0
  set short 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set slacks [dict get $before $name]
    if { [dict get $slacks hold_fast] >= $margin && [dict get $slacks hold_slow] >= $margin } {
      continue
    }
    set best {}
    set best_worst -1e9
    foreach chain $chains {
      set worst 1e9
      foreach {key sign offset} [list hold_fast 1 $margin hold_slow 1 $margin setup_slow -1 0] {
        set delay [tcl::mathop::+ {*}[lmap cell $chain { dict get $delays $cell $key }]]
        set worst [expr { min($worst, [dict get $slacks $key] + $sign * $delay - $offset) }]
        if { $key == "setup_slow" && [dict get $slacks $key] - $delay < 0 } {
          set worst -1e9
        }
      }
      if { $worst > $best_worst + 1.0 } {
        set best $chain
        set best_worst $worst
      }
    }
    if { $best_worst < 0 } {
      incr short
    }
    if { ![llength $best] } {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr { double([$box xCenter]) / $microns }] [expr { double([$box yCenter]) / $microns }]]
    foreach cell $best {
      insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name hold_cell -location $location
      incr added
    }
  }
  {*}$update
  utl::info FLW 791 "$label hold: [llength $endpoints] endpoints, $added delay cells, $short without room for hold and setup"
}
