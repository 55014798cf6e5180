# Setup repair on the legal placement with ideal clocks, then legalize again

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 940 "$violations placement violations after timing repair"
}
estimate_parasitics -placement
