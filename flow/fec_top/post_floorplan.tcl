# Scan flops in place of the plain ones, before taps, grid and placement

source [file join [file dirname [info script]] .. common scan.tcl]
scan::swap_flops
