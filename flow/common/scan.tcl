# Scan insertion by odb: flop swap after the floorplan, chain stitching after global placement

namespace eval scan {}

# Scan twin of a plain flop master, or "" if it has none
proc scan::twin {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return SDFH$drive$suffix
    }
    return ""
}

# Swap every DFFHQN for the SDFH of the same drive and Vt. The two masters differ in their
# terminals, so odb's swapMaster refuses them: each flop is made again under its own name.
proc scan::swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set plain {}
    foreach inst [$block getInsts] {
        if {[twin [[$inst getMaster] getName]] ne ""} {
            lappend plain $inst
        }
    }

    foreach inst $plain {
        set name [$inst getName]
        set master [$db findMaster [twin [[$inst getMaster] getName]]]
        if {$master eq "NULL"} {
            utl::error FLW 901 "No scan twin of [[$inst getMaster] getName] in the libraries"
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }

        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
    }

    utl::info FLW 902 "Swapped [llength $plain] flops for scan flops"
    return [llength $plain]
}

# Net that the loads of an input port hang on: past the port buffer, if there is one
proc scan::port_load_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 903 "No port $port"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] eq [buffer_master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc scan::buffer_master {} {
    return [lindex $::env(SCAN_BUFFER) 0]
}

# A placed buffer from net "from" to net "to", near x y (microns)
proc scan::add_buffer {name from to x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [buffer_master]]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [lrange $::env(SCAN_BUFFER) 1 2] input output
    [$buffer findITerm $input] connect $from
    [$buffer findITerm $output] connect $to
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Terminal of a chain tail: an output port, or an instance pin written inst/pin
proc scan::tail_terminal {tail} {
    set block [ord::get_db_block]
    if {[string first / $tail] < 0} {
        set term [$block findBTerm $tail]
    } else {
        set slash [string last / $tail]
        set inst [$block findInst [string range $tail 0 [expr {$slash - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $tail [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL"} {
        utl::error FLW 904 "No chain tail $tail"
    }
    return $term
}

# Remove the tie cells of a net that has lost its last load, and the net
proc scan::drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set ties {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend ties [$iterm getInst]
    }
    foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of flops: bands from south to north, alternating in x, starting at the end
# of the first band nearest start_x (dbu)
proc scan::serpentine {flops start_x} {
    set points {}
    foreach flop $flops {
        lappend points [list {*}[center $flop] $flop]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set bottom [tcl::mathfunc::min {*}$ys]

    # Bands about two flop spacings tall keep each hop short in both directions
    set spacing [expr {sqrt(double($width) * $height / [llength $flops])}]
    set bands [expr {max(1, int(round($height / (2.0 * $spacing))))}]
    set band_height [expr {double($height) / $bands}]

    set ascending [expr {abs($start_x - [tcl::mathfunc::min {*}$xs]) <= abs($start_x - [tcl::mathfunc::max {*}$xs])}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set members {}
        foreach point $points {
            set index [expr {min($bands - 1, int(([lindex $point 1] - $bottom) / $band_height))}]
            if {$index == $band} {
                lappend members $point
            }
        }
        set members [lsort -integer -index 0 [lsort -index 2 $members]]
        if {!$ascending} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap member $members {lindex $member 2}]
        set ascending [expr {!$ascending}]
    }
    return $order
}

# Stitch flops into chains by location. The flops are split into as many groups as there are
# heads, west to east, and each group is chained in a serpentine from its head (an input port)
# to its tail (an output port or an instance pin). Every SDFH has only QN, so each hop inverts.
#   -flops list      dbInst flops to chain, all of one clock domain
#   -heads list      scan input ports, one a chain
#   -tails list      output ports or inst/pin names, one a chain
#   -enable port     scan enable input port
#   -file path       chain order, for the shift simulation
#   -avoid pattern   instances that must not end a chain (synchroniser first stages)
#   -early pattern   instances clocked from an early branch, which go to the end of their chain
proc scan::stitch {args} {
    array set option {-avoid *u_first -early {}}
    array set option $args
    foreach required {-flops -heads -tails -enable -file} {
        if {![info exists option($required)]} {
            utl::error FLW 905 "scan::stitch needs $required"
        }
    }
    set flops $option(-flops)
    set heads $option(-heads)
    set tails $option(-tails)
    set count [llength $heads]
    if {$count == 0 || $count != [llength $tails]} {
        utl::error FLW 906 "scan::stitch needs one tail for each head"
    }
    if {[llength $flops] < $count} {
        utl::error FLW 907 "[llength $flops] flops for $count chains"
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set enable [port_load_net $option(-enable)]

    # Groups west to east, sizes within one flop of each other
    set by_x [lsort -integer -index 0 [lsort -index 1 [lmap flop $flops {list [lindex [center $flop] 0] [$flop getName] $flop}]]]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $by_x] / $count}]
        set last [expr {($chain + 1) * [llength $by_x] / $count - 1}]
        lappend chains [lmap entry [lrange $by_x $first $last] {lindex $entry 2}]
    }

    set report [open $option(-file) w]
    puts $report "# Scan chains of [$block getName], written by flow/common/scan.tcl after global placement."
    puts $report "# Each line after a chain header is a flop in shift order from the head. Every flop is an"
    puts $report "# SDFH that drives the next SI from QN, so each hop inverts the shifted bit."

    for {set chain 0} {$chain < $count} {incr chain} {
        set head [lindex $heads $chain]
        set tail [lindex $tails $chain]
        set head_term [$block findBTerm $head]
        if {$head_term eq "NULL"} {
            utl::error FLW 908 "No chain head $head"
        }
        set pin_box [lindex [$head_term getBPins] 0]
        set pin_x [expr {[[$pin_box getBBox] xMin]}]
        set order [serpentine [lindex $chains $chain] $pin_x]

        # Early-clocked flops last, since a shift from one of them into a flop on the main tree misses hold
        if {$option(-early) ne ""} {
            set main {}
            set early {}
            foreach flop $order {
                if {[string match $option(-early) [$flop getName]]} {
                    lappend early $flop
                } else {
                    lappend main $flop
                }
            }
            set order [concat $main $early]
        }

        # Keep a synchroniser's first stage off the end of the chain
        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index >= 0} {incr index -1} {
            if {![string match $option(-avoid) [[lindex $order $index] getName]]} break
        }
        if {$index < 0} {
            utl::error FLW 909 "Every flop of chain $chain matches $option(-avoid)"
        }
        if {$index != $end} {
            set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
        }

        # Head buffer at the port
        set head_net [odb::dbNet_create $block "scan_head_$chain"]
        set head_y [expr {double([$core yMin]) / $dbu}]
        add_buffer "scan_head_buffer$chain" [$head_term getNet] $head_net \
            [expr {double($pin_x) / $dbu}] $head_y

        # Flops in order
        set previous $head_net
        foreach flop $order {
            [$flop findITerm SE] connect $enable
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_[regsub -all {\W} [$flop getName] _]_qn"]
            }
            set previous [$output getNet]
        }

        # Tail: the RTL tied it low. A port gets a buffer, an instance pin the last QN itself.
        set tail_term [tail_terminal $tail]
        set tie_net [$tail_term getNet]
        $tail_term disconnect
        if {[string first / $tail] < 0} {
            set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
            $tail_term connect $tail_net
            set tail_box [[lindex [$tail_term getBPins] 0] getBBox]
            set tail_y [expr {double([$core yMax] - $row_height) / $dbu}]
            add_buffer "scan_tail_buffer$chain" $previous $tail_net \
                [expr {double([$tail_box xMin]) / $dbu}] $tail_y
        } else {
            $tail_term connect $previous
        }
        drop_tie $tie_net

        puts $report "chain $chain $head $tail [llength $order]"
        foreach flop $order {
            puts $report [$flop getName]
        }
        utl::info FLW 910 "Chain $chain: $head to $tail, [llength $order] flops"
    }
    close $report
}
