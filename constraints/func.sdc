# CLOCK
# The low-power revision of the 1.125 GHz block. Every other time that follows the clock is derived from this
# period.
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan shift off. The chains and the clock gates' test pins are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM view is typical only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PIXEL INPUT
set pix_in_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_in_eof pix_in_cfg}]
set_input_delay {*}$outside -max 400 $pix_in_inputs
set_input_delay {*}$outside -min 0 $pix_in_inputs
set_output_delay {*}$outside -max 400 [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_in_ready]

# GRID LINK
set grid_inputs [get_ports {grid_valid grid_data[*] grid_sof grid_eol}]
set_input_delay {*}$outside -max 356 $grid_inputs
set_input_delay {*}$outside -min 0 $grid_inputs
set_output_delay {*}$outside -max 356 [get_ports grid_ready]
set_output_delay {*}$outside -min 0 [get_ports grid_ready]

# PIXEL OUTPUT
set pix_out_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol pix_out_eof pix_out_status}]
set_input_delay {*}$outside -max 578 [get_ports pix_out_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_out_ready]
set_output_delay {*}$outside -max 578 $pix_out_outputs
set_output_delay {*}$outside -min 0 $pix_out_outputs

# RESET
# rst_n is asynchronous at the pin and goes only to the synchronizer's first stage. Its wire is held to one period,
# and hold is left out because the synchronizer samples it at any phase.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN
# The scan inputs stand still in functional mode, where only the chains' scan inputs read them, so they are
# held here and timed in shift mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The scan outputs carry nothing in functional mode. Each is bounded to one period from its chain's last flop,
# and timed against the budget in shift mode.
set_max_delay $period -to [get_ports {scan_out[*]}]
