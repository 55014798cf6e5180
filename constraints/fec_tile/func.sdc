# fec_tile, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test control
# The scan enable is held low here. Shift and capture are timed in the shift mode on scan_clk.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Beat inputs from the top's input registers
# in_valid is the OR of the eight modules' flags, whose wires cross the same distance as the data in the same
# cycle, so both take the data budget. The top's register, gate and wire already delay every beat input, and in
# run top-r5 97% of them reached the tile pins at least 30 ps after the mean arrival at FF. The top's own hold
# repair covers the rest, where there is room for the buffers.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 [get_ports {in_data* in_valid}]
set_input_delay {*}$outside -min 30 [get_ports {in_data* in_valid}]

# rst_n comes from a sequencer register and drives the flag registers' clock gate, so the top gives it an
# earlier budget.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Tile number, which the top ties, timed like the data so that the top needs no exception
set_input_delay {*}$outside -max 550 [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]

# Decoded outputs to the top's clamps and stream registers, valid 250 ps after the clock
set_output_delay {*}$outside -max [expr {888.889 - 250}] [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Chain ends, which are plain flop pins in this mode and get the data budgets
set_input_delay {*}$outside -max 550 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {888.889 - 250}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
