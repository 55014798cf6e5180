# Own cells of the synthesized fec_top by type, and the kit cells that the wrappers must keep

read_db $::env(TOP_RESULTS)/1_synth.odb
set block [ord::get_db_block]

set total 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
array set by_type {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { ![info exists by_type($name)] } {
    set by_type($name) 0
  }
  incr by_type($name)
  incr total
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
}

# Flops by unit, from the register names that synthesis keeps
array set flops {}
foreach inst [$block getInsts] {
  if { ![string match DFF* [[$inst getMaster] getName]] } {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if { ![string match u_* $unit] } {
    set unit top
  }
  if { ![info exists flops($unit)] } {
    set flops($unit) 0
  }
  incr flops($unit)
}

# Wrapper cells by instance name
# Each wrapper holds exactly one kit cell, and synthesis must neither merge nor drop any of them.
set expected {
  clamps {u_clamps.* AND2x2_ASAP7_75t_R 3880}
  scan_out_gates {u_scan_out_gate* AND2x2_ASAP7_75t_R 11}
  tile_clock_gates {u_tile_clk_gate* ICGx2_ASAP7_75t_R 8}
  clock_mux_gates {u_*_clk_mux.u_mux AO22x2_ASAP7_75t_R 2}
  clock_mux_inverters {u_*_clk_mux.u_select_inv INVx2_ASAP7_75t_R 2}
}
set failed 0
set lines {}
foreach {group rule} $expected {
  lassign $rule pattern master count
  set found 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      incr found
    }
  }
  lappend lines [format "%-20s %-28s %6d of %6d" $group $master $found $count]
  if { $found != $count } {
    set failed 1
  }
}

# Register copies, which must survive as separate flops
array set copies {}
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] \
    && [regexp {^(.*)_copy\\?\[([0-9]+)\\?\]\.held} [$inst getName] -> group index] } {
    lappend copies($group) $index
  }
}
foreach group [lsort [array names copies]] {
  set count [llength [lsort -unique $copies($group)]]
  lappend lines [format "%-20s %-28s %6d" ${group}_copy "DFF" $count]
  if { $count < 2 } {
    set failed 1
  }
}

set report [open $::env(TOP_REPORTS)/synth_cells.txt w]
puts $report "fec_top own cells after synthesis (tiles excluded): $total, [format %.1f $area] um2"
puts $report ""
foreach name [lsort [array names by_type]] {
  puts $report [format "%-28s %7d" $name $by_type($name)]
}
puts $report ""
puts $report "Flops by unit"
foreach unit [lsort [array names flops]] {
  puts $report [format "%-28s %7d" $unit $flops($unit)]
}
puts $report ""
puts $report "Wrapper cells and register copies kept"
foreach line $lines {
  puts $report $line
}
close $report
puts "fec_top own cells: $total ([format %.1f $area] um2), report in $::env(TOP_REPORTS)/synth_cells.txt"
if { $failed } {
  foreach line $lines {
    puts $line
  }
  utl::error FLW 301 "synthesis lost or merged wrapper cells or register copies"
}
