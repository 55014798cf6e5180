# Clock muxes, clock gates and the core_clk tree

set design_block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock muxes held at their pins
# Left free, the tree builder drags the core_clk mux about 264 um into the die towards the tree's root, and
# every sink then waits for that wire.
foreach mux {u_core_clk_mux.u_mux u_axi_clk_mux.u_mux} {
  set instance [$design_block findInst $mux]
  if { $instance == "NULL" } {
    utl::error FLW 712 "no clock mux $mux"
  }
  $instance setPlacementStatus FIRM
}

# Clock gates beside their loads
# Each tile gate goes just south of its tile's clock pin. The beat and stream gates go to the middle of their
# registers, which the placer had left up to 110 um away.
for { set tile 0 } { $tile < 8 } { incr tile } {
  set pin [[$design_block findInst u_tile$tile] findITerm clk]
  set gate [$design_block findInst u_tile_clk_gate$tile.u_icg]
  set pin_box [$pin getBBox]
  set gate_width [[$gate getMaster] getWidth]
  $gate setLocation [expr { [$pin_box xCenter] - $gate_width / 2 }] [expr { [$pin_box yMin] - 4 * $microns }]
}
foreach instance [$design_block getInsts] {
  set name [string map {\\ {}} [$instance getName]]
  if { ![string match {u_beat_in.module_slice*.u_clock_gate.u_icg} $name] &&
       ![string match {u_stream.tile*.u_clock_gate.u_icg} $name] } {
    continue
  }
  set xs {}
  set ys {}
  foreach term [[[$instance findITerm GCLK] getNet] getITerms] {
    if { [$term isInputSignal] } {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  $instance setLocation [expr { [tcl::mathop::+ {*}$xs] / $count }] [expr { [tcl::mathop::+ {*}$ys] / $count }]
}

# Tile clock enable registers beside their gates
# Both registers of each tile's enable sit next to the tile's clock gate, so the tree serves them from there
# and the wire from the sequencer is the only long one. The database keeps the brackets of these names escaped.
for { set tile 0 } { $tile < 8 } { incr tile } {
  set gate [$design_block findInst u_tile_clk_gate$tile.u_icg]
  lassign [$gate getLocation] gate_x gate_y
  foreach kind {clock_relay_copy clock_enable_copy} {
    set prefix "u_seq.$kind\[$tile\].held"
    set found {}
    foreach instance [$design_block getInsts] {
      if { [string first $prefix [string map {\\ {}} [$instance getName]]] == 0 } {
        lappend found $instance
      }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 710 "tile $tile has [llength $found] registers named $prefix, not one"
    }
    [lindex $found 0] setLocation $gate_x $gate_y
  }
}
detailed_placement
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 711 "$violations placement violations after moving the clock gates and their enable registers"
}

source [file join [file dirname [info script]] clock_tree.tcl]
