# Port budgets from the built tree, then setup and hold repair

# sdc.tcl measures the clock arrivals only once the tree is marked as built
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)

# Hold repair at the inputs needs about 45 ps a path at FF (-min 0 against the mean arrival, with
# the 5% derate on both clock paths). The HB delay cells give three BUFx2 delays at half their area,
# so hold repair may use them, although the platform's *xp* pattern bars them everywhere else.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 941 "$violations placement violations after timing repair"
}
estimate_parasitics -placement
