# Loads of a wide signal net split among buffers near them, shared by the tree stage and the ECO
#
# On run top-r9's routed database one BUFx24 drove 52 scan enable pins of the lane counters' clock gates spread
# over 34 x 47 um, 0.404 ns of slew at SS against 0.32, and the slew repair gave up on such nets (RSZ-0075,
# makeBufferedNet failed). The loads of such a net are halved along the longer side of their box until each
# group holds at most 12 loads within 20 um, and each group gets a BUFx6f at its centre.

proc load_groups { loads } {
  # loads: list of {name x y}, in microns
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $loads] <= 12 && $width + $height <= 20.0 } {
    return [list $loads]
  }
  if { [llength $loads] < 2 } {
    return [list $loads]
  }
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [load_groups [lrange $sorted 0 [expr { $half - 1 }]]] [load_groups [lrange $sorted $half end]]]
}

# Split the loads of one STA net; returns the number of buffers added (0 if the net already fits one group)
proc split_loads { net buffer_name } {
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  if { [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] != 1 } {
    return 0
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend loads [list [get_full_name $pin] [expr { double([$box xCenter]) / $microns }] \
      [expr { double([$box yCenter]) / $microns }]]
  }
  if { [llength $loads] == 0 } {
    return 0
  }
  set groups [load_groups $loads]
  if { [llength $groups] < 2 } {
    return 0
  }
  foreach group $groups {
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $group { lindex $load 0 }] \
      -buffer_name $buffer_name -location [list $x $y]
  }
  return [llength $groups]
}
