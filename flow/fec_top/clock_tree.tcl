# core_clk tree: our own trunk, root and branches, with leaf trees from the tree builder

# ORFS sources this file inside a proc, so the names that the procs share are global.
global tree_block tree_microns corner_insertion
set tree_block [ord::get_db_block]
set tree_microns [[ord::get_db_tech] getDbUnitsPerMicron]
set block $tree_block
set microns $tree_microns
source /opt/signoff/sdc.tcl

# New buffer at x y (um) on input_net, driving the given loads
# The new net must not share the buffer's name. A SPEF node of a net is written as NET:INDEX, which the reader
# takes for a pin of an instance of that name, and drops (STA-1652) with the parasitics behind it.
proc add_buffer {name cell x y input_net loads} {
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $::tree_block $master $name]
  $buffer setLocation [expr { int($x * $::tree_microns) }] [expr { int($y * $::tree_microns) }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::tree_block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $output
}

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr { $x / double($::tree_microns) }] [expr { $y / double($::tree_microns) }]]
}

proc centre {iterms} {
  set xs [lmap iterm $iterms { lindex [location $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [location $iterm] 1 }]
  set count [llength $iterms]
  return [list [expr { [tcl::mathop::+ {*}$xs] / $count }] [expr { [tcl::mathop::+ {*}$ys] / $count }]]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# Register clock pins below a net, through buffers and clock gates. The tree builder's dummy loads drive
# nothing and are passed over.
proc leaf_registers {net} {
  set found {}
  foreach iterm [loads $net] {
    set instance [$iterm getInst]
    set output [lindex [lmap term [$instance getITerms] {
      expr { [$term isOutputSignal] ? $term : [continue] }
    }] 0]
    set cell [[$instance getMaster] getName]
    if { [string match BUF* $cell] || [string match ICG* $cell] } {
      if { [$output getNet] != "NULL" } {
        lappend found {*}[leaf_registers [$output getNet]]
      }
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      lappend found $iterm
    }
  }
  return $found
}

# Mean arrival over some pins in ps, as a dict by corner. The helper of the SDC gives each pin's
# arrival midway between early and late.
proc arrival {iterms {clock core_clk}} {
  set sums {}
  foreach iterm $iterms {
    set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $times $clock] {
      set sum [expr { [dict exists $sums $corner] ? [dict get $sums $corner] : 0.0 }]
      dict set sums $corner [expr { $sum + $time * 1e12 }]
    }
  }
  return [dict map {corner sum} $sums { expr { $sum / [llength $iterms] } }]
}

proc timing_update {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Tile insertion delay
# The tiles' Liberty gives the clock's path inside the tile as min and max clock tree path arcs. The tile
# clock pins are reached earlier than the top's registers by the midpoint of the rising ones.
set corner_insertion {}
foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
  set tile_lib [lsearch -inline -glob $::env($variable) *fec_tile*]
  set file [open $tile_lib]
  set text [read $file]
  close $file
  set clock_pin [string range $text [string first {pin("clk")} $text] end]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> late
  dict set corner_insertion $corner [expr { ($early + $late) / 2.0 }]
}
utl::info FLW 760 [format "tile clock insertion %.1f ps at SS, %.1f at FF" [dict get $corner_insertion slow] \
  [dict get $corner_insertion fast]]

# Sinks of the tree's top
set core_net [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]
set tile_gates {}
set beat_gates {}
set stream_gates {}
set lane_gates {}
set free {}
foreach iterm [loads $core_net] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  switch -glob $name {
    u_tile_clk_gate* { lappend tile_gates $iterm }
    u_beat_in.module_slice*.u_clock_gate* { lappend beat_gates $iterm }
    u_stream.tile*.u_clock_gate* { lappend stream_gates $iterm }
    u_counters.lane*.u_clock_gate* { lappend lane_gates $iterm }
    default {
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        utl::error FLW 761 "clock gate $name on core_clk belongs to no bank"
      }
      lappend free $iterm
    }
  }
}
utl::info FLW 762 "core_clk tree sinks: [llength $tile_gates] tile gates, [llength $beat_gates] beat gates,\
  [llength $stream_gates] stream gates, [llength $lane_gates] lane gates, [llength $free] registers"

