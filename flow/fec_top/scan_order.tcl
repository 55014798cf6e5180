# Scan chains of the top ordered by clock arrival, once the tree is built
#
# After global placement the chains were stitched by location alone (post_global_place.tcl), so a hop often
# ran from a register on an early leaf to one on a late leaf, which then needed delay cells: run top-r9's
# tree stage put 1,197 chains of hold cells in front of scan inputs, most of them on hops between the beat
# registers of different clock gates. Here each chain keeps its registers, its head and its tail, and its
# registers are ordered again from the latest clock arrival to the earliest. A hop from a later to an earlier
# register cannot miss hold, since the launch comes after the capture edge. The registers are grouped by arrival
# in steps of $step ps at SS, and within a group the chain runs to the nearest register not yet taken. The
# registers on each side of the tile row stay together, so that a chain crosses the row once.
#
# The shift period is 10 ns (shift.sdc), so the longer hops cost no setup that matters. The chain file is
# written again in the new order for the shift simulation. The order depends only on each chain's set of
# registers, their places and their arrivals, so a second run of the stage gives the same chains.

namespace eval scan_order {}

# Clock arrival at a register's clock pin at one corner, in ps
proc scan_order::arrival {inst corner} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
  if { [llength $pin] != 1 } {
    utl::error FLW 751 "[$inst getName] has [llength $pin] register clock pins"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
  set found {}
  dict for {clock times} $arrivals {
    if { [dict exists $times $corner] } {
      set found [expr { [dict get $times $corner] * 1e12 }]
    }
  }
  if { $found == "" } {
    utl::error FLW 752 "no clock arrival at [$inst getName] at corner $corner"
  }
  return $found
}

