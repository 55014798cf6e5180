# Flow constraints for fec_tile: the functional mode with the scan enable left free

source $::env(TILE_CONSTRAINTS)/func.sdc

# The shift paths (QN to the next SI) only get hold repair while scan_en can switch, so the flow
# frees it. It switches only in test mode, where shift.sdc gives it 2 ns on the 10 ns scan_clk, so
# here it gets the whole core_clk cycle and repair spends nothing on its 2,000-pin tree.
unset_case_analysis [get_ports scan_en]
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