# Tile clock pins
# An ICGx2 alone drives a tile's clock pin (7.7 fF) with 68 ps of slew at SS, so a BUFx4 goes between them.
set tile_pins {}
foreach gate $tile_gates {
  set gate_net [[[$gate getInst] findITerm GCLK] getNet]
  set pin [lindex [loads $gate_net] 0]
  lassign [location $gate] x y
  add_buffer core_clock_[[$pin getInst] getName] BUFx4_ASAP7_75t_R $x $y $gate_net [list $pin]
  dict set tile_pins $gate $pin
}

# Tile row geometry
set tiles [lmap instance [$block getInsts] {
  expr { [[$instance getMaster] getName] == "fec_tile" ? $instance : [continue] }
}]
set row_west [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] xMax }]]
set row_south [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMin }]]
set row_north [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMax }]]
lassign [lmap value [list $row_west $row_east $row_south $row_north] { expr { $value / double($microns) } }] \
  row_west row_east row_south row_north
# The trunk, root and hub run 12 um below the tile row, the hub 8 um east of the root. At 4 um and 2 um, run
# top-r9's root, hub and their feeders sat together in the band's top row at the tiles' edge, where its VDD drop
# peaked (2.22% against 2.1).
set south_y [expr { $row_south - 12.0 }]
set north_y [expr { $row_north + 6.0 }]
set middle_x [expr { ($row_west + $row_east) / 2.0 }]

# Register taps
# The registers on the mux's own net are split by a 60 um grid, and each square gets a tap for the tree builder.
# Each tap is hung later from the nearest buffer of the tree's top.
set squares {}
foreach iterm $free {
  lassign [location $iterm] x y
  dict lappend squares "[expr { int($x / 60.0) }] [expr { int($y / 60.0) }]" $iterm
}
set taps {}
foreach square [lsort [dict keys $squares]] {
  set iterms [dict get $squares $square]
  set name core_clock_tap[dict size $taps]
  dict set taps $name [add_buffer $name BUFx24_ASAP7_75t_R {*}[centre $iterms] $core_net $iterms]
}
set tap_inputs [lmap name [dict keys $taps] { [$block findInst $name] findITerm A }]
dict set taps core_clock_lane_tap \
  [add_buffer core_clock_lane_tap BUFx24_ASAP7_75t_R {*}[centre $lane_gates] $core_net $lane_gates]

# Trunk
# The trunk runs east from the mux at its pin, south at the west end of the tile row, and east again along the
# south band to the root below the middle of the row, with a BUFx24 about every 100 um.
lassign [location [[$block findInst u_core_clk_mux.u_mux] findITerm Y]] mux_x mux_y
set bend_x [expr { $row_west - 8.0 }]
set corners [list [list $mux_x $mux_y] [list $bend_x $mux_y] [list $bend_x $south_y] [list $middle_x $south_y]]
set length 0.0
foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
  set length [expr { $length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])
  }]
}
# The mux drives the first stage alone, right beside it.
set trunk_loads [lmap iterm [loads $core_net] { expr { $iterm in $tap_inputs ? [continue] : $iterm } }]
set net [add_buffer core_clock_trunk0 BUFx24_ASAP7_75t_R [expr { $mux_x + 3.0 }] $mux_y $core_net $trunk_loads]
set stages [expr { int(ceil($length / 100.0)) }]
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set remaining [expr { $length * $stage / $stages }]
  lassign [lindex $corners end] x y
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    set span [expr { abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1]) }]
    if { $remaining < $span } {
      set fraction [expr { $span > 0 ? $remaining / $span : 0.0 }]
      set x [expr { [lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0]) }]
      set y [expr { [lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1]) }]
      break
    }
    set remaining [expr { $remaining - $span }]
  }
  set name [expr { $stage == $stages ? "core_clock_root" : "core_clock_trunk$stage" }]
  set net [add_buffer $name BUFx24_ASAP7_75t_R $x $y $net [loads $net]]
}
set root_net $net