proc scan_order::centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nearest-neighbour walk through items {name x y inst}, from x y
proc scan_order::walk {items x y} {
  set order {}
  set items [lsort -index 0 $items]
  while { [llength $items] } {
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 3]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

# Driver terminal of a net, or ""
proc scan_order::driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A net that has lost its last load: remove it, and the buffer or delay cell driving it if that cell now drives
# nothing
proc scan_order::drop_dangling {net} {
  set block [ord::get_db_block]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [continue] : $iterm } }]
    if { [llength $loads] } {
      return
    }
    set driver [driver $net]
    if { $driver == "" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Read the chain file, order each chain by arrival, reconnect and write the file again.
proc scan_order::order_chains {chain_file step} {
  set block [ord::get_db_block]
  set row_south [tcl::mathfunc::min {*}[lmap tile [$block getInsts] {
    expr { [[$tile getMaster] getName] == "fec_tile" ? [[$tile getBBox] yMin] : [continue] } }]]
  sta::worst_slack_cmd max

  set input [open $chain_file]
  set lines [split [read $input] \n]
  close $input
  set chains {}
  foreach line $lines {
    if { [regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index head tail length] } {
      lappend chains [list $index $head $tail $length]
      set members($index) {}
    } elseif { $line != "" && ![string match "#*" $line] } {
      lappend members($index) $line
    }
  }
  if { [llength $chains] == 0 } {
    utl::error FLW 753 "no chain in $chain_file"
  }

  set output [open $chain_file.new w]
  puts $output "# Scan chains of [$block getName], written by flow/common/scan.tcl after global placement and"
  puts $output "# ordered by clock arrival by flow/fec_top/scan_order.tcl after the clock tree. Each line after a"
  puts $output "# chain header is a flop in shift order from the head. Every flop is an SDFH that drives the next SI"
  puts $output "# from QN, so each hop inverts the shifted bit."
  set late_hops 0
  set worst_gap 0.0
  foreach chain $chains {
    lassign $chain index head tail length
    if { [llength $members($index)] != $length } {
      utl::error FLW 754 "chain $index lists [llength $members($index)] flops, not $length"
    }
    if { ![regexp {^scan_in\[(\d+)\]$} $head -> bit] } {
      utl::error FLW 755 "chain $index starts at $head, not a scan_in bit"
    }
    set head_net [$block findNet scan_head_$bit]
    if { $head_net == "NULL" } {
      utl::error FLW 756 "no net scan_head_$bit"
    }
    lassign [split $tail /] tail_inst tail_pin
    set tail_term [[$block findInst $tail_inst] findITerm $tail_pin]

    # Groups by side of the tile row, then by arrival at SS, latest first (lsort is stable)
    set groups {}
    foreach name $members($index) {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 757 "chain $index names an unknown flop $name"
      }
      set arrival [arrival $inst slow]
      lassign [centre $inst] x y
      set side [expr { $y < $row_south ? 0 : 1 }]
      set group [expr { -int(floor($arrival / $step)) }]
      dict lappend groups [list $side $group] [list $name $x $y $inst $arrival]
    }
    set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $groups]]]

    # The side that ends earlier goes last, since the hop between the sides runs from the first side's earliest
    # register to the second side's latest (the tile enable registers on the early branch sit south of the row).
    set sides [lsort -unique [lmap key $keys { lindex $key 0 }]]
    if { [llength $sides] == 2 } {
      foreach side $sides {
        set times [lmap item [concat {*}[lmap key $keys { expr { [lindex $key 0] == $side ?
          [dict get $groups $key] : [continue] } }]] { lindex $item 4 }]
        set earliest($side) [tcl::mathfunc::min {*}$times]
        set latest($side) [tcl::mathfunc::max {*}$times]
      }
      if { $latest(0) - $earliest(1) < $latest(1) - $earliest(0) } {
        set keys [concat [lmap key $keys { expr { [lindex $key 0] == 1 ? $key : [continue] } }] \
          [lmap key $keys { expr { [lindex $key 0] == 0 ? $key : [continue] } }]]
      }
    }
    set head_driver [driver $head_net]
    lassign [centre [$head_driver getInst]] x y
    set order {}
    foreach key $keys {
      set walked [walk [dict get $groups $key] $x $y]
      lappend order {*}$walked
      lassign [centre [lindex $walked end]] x y
    }

    # Keep a synchroniser's first stage off the end of the chain
    set end [expr { [llength $order] - 1 }]
    for { set last $end } { $last >= 0 } { incr last -1 } {
      if { ![string match *u_first [[lindex $order $last] getName]] } {
        break
      }
    }
    if { $last < 0 } {
      utl::error FLW 758 "every flop of chain $index is a synchroniser's first stage"
    }
    if { $last != $end } {
      set order [linsert [lreplace $order $last $last] end [lindex $order $last]]
    }

    # Reconnect: every SI and the tail come off their nets first.
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" && [$si getNet] != $head_net } {
        lappend old_nets [$si getNet]
      }
      $si disconnect
    }
    if { [$tail_term getNet] != "NULL" } {
      lappend old_nets [$tail_term getNet]
    }
    $tail_term disconnect
    set previous $head_net
    set previous_arrival ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        utl::error FLW 759 "[$inst getName] has no QN net"
      }
    }
    $tail_term connect $previous
    foreach net [lsort -unique $old_nets] {
      drop_dangling $net
    }

    # Hops whose capture register arrives later than its launch register at SS by more than one step
    set arrivals {}
    foreach key $keys {
      foreach item [dict get $groups $key] {
        dict set arrivals [lindex $item 0] [lindex $item 4]
      }
    }
    set late 0
    set worst 0.0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set gap [expr { [dict get $arrivals [$to getName]] - [dict get $arrivals [$from getName]] }]
      if { $gap > $step } {
        incr late
      }
      set worst [expr { max($worst, $gap) }]
    }
    incr late_hops $late
    set worst_gap [expr { max($worst_gap, $worst) }]
    puts $output "chain $index $head $tail [llength $order]"
    foreach inst $order {
      puts $output [$inst getName]
    }
    utl::info FLW 760 [format "chain %d: %d flops in %d arrival groups, %d hops to a register over %.0f ps\
      later, the worst %.1f ps later" $index [llength $order] [llength $keys] $late $step $worst]
  }
  close $output
  file rename -force $chain_file.new $chain_file
  utl::info FLW 761 [format "scan chains ordered by arrival in steps of %.0f ps: %d hops to a register over a step\
    later, the worst %.1f ps later at SS" $step $late_hops $worst_gap]
}
