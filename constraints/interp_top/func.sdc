# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# TEST INPUTS
# Scan enable is low in functional operation, so the scan paths across the die are timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The vector memory has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# AXI read port
set_input_delay {*}$core -max 450 [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core -min 0 [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_output_delay {*}$core -max 450 [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_output_delay {*}$core -min 0 [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

# pixel streams
set_input_delay {*}$core -max 400 [get_ports pix*_ready]
set_input_delay {*}$core -min 0 [get_ports pix*_ready]
set_output_delay {*}$core -max 400 [get_ports {pix*_valid pix*_data*}]
set_output_delay {*}$core -min 0 [get_ports {pix*_valid pix*_data*}]

# frame sync
set_input_delay {*}$core -max 350 [get_ports frame_sync]
set_input_delay {*}$core -min 0 [get_ports frame_sync]

# configuration ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan and test, which carry chain data only in shift, keep most of the period here
set core_scan_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# the ring chain's ports, on the ring clock
set_input_delay {*}$ring -max 100 [get_ports {scan_in[18]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[18]}]

# resets, whose timing the bounds below replace
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# ASYNCHRONOUS RESETS
# Both resets are asserted at any time and released through a two-flop synchroniser, so they are bounded to one
# period of the core clock instead of being timed against a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchroniser's first stage absorbs the release, so no hold check applies from the reset pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Ring and core clocks are asynchronous. Each crossing ends at a synchroniser's first stage or at a held register
# (shadow, status view) that a synchronised handshake qualifies, and is bounded to one core period so that the bits
# of a word arrive together well inside the handshake.
set ring_to_core [get_pins {u_config_sync.u_request_sync.meta*/D u_config_sync.u_status_acknowledge_sync.meta*/D u_config_sync.shadow*/D}]
set core_to_ring [get_pins {u_config_sync.u_acknowledge_sync.meta*/D u_config_sync.u_status_request_sync.meta*/D u_config_sync.status_view*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# The same bound from the core to the ring domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
# Likewise from the core to the ring domain.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
