# Setup repair at the slow corner on placement parasitics, ahead of the clock tree

# Hold waits for the tree, since clocks are still ideal here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement -verbose

# Buffers from the repair join the supply nets
global_connect
