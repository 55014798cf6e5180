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
