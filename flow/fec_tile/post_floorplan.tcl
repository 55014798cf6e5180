# Scan flops in place of the plain ones, before taps, grid and placement

source $::env(FLOW_COMMON)/scan.tcl
scan::swap_flops
