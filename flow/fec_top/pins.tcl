# Pin placement of fec_top, by port name

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# Track grid of each pin layer, as made by the platform
namespace eval pins {
  variable track_offset {M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  variable track_pitch {M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  variable width {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  variable length 0.4
}

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 101 "fec_top has no port $name"
  }
  return $name
}

proc bus {name width} {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names [port "$name\[$bit\]"]
  }
  return $names
}

# Spread the pins evenly over one edge span, cycling through the layers.
proc spread {names side low high layers} {
  set offset $::pins::track_offset
  set pitch $::pins::track_pitch
  set width $::pins::width
  set length $::pins::length
  set count [llength $names]
  set step [expr { ($high - $low) / $count }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [expr { $low + ($index + 0.5) * $step }]
    set track [expr { round(($along - [dict get $offset $layer]) / [dict get $pitch $layer]) }]
    set along [expr { [dict get $offset $layer] + $track * [dict get $pitch $layer] }]
    set along [format %.3f $along]
    switch $side {
      south { set location [list $along 0] }
      north { set location [list $along $::plan::die_height] }
      west { set location [list 0 $along] }
    }
    if { $side == "west" } {
      set size [list $length [dict get $width $layer]]
    } else {
      set size [list [dict get $width $layer] $length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $step
}

# Layers
# Over the 390 um tile row, M3, M5 and M7 give about 5,400, 4,000 and 3,000 slots two tracks apart, for 4,104
# pins south and 3,729 north. Cycling through all three keeps the pins of one layer about 0.3 um apart.
set vertical_layers {M3 M5 M7}
set horizontal_layers {M4 M6}

# Beats from the PHY, south edge
# Module m takes one eighth of the tile row, module 0 at the west end. The row is the eight tile pitches less
# one nominal 10 um channel (155 to 545 um). Each valid bit enables the eight clock gates spread along its
# module's registers, so it sits in the middle of its module's share.
set row_west [expr { $plan::tile_first_centre - $plan::tile_pitch / 2 + 5.0 }]
set row_east [expr { $plan::tile_first_centre + ($plan::tile_count - 0.5) * $plan::tile_pitch - 5.0 }]
set share [expr { ($row_east - $row_west) / 8 }]
for { set module 0 } { $module < 8 } { incr module } {
  set names {}
  for { set bit 0 } { $bit < 512 } { incr bit } {
    if { $bit == 256 } {
      lappend names [port "phy_valid\[$module\]"]
    }
    lappend names [port "phy_data\[[expr { 512 * $module + $bit }]\]"]
  }
  set low [expr { $row_west + $module * $share }]
  set step [spread $names south $low [expr { $low + $share }] $vertical_layers]
}
utl::info FLW 102 "south pins: [format %.3f $step] um apart over $row_west to $row_east um on $vertical_layers"

# Stream, north edge
# Codeword c sits over tile c/2: the even codeword over the west half of the tile pitch, the odd one east.
set half [expr { $plan::tile_pitch / 2 }]
for { set codeword 0 } { $codeword < 16 } { incr codeword } {
  set names {}
  for { set bit 0 } { $bit < 232 } { incr bit } {
    lappend names [port "rx_data\[[expr { 232 * $codeword + $bit }]\]"]
  }
  lappend names [port "rx_poison\[$codeword\]"]
  if { $codeword == 8 } {
    set names [linsert $names 0 [port rx_valid]]
  }
  set low [expr { $plan::tile_first_centre - $half + $codeword * $half }]
  set step [spread $names north $low [expr { $low + $half }] $vertical_layers]
}
utl::info FLW 103 "north pins: [format %.3f $step] um apart over [expr { $plan::tile_first_centre - $half }] to\
  [expr { $plan::tile_first_centre - $half + 16 * $half }] um on $vertical_layers"

# Control and test, west edge
# Scan at the south end, clocks and resets in the middle beside the sequencer, AXI to the north.
set names [concat [bus scan_in 27] [bus scan_out 27] [port scan_clk] [port scan_mode] [port scan_en]]
spread $names west 10.0 60.0 $horizontal_layers

set names [list [port pwr_fec_good] [port pwr_fec_en] [port core_rst_n] [port core_clk] [port axi_clk] \
  [port axi_rst_n] [port irq]]
spread $names west 90.0 110.0 $horizontal_layers

set names {}
foreach {name width} {axi_awvalid 1 axi_awready 1 axi_awaddr 12 axi_awprot 3 axi_wvalid 1 axi_wready 1
  axi_wdata 32 axi_wstrb 4 axi_bvalid 1 axi_bready 1 axi_bresp 2 axi_arvalid 1 axi_arready 1 axi_araddr 12
  axi_arprot 3 axi_rvalid 1 axi_rready 1 axi_rdata 32 axi_rresp 2} {
  if { $width == 1 } {
    lappend names [port $name]
  } else {
    lappend names {*}[bus $name $width]
  }
}
spread $names west 120.0 190.0 $horizontal_layers

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] != "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 104 "pins left unplaced: [lrange $unplaced 0 9]"
}
