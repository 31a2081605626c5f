# ============================================================================
# chest_partition_func_v1.sdc : partition constraints, func, budget version 1
# ============================================================================

# ---- core clock
set core_period 813.8

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---- test mode
# Scan shift is timed in its own mode, so the test pins are held inactive here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---- on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ---- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---- port budgets
# Budget version 1. A top register beside the partition pins launches every
# input and captures every output, so one set of figures serves all four
# instances.
set input_max   425
set input_min   0
set output_max  364
set output_min  -42

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset from the top's reset stages
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# RE ingress lane
set_input_delay {*}$outside -max $input_max [get_ports {re_valid re_data*}]
set_input_delay {*}$outside -min $input_min [get_ports {re_valid re_data*}]
set_output_delay {*}$outside -max $output_max [get_ports re_ready]
set_output_delay {*}$outside -min $output_min [get_ports re_ready]

# estimate egress lane
set_output_delay {*}$outside -max $output_max [get_ports {est_valid est_data*}]
set_output_delay {*}$outside -min $output_min [get_ports {est_valid est_data*}]

# broadcast
set_input_delay {*}$outside -max $input_max [get_ports bc_*]
set_input_delay {*}$outside -min $input_min [get_ports bc_*]

# profile and status
set_output_delay {*}$outside -max $output_max [get_ports {prof_* stat_*}]
set_output_delay {*}$outside -min $output_min [get_ports {prof_* stat_*}]

# scan chains
set_input_delay {*}$outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
