# ============================================================================
# chest_partition_func.sdc : partition constraints, func, budget version 2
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
# Budget version 2, revised once from the first flat timing of all four
# instances. Each interface takes the worst top delay of the four, plus
# 25 ps for setup and 10 ps for hold, so one set serves every copy.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget_input {ports min max} {
  upvar outside outside
  set_input_delay {*}$outside -max $max [get_ports $ports]
  set_input_delay {*}$outside -min $min [get_ports $ports]
}

proc budget_output {ports min max} {
  upvar outside outside
  set_output_delay {*}$outside -max $max [get_ports $ports]
  set_output_delay {*}$outside -min $min [get_ports $ports]
}

# reset from the top's reset stages
budget_input  rst_n                      72   339

# broadcast
budget_input  bc_in_*                    14   449
budget_input  bc_out_*                    0   521
budget_input  {bc_clear bc_ue*}          53   351

# RE ingress lane
budget_input  {re_valid re_data*}        -6   385
budget_output re_ready                  -12   167

# estimate egress lane
budget_output {est_valid est_data*}     -74   207

# profile and status
budget_output prof_*                    -47   183
budget_output stat_*                    -45   177

# scan chains
budget_input  scan_in*                   64   448
budget_output scan_out*                  98   414
