# fec_top functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888.889 [get_ports core_clk]

# axi_clk is core_clk divided by 2 outside the block, so its rising edge follows every second core_clk edge by
# 0 to 150 ps. The middle of that window is a fixed source latency, since the AXI master outside runs on the
# same divided clock. The other 75 ps go into the uncertainty between the two clocks only, and the clocks stay
# related.
create_clock -name axi_clk -period 1777.778 -waveform {0 888.889} [get_ports axi_clk]
set_clock_latency -source 75 [get_clocks axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OpenSTA takes an inter-clock uncertainty in place of the clocks' own, so these are totals (27 + 75, 8 + 75).
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup 102 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 83 -from [get_clocks $launch] -to [get_clocks $capture]
}

# Mode
# Functional mode: the clock muxes pass core_clk and axi_clk, and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are held low outside test. The tiles' Liberty times their scan_in pins as if scan_en were
# free, so without this those pins would be endpoints reached only from unclocked ports.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY beats
set core_outside [at_mean_arrival core_clk]
set phy_inputs [get_ports {phy_data[*] phy_valid[*]}]
set_input_delay {*}$core_outside -max 400 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs

# Stream
set rx_outputs [get_ports {rx_data[*] rx_poison[*] rx_valid}]
set_output_delay {*}$core_outside -max 445 $rx_outputs
set_output_delay {*}$core_outside -min 0 $rx_outputs

# AXI4-Lite slave and interrupt
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
  axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Asynchronous inputs
# Each reset pin and the regulator's power-good meet only a synchroniser's first stage. The bound of one core
# cycle keeps the wire to that flop short of a cycle, and hold means nothing for a signal with no clock.
set async_inputs [get_ports {core_rst_n axi_rst_n pwr_fec_good}]
set_max_delay 888.889 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Regulator request
# The regulator takes pwr_fec_en with no clock of ours, so the path from its register is bounded by one core
# cycle rather than timed against a clock.
set_max_delay 888.889 -ignore_clock_latency -to [get_ports pwr_fec_en]
set_false_path -hold -to [get_ports pwr_fec_en]
