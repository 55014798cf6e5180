# Global routing capacity: about 2,050 deinterleave wires cross the middle of the tile row on M4 and M6 in the
# south band and on M6 over the tiles. Straight runs with few vias need little of the platform's 25% reserve,
# and the tile routed clean with 10%. The placer reads the same setting, so it changes only here.
set_global_routing_layer_adjustment M2-M7 0.10

# Repair at global route is bounded. Setup is bounded as after the tree (post_cts.tcl), since the clock-gate
# enable misses cannot be mended by sizing. Hold was repaired after the tree. Here it stalled at -145 ps on the
# AXI handshake registers after about 400 rounds and went on for over 1,000 more with no gain (-max_iterations
# does not bound it), so it is left out.
if { [info commands ::repair_timing_setup_and_hold] == "" } {
  rename ::repair_timing_helper ::repair_timing_setup_and_hold
  proc ::repair_timing_helper { args } {
    repair_timing_setup_and_hold -setup -max_iterations 300 {*}$args
  }
}

# Slew margin of the repair at global route
# After repair here had aimed 20% under the 0.32 ns limit, run top-r7's sign-off found 42 pins on long nets
# up to 0.357 ns at SS, 1.39 times the aim, so this repair aims 30% under the limit.
set ::env(SLEW_MARGIN) 30