# Branches
# The tile clock pins are the latest sinks, since every tile register follows its pin by the tile's own
# insertion delay, so the root drives only the tile branches and a hub beside it. The hub feeds one buffer
# in the middle of each half of the beat gates and one at the north end of the middle channel. Each beat half
# feeds one buffer per quarter of the beat gates, and the delay of a quarter's 16 gates is made up ahead of that
# buffer, so that they share one chain.
proc halves {iterms} {
  set sorted [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [location $iterm] 0] }]]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lmap pair [lrange $sorted 0 $half-1] { lindex $pair 0 }] \
    [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]]
}
# The tile gates hang from one buffer per quarter of the row. One buffer per half drove four gates and, after
# the tree stage, their enable registers over 150 um, 70.2 ps of clock slew at TT at the far ones in run top-r9's
# sign-off against 60.
foreach side {west east} half [halves $tile_gates] {
  foreach gates [halves $half] index {0 1} {
    add_buffer core_clock_tile_$side$index BUFx24_ASAP7_75t_R {*}[centre $gates] $root_net $gates
  }
}
set hub_net [add_buffer core_clock_hub BUFx24_ASAP7_75t_R [expr { $middle_x + 8.0 }] $south_y $root_net {}]
set beat_quarters {}
foreach side {west east} gates [halves $beat_gates] {
  set half_net [add_buffer core_clock_beat_$side BUFx24_ASAP7_75t_R {*}[centre $gates] $hub_net {}]
  foreach part [halves $gates] index {0 1} {
    add_buffer core_clock_beat_$side$index BUFx24_ASAP7_75t_R {*}[centre $part] $half_net $part
    lappend beat_quarters [[$block findInst core_clock_beat_$side$index] findITerm A]
  }
}
set north_loads [concat $stream_gates [list [[$block findInst core_clock_lane_tap] findITerm A]]]
set north_net [add_buffer core_clock_north BUFx24_ASAP7_75t_R $middle_x $north_y $hub_net $north_loads]
foreach side {west east} gates [halves $stream_gates] {
  add_buffer core_clock_stream_$side BUFx24_ASAP7_75t_R {*}[centre $gates] $north_net $gates
}

# Taps to the nearest buffer of the tree's top
# Each tap hangs from a feeder beside that buffer, so that the tap's wire does not load the tree's top.
proc nearest {input points} {
  lassign [location $input] x y
  set distance 1e9
  foreach point $points {
    lassign [location [$point findITerm Y]] point_x point_y
    if { abs($x - $point_x) + abs($y - $point_y) < $distance } {
      set distance [expr { abs($x - $point_x) + abs($y - $point_y) }]
      set found $point
    }
  }
  return $found
}
set branch_points [lmap instance [$block getInsts] {
  expr { [regexp {^core_clock_(trunk|root|hub|north|stream_|tile_|beat_(west|east)$)} [$instance getName]] ?
    $instance : [continue] }
}]
foreach input $tap_inputs {
  set point [nearest $input $branch_points]
  set feeder core_clock_feed_[$point getName]
  if { [$block findInst $feeder] == "NULL" } {
    add_buffer $feeder BUFx24_ASAP7_75t_R {*}[location [$point findITerm Y]] [[$point findITerm Y] getNet] {}
  }
  $input disconnect
  $input connect [[[$block findInst $feeder] findITerm Y] getNet]
}

# axi_clk tap
# The axi_clk registers on the mux's own net get a tap, so that they can be made to wait for the gated ones.
set axi_net [[[$block findInst u_axi_clk_mux.u_mux] findITerm Y] getNet]
set axi_gates {}
set axi_free {}
foreach iterm [loads $axi_net] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend axi_gates $iterm
  } else {
    lappend axi_free $iterm
  }
}
set axi_tap [add_buffer axi_clock_tap BUFx24_ASAP7_75t_R {*}[centre $axi_free] $axi_net $axi_free]

