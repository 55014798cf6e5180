# Port buffers that the flow's port buffering leaves out
# buffer_ports skips ports whose nets are constant under case analysis: in func.sdc the scan_in nets that run
# straight to the tiles' scan inputs and the scan_out nets from their scan_mode gates. Every digital port gets
# a buffer of its own beside its pin: an input drives one buffer, and an output is driven by one. Clock ports
# and tie cells are left alone.
proc port_buffer_location {port} {
  set box [$port getBBox]
  set microns [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set core [[ord::get_db_block] getCoreArea]
  # Inside the core, next to the pin
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax]) / $microns }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax]) / $microns }]
  return [list $x $y]
}

proc is_buffer {master} {
  set cell [get_lib_cells -quiet */[$master getName]]
  if { $cell == "" } {
    return 0
  }
  return [get_property [lindex $cell 0] is_buffer]
}

proc add_port_buffers {cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [$port getName] in $clock_ports } {
      continue
    }
    set direction [$port getIoType]
    set terms [$net getITerms]
    if { [llength $terms] == 0 } {
      continue
    }
    if { $direction == "INPUT" } {
      if { [llength $terms] == 1 && [is_buffer [[[lindex $terms 0] getInst] getMaster]] } {
        continue
      }
    } elseif { $direction == "OUTPUT" } {
      set drivers {}
      foreach term $terms {
        if { [$term isOutputSignal] } {
          lappend drivers [[$term getInst] getMaster]
        }
      }
      if { [llength $drivers] != 1 } {
        continue
      }
      set master [lindex $drivers 0]
      if { [is_buffer $master] || [string match TIE* [$master getName]] } {
        continue
      }
    } else {
      continue
    }
    set name [string map {[ _ ] _} [$port getName]]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [port_buffer_location $port] \
      -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
    lappend added [$port getName]
  }
  utl::info FLW 720 "port buffers added on [llength $added] ports: [join $added {, }]"
  return [llength $added]
}
