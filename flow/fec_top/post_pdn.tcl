# Grid edits and checks after pdngen: the shared ground and the bump feed points

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [lindex [[$block findRegion TILE_ROW] getBoundaries] 0]
set row_x0 [expr { [$region xMin] / double($dbu) }]
set row_x1 [expr { [$region xMax] / double($dbu) }]
set row_y0 [expr { [$region yMin] / double($dbu) }]
set row_y1 [expr { [$region yMax] / double($dbu) }]

# Shared ground
# pdngen leaves the two grids' VSS apart around the region. Each VSS strap of the tile row grid is joined to
# the top grid's strap on the same line by a bridge on its own layer.
proc box_list {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set vss [$block findNet VSS]
set bridge_wire [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach layer {M8 M9} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set inside {}
  set outside {}
  foreach box [box_list VSS $layer] {
    set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set in_region [expr { $centre_x > $row_x0 * $dbu && $centre_x < $row_x1 * $dbu \
      && $centre_y > $row_y0 * $dbu && $centre_y < $row_y1 * $dbu }]
    set long [expr { $layer == "M9" ? [$box getDY] > [$box getDX] : [$box getDX] > [$box getDY] }]
    if { !$long } {
      continue
    }
    if { $in_region } {
      lappend inside $box
    } else {
      lappend outside $box
    }
  }
  foreach strap $inside {
    foreach other $outside {
      if { $layer == "M9" } {
        if { [$other xMin] != [$strap xMin] || [$other xMax] != [$strap xMax] } {
          continue
        }
        if { [$other yMax] < [$strap yMin] } {
          set gap [list [$strap xMin] [$other yMax] [$strap xMax] [$strap yMin]]
        } elseif { [$other yMin] > [$strap yMax] } {
          set gap [list [$strap xMin] [$strap yMax] [$strap xMax] [$other yMin]]
        } else {
          continue
        }
      } else {
        if { [$other yMin] != [$strap yMin] || [$other yMax] != [$strap yMax] } {
          continue
        }
        if { [$other xMax] < [$strap xMin] } {
          set gap [list [$other xMax] [$strap yMin] [$strap xMin] [$strap yMax]]
        } elseif { [$other xMin] > [$strap xMax] } {
          set gap [list [$strap xMax] [$strap yMin] [$other xMin] [$strap yMax]]
        } else {
          continue
        }
      }
      # Join only across the gap that pdngen cut at the region edge.
      set length [expr { $layer == "M9" ? [lindex $gap 3] - [lindex $gap 1] : [lindex $gap 2] - [lindex $gap 0] }]
      if { $length > 20 * $dbu } {
        continue
      }
      odb::dbSBox_create $bridge_wire $tech_layer {*}$gap STRIPE
      incr bridges
    }
  }
}
utl::info FLW 402 "VSS bridges between the grids: $bridges"

# Checks
# Every tile VDD pin on VDD_FEC, every bump feed point on an M9 strap of its net, and each net whole.
foreach tile [$block getInsts] {
  if { [[$tile getMaster] isBlock] } {
    set supply [[$tile findITerm VDD] getNet]
    if { $supply == "NULL" || [$supply getName] != "VDD_FEC" } {
      utl::error FLW 404 "[$tile getName] VDD is not on VDD_FEC"
    }
  }
}

set missed 0
foreach net {VDD VDD_FEC VSS} {
  set boxes($net) [box_list $net M9]
}
foreach point $bumps::sources {
  lassign $point net x y
  set found 0
  foreach box $boxes($net) {
    if { [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu && [$box yMin] <= $y * $dbu \
      && [$box yMax] >= $y * $dbu } {
      set found 1
      break
    }
  }
  if { !$found } {
    incr missed
    if { $missed <= 10 } {
      utl::warn FLW 405 "feed point $net $x $y is on no $net M9 strap"
    }
  }
}
if { $missed > 0 } {
  utl::error FLW 406 "$missed of [llength $bumps::sources] bump feed points miss their straps"
}
utl::info FLW 407 "[llength $bumps::sites] bumps, [llength $bumps::sources] feed points on their straps"

foreach net {VDD VDD_FEC VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
