# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
set_load 4 [get_ports data_out]
set_input_delay -clock clk 400 [get_ports data_in]
set_output_delay -clock clk 400 [get_ports data_out]