# Leaf trees
# Every gated net and tap is listed, since the tree builder leaves an unlisted net behind a gate as it is. The
# small axi_clk tree is built in the same run, because a second run in one session crashed placing its dummy
# loads. Both runs need the wire unit given, or the second fails its characterisation (CTS-0065). Clock net
# repair also buffers the long nets of the tree's top.
set leaf_nets [lmap iterm [concat $beat_gates $stream_gates $lane_gates] {
  [[[$iterm getInst] findITerm GCLK] getNet] getName
}]
foreach net [dict values $taps] {
  lappend leaf_nets [$net getName]
}
lappend leaf_nets [$axi_tap getName]
foreach iterm $axi_gates {
  lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -wire_unit 20 -sink_clustering_enable -repair_clock_nets -clk_nets [join $leaf_nets " "]
timing_update

# Balance
# Each sink of the tree's top gets a chain of BUFx4 ahead of it, so that its registers (or for a tile gate,
# the tile's own registers) meet the latest at SS. The first stage of a chain carries the branch's wire and
# the later ones do not, so each chain is sized from its own measured delay per stage, a few rounds over,
# and the last stage of each is then resized to trim what is left.
global top_sinks chains
set top_sinks {}
foreach iterm $beat_quarters {
  dict set top_sinks $iterm [leaf_registers [[[$iterm getInst] findITerm Y] getNet]]
}
foreach iterm $stream_gates {
  dict set top_sinks $iterm [leaf_registers [[[$iterm getInst] findITerm GCLK] getNet]]
}
dict for {name net} $taps {
  dict set top_sinks [[$block findInst $name] findITerm A] [leaf_registers $net]
}
dict for {gate pin} $tile_pins {
  dict set top_sinks $gate [list $pin]
}
proc expected {iterm} {
  set times [arrival [dict get $::top_sinks $iterm]]
  set first [lindex [dict get $::top_sinks $iterm] 0]
  if { [[[$first getInst] getMaster] getName] == "fec_tile" } {
    set times [dict map {corner time} $times { expr { $time + [dict get $::corner_insertion $corner] } }]
  }
  return $times
}

proc add_stage {iterm} {
  lassign [location $iterm] x y
  set name "core_clock_delay[lsearch [dict keys $::top_sinks] $iterm]_[llength [dict get $::chains $iterm]]"
  add_buffer $name BUFx4_ASAP7_75t_R $x $y [$iterm getNet] [list $iterm]
  dict lappend ::chains $iterm $name
}

proc remove_stage {iterm} {
  set stage [$::tree_block findInst [lindex [dict get $::chains $iterm] end]]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  dict set ::chains $iterm [lrange [dict get $::chains $iterm] 0 end-1]
}

# Beat gates within a quarter
# The gates of a quarter differ by up to 50 ps at SS, so each one gets BUFx4 stages (about 30 ps each) up to the
# latest of its quarter before the quarter's chain is sized. A second round overshot, since the latest gate moves.
set trims 0
foreach quarter $beat_quarters {
  set gates [loads [[[$quarter getInst] findITerm Y] getNet]]
  set times [lmap gate $gates { dict get [arrival [leaf_registers [[[$gate getInst] findITerm GCLK] getNet]]] slow }]
  set top [tcl::mathfunc::max {*}$times]
  foreach gate $gates time $times {
    lassign [location $gate] x y
    for { set stage 0 } { $stage < int(round(($top - $time) / 30.0)) } { incr stage } {
      add_buffer core_clock_trim[incr trims] BUFx4_ASAP7_75t_R $x $y [$gate getNet] [list $gate]
    }
  }
}
timing_update

set chains {}
set step {}
dict for {iterm registers} $top_sinks {
  dict set chains $iterm {}
  dict set step $iterm 45.0
}
set latest 0.0
dict for {iterm registers} $top_sinks {
  set time [dict get [expected $iterm] slow]
  if { $time > $latest } {
    set latest $time
    set latest_sink [[$iterm getInst] getName]
  }
}
utl::info FLW 766 [format "latest registers at %.1f ps at SS, below %s" $latest $latest_sink]
for { set round 0 } { $round < 6 } { incr round } {
  set changes {}
  dict for {iterm registers} $top_sinks {
    set time [dict get [expected $iterm] slow]
    set stages [llength [dict get $chains $iterm]]
    set count [expr { int(round(($latest - $time) / [dict get $step $iterm])) }]
    if { $stages == 0 } {
      set count [expr { min(1, $count) }]
    }
    set count [expr { max(-$stages, min(40 - $stages, $count)) }]
    if { $count != 0 } {
      dict set changes $iterm [list $count $time]
    }
    for { set stage 0 } { $stage < $count } { incr stage } {
      add_stage $iterm
    }
    for { set stage 0 } { $stage < -$count } { incr stage } {
      remove_stage $iterm
    }
  }
  timing_update
  utl::info FLW 764 "balance round $round: [dict size $changes] chains changed"
  if { ![dict size $changes] } {
    break
  }
  dict for {iterm change} $changes {
    lassign $change count time
    set delay [expr { ([dict get [expected $iterm] slow] - $time) / $count }]
    dict set step $iterm [expr { max(15.0, $delay) }]
  }
}

# Trim
# Resizing the last stage of a chain moves it by a few ps. The offsets are measured on the longest chain.
set trim_sink [lindex [lsort -stride 2 -index 1 -command {apply {{a b} { expr { [llength $a] - [llength $b] } }}} \
  -decreasing $chains] 0]
set trim_stage [$block findInst [lindex [dict get $chains $trim_sink] end]]
set base [dict get [expected $trim_sink] slow]
set offsets {}
foreach size {2 3 5 6f 8 12} {
  set cell BUFx${size}_ASAP7_75t_R
  $trim_stage swapMaster [[ord::get_db] findMaster $cell]
  timing_update
  dict set offsets $cell [expr { [dict get [expected $trim_sink] slow] - $base }]
}
dict set offsets BUFx4_ASAP7_75t_R 0.0
$trim_stage swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
utl::info FLW 767 "trim offsets: [dict map {cell offset} $offsets { format %.1f $offset }]"
timing_update
dict for {iterm chain} $chains {
  if { ![llength $chain] } {
    continue
  }
  set gap [expr { $latest - [dict get [expected $iterm] slow] }]
  set best BUFx4_ASAP7_75t_R
  dict for {cell offset} $offsets {
    if { abs($gap - $offset) < abs($gap - [dict get $offsets $best]) } {
      set best $cell
    }
  }
  [$block findInst [lindex $chain end]] swapMaster [[ord::get_db] findMaster $best]
}

timing_update
dict for {iterm registers} $top_sinks {
  set times [expected $iterm]
  utl::info FLW 765 [format "%-45s %4d sinks %6.1f ps at SS, %6.1f at FF, %2d delay stages" \
    [[$iterm getInst] getName] [llength $registers] [dict get $times slow] [dict get $times fast] \
    [llength [dict get $chains $iterm]]]
}

# axi_clk balance
# The tap's registers are brought to the mean of the gated ones at SS by BUFx4 stages ahead of the tap.
set gated [concat {*}[lmap iterm $axi_gates { leaf_registers [[[$iterm getInst] findITerm GCLK] getNet] }]]
set axi_input [[$block findInst axi_clock_tap] findITerm A]
set axi_registers [leaf_registers $axi_tap]
proc axi_gap {gated registers} {
  return [expr { [dict get [arrival $gated axi_clk] slow] - [dict get [arrival $registers axi_clk] slow] }]
}
set gap [axi_gap $gated $axi_registers]
set axi_stages 0
lassign [location $axi_input] x y
while { $gap > 15.0 && $axi_stages < 10 } {
  add_buffer axi_clock_delay$axi_stages BUFx4_ASAP7_75t_R $x $y [$axi_input getNet] [list $axi_input]
  incr axi_stages
  timing_update
  set gap [axi_gap $gated $axi_registers]
}
utl::info FLW 768 [format "axi_clk balance: %d delay stages, gated registers later by %.1f ps at SS" \
  $axi_stages $gap]
detailed_placement

# The stage runs the tree builder once more after this file. Given only the clock port's net, which has a
# single load, it builds nothing.
set port_net [[[$block findInst u_core_clk_mux.u_mux] findITerm A1] getNet]
set ::env(CTS_ARGS) "-wire_unit 20 -clk_nets [$port_net getName]"
