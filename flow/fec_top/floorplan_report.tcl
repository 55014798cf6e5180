# Floorplan figures of fec_top: outline, tiles, pins and grid

source [file join [file dirname [info script]] plan.tcl]
read_db $::env(TOP_RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set lines {}

proc um {value} {
  return [format %.3f [expr { $value / $::dbu }]]
}

# Outline
set die [$block getDieArea]
lappend lines "die [um [$die dx]] x [um [$die dy]] um, notch x >= $plan::notch_x, y < $plan::notch_y"
set notch_rows 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  if { [$box xMax] > $plan::notch_x * $dbu && [$box yMin] < $plan::notch_y * $dbu } {
    incr notch_rows
  }
}
lappend lines "rows $rows, of which $notch_rows reach into the notch"

# Tiles
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend tiles [$inst getName]
  }
}
set previous ""
foreach tile [lsort -dictionary $tiles] {
  set box [[$block findInst $tile] getBBox]
  set line "$tile at [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]],\
    centre [um [expr { ([$box xMin] + [$box xMax]) / 2 }]], [[$block findInst $tile] getOrient]"
  if { $previous != "" } {
    append line ", channel [um [expr { [$box xMin] - [$previous xMax] }]] um"
  }
  lappend lines $line
  set previous $box
}

# Pins by side
array set side_count {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box yMin] == 0 } {
        set side south
        set along [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } elseif { [$box yMax] == [$die yMax] } {
        set side north
        set along [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } elseif { [$box xMin] == 0 } {
        set side west
        set along [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        set side other
        set along 0
      }
      set key "$side $layer"
      if { ![info exists side_count($key)] } {
        set side_count($key) [list 0 $along $along]
      }
      lassign $side_count($key) count low high
      set side_count($key) [list [incr count] [expr { min($low, $along) }] [expr { max($high, $along) }]]
    }
  }
}
foreach key [lsort [array names side_count]] {
  lassign $side_count($key) count low high
  lappend lines "pins $key: $count from [um $low] to [um $high] um"
}

# Grid over the tile row: share of area per net on M8 and M9
proc overlap {box x0 y0 x1 y1} {
  set width [expr { min([$box xMax], $x1) - max([$box xMin], $x0) }]
  set height [expr { min([$box yMax], $y1) - max([$box yMin], $y0) }]
  return [expr { $width > 0 && $height > 0 ? double($width) * $height : 0.0 }]
}
set x0 [expr { ($plan::tile_first_centre - $plan::tile_pitch / 2) * $dbu }]
set x1 [expr { $x0 + $plan::tile_count * $plan::tile_pitch * $dbu }]
set y0 [expr { $plan::tile_y * $dbu }]
set y1 [expr { ($plan::tile_y + 80.0) * $dbu }]
set row_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
foreach net {VDD_FEC VSS} {
  foreach layer {M8 M9} {
    set covered 0.0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == $layer } {
          set covered [expr { $covered + [overlap $box $x0 $y0 $x1 $y1] }]
        }
      }
    }
    lappend lines "$net $layer covers [format %.1f [expr { 100.0 * $covered / $row_area }]]% of the tile row"
  }
}

# Stacks into the tiles, by M8 strap
set tile_box [[$block findInst u_tile0] getBBox]
array set stack_rows {}
foreach net {VDD_FEC VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] && [overlap $box [$tile_box xMin] [$tile_box yMin] [$tile_box xMax] [$tile_box yMax]] > 0 } {
        set via [$box getBlockVia]
        if { $via != "NULL" && [[$via getBottomLayer] getName] == "M6" } {
          set stack_rows($net,[expr { ([$box yMin] + [$box yMax]) / 2 }]) 1
        }
      }
    }
  }
}
lappend lines "u_tile0 is joined to the mesh under [llength [array names stack_rows]] M8 straps"

set report [open $::env(TOP_REPORTS)/floorplan.txt w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
