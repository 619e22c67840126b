# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port meets a register of the top, so each side takes half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * 1000}]

# frame control, configuration and status
set control {frame_start frame_phase* frame_width* frame_height* frame_x0* frame_cols* frame_rows* cfg_err_thresh* cfg_cons_thresh* cfg_fg_dist*}
set_input_delay {*}$outside -max $budget [get_ports $control]
set_input_delay {*}$outside -min 0 [get_ports $control]
set_output_delay {*}$outside -max $budget [get_ports {frame_busy cfg_excluded*}]
set_output_delay {*}$outside -min 0 [get_ports {frame_busy cfg_excluded*}]

# tile requests and returns
set_input_delay {*}$outside -max $budget [get_ports {rd_req_ready rd_ret_valid rd_ret_frame rd_ret_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rd_req_ready rd_ret_valid rd_ret_frame rd_ret_data*}]
set_output_delay {*}$outside -max $budget [get_ports {rd_req_valid rd_req_frame rd_req_col* rd_req_pair* rd_req_lines* rd_ret_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_req_valid rd_req_frame rd_req_col* rd_req_pair* rd_req_lines* rd_ret_credit*}]

# vectors
set_input_delay {*}$outside -max $budget [get_ports {vec_valid vec_fwd* vec_bwd*}]
set_input_delay {*}$outside -min 0 [get_ports {vec_valid vec_fwd* vec_bwd*}]
set_output_delay {*}$outside -max $budget [get_ports vec_ready]
set_output_delay {*}$outside -min 0 [get_ports vec_ready]

# pixels
set_input_delay {*}$outside -max $budget [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max $budget [get_ports {pix_valid pix_data*}]
set_output_delay {*}$outside -min 0 [get_ports {pix_valid pix_data*}]

# reset and test
set_input_delay {*}$outside -max $budget [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
