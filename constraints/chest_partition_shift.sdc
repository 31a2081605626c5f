# ============================================================================
# chest_partition_shift.sdc : partition constraints, shift, budget version 2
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
# Budget version 2, revised once from the first flat timing of all four
# instances, with the same margins as in mode func. The scan ports reach
# top-level ports without a register between, so they carry the top's own
# shift budget.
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

# reset
budget_input  rst_n                      73   340

# broadcast
budget_input  bc_in_*                    15   450
budget_input  bc_out_*                    1   522
budget_input  {bc_clear bc_ue*}          54   352

# RE lanes
budget_input  {re_valid re_data*}        -6   386
budget_output re_ready                  -13   166

# estimate egress lane
budget_output {est_valid est_data*}     -21   206

# profile and status
budget_output prof_*                    -46    98
budget_output stat_*                    -46   176

# scan chains
budget_input  scan_in*                   64  4367
budget_output scan_out*                  99  4333
