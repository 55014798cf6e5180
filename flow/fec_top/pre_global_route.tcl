# Global routing capacity
# About 2,050 deinterleave wires cross the middle of the tile row on M4 and M6 in the south band and on M6 over
# the tiles. Straight runs with few vias need little of the platform's 25% reserve, and the tile routed clean
# with 10%. Run top-r11 reserved half of M2 and 35% of M3 here: global route ended without overflow after 53
# minutes, but the repair that follows crawled (22,000 of 74,717 nets in 25 minutes) and was stopped. The placer
# reads the same setting, so it changes only here.
set_global_routing_layer_adjustment M2-M7 0.10

# Layer RC matched to extraction
# On run top-r9, 5,792 signal nets of 50 um or more were compared between this stage's estimates and sign-off's
# extraction at SS. The extracted wire capacitance was 1.19 times the estimate at the median, 1.33 times on nets
# mostly on M6 and 1.19 on M4, where the deinterleave wires run side by side and most of their capacitance is
# coupling. M2 extracted at about 31 ohm/um against 46. With these values the median long net matched.
set_layer_rc -layer M2 -resistance 3.2275E-02 -capacitance 1.84542E-01
set_layer_rc -layer M4 -resistance 2.1972E-02 -capacitance 2.3430E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.5723E-01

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
