# fec_top with the tiles powered down (ps, fF)

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Clamps held
# With the tiles off the sequencer keeps its clamp registers set (one copy for each tile), so every tile output
# reaches the stream and the counters as 0. Synthesis maps each to a kit flop that has only QN, which carries
# the inverse of the clamp bit, so 0 on QN holds the clamps set.
set clamp_outputs {}
foreach cell [get_cells {u_seq.clamp*}] {
  if { [string match SDFH* [get_property $cell ref_name]] || [string match DFFHQN* [get_property $cell ref_name]] } {
    lappend clamp_outputs [get_pins -of_objects $cell -filter "direction == output"]
  }
}
if { [llength $clamp_outputs] == 0 } {
  error "fec_off.sdc: no clamp register found in u_seq"
}
set_case_analysis 0 $clamp_outputs
