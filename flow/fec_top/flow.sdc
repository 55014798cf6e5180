# Flow constraints for fec_top: the functional mode with the scan enable left free

source $::env(TOP_CONSTRAINTS)/func.sdc

# The shift paths (QN to the next SI) only get hold repair while scan_en can switch, so the flow frees it.
# Its setup paths are left out here: scan_en is held low in every functional mode (func.sdc sets it by case
# analysis), and shift.sdc times it against the 10 ns scan_clk. With a core_clk budget it would ask for a
# 10,000-pin tree across the die in 140 ps, which the tiles' scan_en pins (540 ps setup) cannot meet.
unset_case_analysis [get_ports scan_en]
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
