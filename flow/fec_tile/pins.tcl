# Tile pins: inputs on the south edge, outputs on the north edge, in codeword order on M3 and M5

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Codeword k of a port bit, or -1 for the pins that serve the whole tile
proc tile_pin_codeword {name} {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        return -1
    }
    switch $bus {
        in_data    { return [expr {$bit / 256}] }
        out_data   { return [expr {$bit / 232}] }
        out_lane   { return [expr {$bit / 7}] }
        out_poison -
        out_fixed  { return $bit }
    }
    return -1
}

# Sort key: bus rank, then bit
proc tile_pin_key {name} {
    regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> bus bit
    set rank [lsearch {in_data out_data out_poison out_fixed out_lane} $bus]
    return [format "%02d %s %05d" [expr {$rank < 0 ? 99 : $rank}] $bus [expr {$bit eq "" ? 0 : $bit}]]
}

# Edge order of a set of ports: codeword 0, the tile-wide pins, codeword 1. Data bits run west to
# east, and the status bits of each codeword sit between its data and the tile centre.
proc tile_pin_order {bterms} {
    set groups {}
    foreach bterm $bterms {
        set name [$bterm getName]
        dict lappend groups [tile_pin_codeword $name] [list [tile_pin_key $name] $name]
    }
    set centre {}
    set order {}
    foreach codeword [lsort -integer [dict keys $groups]] {
        set names [lmap entry [lsort -index 0 [dict get $groups $codeword]] {lindex $entry 1}]
        if {$codeword == -1} {
            set centre $names
            continue
        }
        set data [lsearch -all -inline -regexp $names {^(in|out)_data\[}]
        set status [lsearch -all -inline -not -regexp $names {^(in|out)_data\[}]
        lappend order [expr {$codeword % 2 == 0 ? [concat $data $status] : [concat $status $data]}]
    }
    return [concat [lindex $order 0] $centre {*}[lrange $order 1 end]]
}

# Nearest track of a vertical layer to x (dbu)
proc tile_pin_track {block layer x} {
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    set index [expr {max(0, min($count - 1, round(double($x - $origin) / $step)))}]
    return [expr {$origin + $index * $step}]
}

# Spread names evenly over [left, right] (dbu) on one edge, alternating M3 and M5
proc tile_pin_spread {block names left right edge_y} {
    set tech [[ord::get_db] getTech]
    set count [llength $names]
    set pitch [expr {double($right - $left) / $count}]
    set index 0
    foreach name $names {
        set layer [$tech findLayer [expr {$index % 2 == 0 ? "M3" : "M5"}]]
        set x [tile_pin_track $block $layer [expr {round($left + ($index + 0.5) * $pitch)}]]
        tile_pin_place $name $layer $x $edge_y
        incr index
    }
}

proc tile_pin_place {name layer x edge_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$layer getWidth]) / $dbu}]
    place_pin -pin_name $name -layer [$layer getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($edge_y) / $dbu}]] \
        -pin_size [list $width $::tile_pin_length] -force_to_die_boundary
}

# Pins reach 0.2 um into the die, inside the core margin that keeps the grid away from the edge
set ::tile_pin_length 0.2

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch [$bterm getIoType] {
        INPUT  { lappend inputs $bterm }
        OUTPUT { lappend outputs $bterm }
        default { utl::error FLW 930 "Port [$bterm getName] is neither input nor output" }
    }
}

# Corner keep-out of 1 um on each edge
set keep_out [expr {round(1.0 * $dbu)}]
set left [expr {[$die xMin] + $keep_out}]
set right [expr {[$die xMax] - $keep_out}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# South edge: clk at the centre on M5, the other inputs split evenly either side of it
set clock [$block findBTerm clk]
set south [tile_pin_order [lsearch -all -inline -not $inputs $clock]]
set half [expr {([llength $south] + 1) / 2}]
set gap [expr {round(0.5 * double($right - $left) / ([llength $south] + 1))}]
tile_pin_spread $block [lrange $south 0 [expr {$half - 1}]] $left [expr {$centre - $gap}] [$die yMin]
tile_pin_spread $block [lrange $south $half end] [expr {$centre + $gap}] $right [$die yMin]
set clock_layer [$tech findLayer M5]
tile_pin_place clk $clock_layer [tile_pin_track $block $clock_layer $centre] [$die yMin]

# North edge: outputs in the same codeword order, so the top's clamps and stream bits line up
tile_pin_spread $block [tile_pin_order $outputs] $left $right [$die yMax]

utl::info FLW 931 "Placed [llength $inputs] input pins south and [llength $outputs] output pins north"
