# Block views for the level above: Liberty at one corner a session, and the LEF
#   ABSTRACT_SOURCE   database stem in RESULTS_DIR (3_place, 6_final)
#   ABSTRACT_CORNER   platform corner (WC, TC, BC)
#   ABSTRACT_VIEW     name of the view (SS, TT, FF)
#   ABSTRACT_SDC      constraints the views are written from
#   ABSTRACT_DIR      output folder
#   ABSTRACT_LEF      1 to write the LEF in this session too

source $::env(SCRIPTS_DIR)/util.tcl

# One corner only: with several loaded, every view gets the slow clock-to-output
foreach lib $::env($::env(ABSTRACT_CORNER)_NLDM_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

# write_timing_model counts an input's driving cell into every arc from it, which the level
# above would count again, so the constraints are read with set_driving_cell switched off.
rename set_driving_cell abstract_set_driving_cell
proc set_driving_cell {args} {}
if {[string match 6_* $::env(ABSTRACT_SOURCE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename abstract_set_driving_cell set_driving_cell

# Edges at the pins
# The model's checks are single values, taken at the edges set here. With ideal edges the top read the tile's
# input setup about 50 ps better than flat timing did (run top-r5). The top brings its clock within the 60 ps
# clock slew limit and repeats its long data wires, so the views take 60 ps at clk and 100 ps elsewhere.
set_input_transition 100 [all_inputs]
set_input_transition 60 [get_ports clk]

set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The level above adds its own source latency
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
set name $::env(DESIGN_NAME)
set liberty $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_VIEW).lib
write_timing_model -library_name ${name}_$::env(ABSTRACT_VIEW) -cell_name $name $liberty

# Input slew limit
# The model gives the pins no max_transition, so the level above would neither check nor repair the slew of
# the long nets into them. Each input gets the kit's 320 ps, the limit of every cell input.
set channel [open $liberty]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$limited == 0} {
    utl::error FLW 720 "no input pin found in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
if {$::env(ABSTRACT_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
