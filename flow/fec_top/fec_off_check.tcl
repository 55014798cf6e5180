# fec_off mode closes every clamp: each clamp gate's pass input reads a constant 0 under the mode's SDC

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
read_sdc [file join [file dirname [file normalize [info script]]] .. .. constraints fec_top fec_off.sdc]

set open {}
set closed 0
foreach pin [get_pins {u_clamps.*/B}] {
  if { [string match *u_scan_out_clamp* [get_full_name $pin]] } {
    continue
  }
  if { [sta::pin_sim_logic_value $pin] == "0" } {
    incr closed
  } else {
    lappend open [get_full_name $pin]
  }
}
if { $closed == 0 || [llength $open] > 0 } {
  utl::error FLW 701 "fec_off leaves [llength $open] clamps open, such as [lrange $open 0 2]"
}
utl::info FLW 702 "fec_off holds all $closed tile output clamps closed"
