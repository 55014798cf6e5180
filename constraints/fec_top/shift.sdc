# fec_top scan shift and capture (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_mode selects scan_clk at both clock muxes and opens every clamp and clock gate. scan_en stays free, so
# that shift (scan_en 1) and capture (scan_en 0) are both timed.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports on the tester, 2 ns each way
# Every input but the clocks, scan_mode and the asynchronous pins, and every output but pwr_fec_en, which
# scan_mode holds high.
set untimed {core_clk axi_clk scan_clk scan_mode core_rst_n axi_rst_n pwr_fec_good pwr_fec_en}
set tester_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $untimed } {
    lappend tester_inputs $port
  }
}
set tester_outputs {}
foreach port [all_outputs] {
  if { [get_full_name $port] ni $untimed } {
    lappend tester_outputs $port
  }
}
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 2000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# Asynchronous inputs
# The reset pins and power-good still meet only a synchroniser's first stage, as in the functional modes.
set async_inputs [get_ports {core_rst_n axi_rst_n pwr_fec_good}]
set_max_delay 888.889 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
