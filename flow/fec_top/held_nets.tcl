# Held nets: the ECO's kept signal nets, made special for its detailed routing
# Run top-r9's ECO routing stopped twice in its third pass with DRT-1231 (a pin without an access point) on kept
# nets that it had not been asked to route: from that pass on, the router rips up every net in a window, and the
# kept nets' pins beside new cells had no access point. Special nets are never ripped up. Each kept net's wire is
# copied, its shapes become special wires of the same net, and after the routing the special wires are removed
# and the copy is put back, so that the kept wiring leaves the stage as it came.

proc hold_nets { nets } {
  set block [ord::get_db_block]
  set held {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes 0
  foreach net $nets {
    set wire [$net getWire]
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set special [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          # A via's shape is placed at the path's point
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach term [$net getITerms] {
      $term setSpecial
    }
    lappend held $net $copy $special
  }
  utl::info FLW 760 "ECO: [expr { [llength $held] / 3 }] kept nets held as special wiring ($boxes shapes)"
  return $held
}

proc release_nets { held } {
  foreach {net copy special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    foreach term [$net getITerms] {
      $term clearSpecial
    }
    if { [$net getWire] != "NULL" } {
      utl::error FLW 761 "ECO: held net [$net getName] was given a wire by the router"
    }
    $copy attach $net
    $net setWireOrdered 0
  }
  utl::info FLW 762 "ECO: [expr { [llength $held] / 3 }] held nets given back their wires"
}

# The routed database carries the route stage's access points. The router stopped with a segmentation fault
# in writing its own back (dbITerm::setAccessPoint) when held nets were present, in a trial on the tile's routed
# database, and ran to the end once the old ones were removed first.
proc remove_access_points {} {
  set points [[ord::get_db_block] getAccessPoints]
  foreach point $points {
    odb::dbAccessPoint_destroy $point
  }
  utl::info FLW 763 "ECO: [llength $points] access points of the route stage removed"
}

proc wire_signature { net } {
  set wire [$net getWire]
  set data [$wire count]
  for { set i 0 } { $i < [$wire length] } { incr i } {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# Guides of the held nets
# The router reads the guides of special nets too and stops on them (DRT-0218, a guide not connected to the
# design, in a trial on the tile's routed database), so a held net's guides are saved to a file and cleared, and
# put back when a later round routes that net again.
proc save_guides { net } {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend saved [list [[$guide getLayer] getName] [expr { $via == "NULL" ? "NULL" : [$via getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $saved
}

proc restore_guides { net saved } {
  set tech [ord::get_db_tech]
  foreach entry $saved {
    lassign $entry layer via x_low y_low x_high y_high congested jumper connected
    set via [expr { $via == "NULL" ? "NULL" : [$tech findLayer $via] }]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via \
      [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

proc guide_file {} {
  return $::env(RESULTS_DIR)/5_eco_guides.txt
}

proc read_guide_file {} {
  set guides [dict create]
  if { [file exists [guide_file]] } {
    set file [open [guide_file]]
    foreach line [split [read $file] "\n"] {
      if { [llength $line] == 2 } {
        dict set guides {*}$line
      }
    }
    close $file
  }
  return $guides
}

proc write_guide_file { guides } {
  set file [open [guide_file] w]
  dict for {name saved} $guides {
    puts $file [list $name $saved]
  }
  close $file
}

# Signal nets named in a violation report of the detailed router, and the count of violations
proc violation_nets { report_file } {
  set block [ord::get_db_block]
  if { ![file exists $report_file] } {
    utl::error FLW 768 "ECO: the detailed router's violation report $report_file is missing"
  }
  set report [open $report_file]
  set nets [dict create]
  set violations 0
  foreach line [split [read $report] "\n"] {
    if { [regexp {^\s*violation type:} $line] } {
      incr violations
    }
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 769 "ECO: net $name of the violation report $report_file is not in the database"
      }
      if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      dict set nets $name $net
    }
  }
  close $report
  return [list $violations [dict values $nets]]
}

# Signal nets with a pin on a cell within reach (dbu) of a violation of the report
# Run top-r10's first round left 104 of its 163 violations within 10 x 10 um, the densest spot of the south band
# (486 cells with 83 um2 in 14 x 8 um, 228 of them hold cells of the tree stage among the beat registers), where
# the ECO had put 11 cells. Routing again only the nets that
# the report named took round 2 from 3,472 violations to 575 in 16 passes and back to 2,718 in its seventeenth,
# against round 1's 163, since those nets' neighbours stayed held. Later rounds route every net of the cells
# around each violation, clock nets left to the tree unless the report names them.
proc nets_near_violations { report_file reach } {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $report_file]
  set boxes {}
  foreach line [split [read $report] "\n"] {
    if { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line - x1 y1 x2 y2] } {
      lappend boxes [list [expr { round($x1 * $unit) - $reach }] [expr { round($y1 * $unit) - $reach }] \
        [expr { round($x2 * $unit) + $reach }] [expr { round($y2 * $unit) + $reach }]]
    }
  }
  close $report
  set nets [dict create]
  if { ![llength $boxes] } {
    return {}
  }
  foreach instance [$block getInsts] {
    set box [$instance getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if { [$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1 } {
        set near 1
        break
      }
    }
    if { !$near } {
      continue
    }
    foreach term [$instance getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} } {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc round_report { round } {
  return $::env(REPORTS_DIR)/5_eco_drc_$round.rpt
}

# A round with nothing to route writes an empty report, so that the next one reads no violation
proc write_empty_report { round } {
  close [open [round_report $round] w]
}

# Rounds
# With every other net held, run top-r10's first routing of 2,715 nets went from 16,739 violations in its first
# pass to 207 in its sixteenth and about 150 from its twenty-fifth on, where held wires stood in the way. Round 1
# therefore ends after its pass 20. Each later round, in a session of its own, routes again every signal net that
# the last round's report names, held or not, on its own guides, and holds the rest. The router keeps its view
# of the design from one call to the next in a session: a second call there wrote a wire onto a net that had been
# made special since (FLW-0761 in a trial on the tile's routed database), hence one session for each round.
proc route_round { round } {
  set block [ord::get_db_block]
  set end_iteration [lindex {20 30 40 64} [expr { $round - 1 }]]
  if { $round == 1 } {
    file delete -force [guide_file]
  }
  set guides [read_guide_file]

  # Held nets route without their NDR
  # The tree's double-spacing rule made the router flag the kept clock wires against the M1 and M2 rails (103 of
  # the 105 violations that never cleared on the tile). The rule is cleared on every held net for the round and
  # put back after it; the nets that the round routes keep theirs.
  set rules [dict create]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      dict set rules [$net getName] [$net getNonDefaultRule]
    }
  }

  set holding {}
  set signatures [dict create]
  set routing 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      incr routing
      continue
    }
    set name [$net getName]
    if { [dict exists $guides $name] } {
      $net clearGuides
    } else {
      dict set guides $name [save_guides $net]
    }
    if { [dict exists $rules $name] } {
      $net setNonDefaultRule NULL
    }
    dict set signatures $name [wire_signature $net]
    lappend holding $net
  }
  write_guide_file $guides
  utl::info FLW 772 "ECO: routing round $round routes $routing nets, up to pass $end_iteration"

  remove_access_points
  set held [hold_nets $holding]
  set route_args [list -output_drc [round_report $round] -verbose 1 -droute_end_iter $end_iteration]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  release_nets $held

  set altered 0
  foreach net $holding {
    if { [$net getWire] == "NULL" || [wire_signature $net] != [dict get $signatures [$net getName]] } {
      incr altered
    }
  }
  if { $altered } {
    utl::error FLW 773 "ECO: $altered held nets came back with other wires"
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  lassign [violation_nets [round_report $round]] violations nets
  utl::info FLW 770 "ECO: routing round $round left $violations violations on [llength $nets] signal nets"
}
