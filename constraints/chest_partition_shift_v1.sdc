# ============================================================================
# chest_partition_shift_v1.sdc : partition constraints, shift, budget version 1
# ============================================================================

# ---- shift clock
set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---- test mode
# Shift mode holds the scan enable and test mode pins active for the whole run.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set input_max   [expr {0.40 * $shift_period}]
set output_max  [expr {0.40 * $shift_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every input but the clock and the held test pins
set inputs [get_ports {rst_n re_valid re_data* bc_* scan_in*}]
set_input_delay {*}$outside -max $input_max $inputs
set_input_delay {*}$outside -min 0 $inputs

# every output
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
