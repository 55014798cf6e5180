# Clocks of the crossing case, as in constraints/fec_top/func.sdc (ps)
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name axi_clk -period 1777.778 -waveform {0 888.889} [get_ports axi_clk]
set_clock_latency -source 75 [get_clocks axi_clk]
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q]
