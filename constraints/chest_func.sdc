# ============================================================================
# chest_func.sdc : subsystem constraints, functional mode
# ============================================================================

# ---- clocks
set core_period 813.8
set ahb_period  2034.5

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# ---- test mode
# Scan shift is timed in its own mode, so the test pins are held inactive here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---- on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ---- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---- port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb  [at_mean_arrival hclk]

# RE ingress
set ingress [get_ports {re_valid* re_data*}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports re_ready*]
set_output_delay {*}$core -min 0 [get_ports re_ready*]

# estimate egress
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports est_*]
set_output_delay {*}$core -min 0 [get_ports est_*]

# timing report
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports timing_*]
set_output_delay {*}$core -min 0 [get_ports timing_*]

# AHB-Lite slave, with its reset
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb -max [expr {0.40 * $ahb_period}] $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max [expr {0.40 * $ahb_period}] $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# scan chains, 0 to 18 on clk and 19 on hclk
# In this mode the scan pins meet only the chip's test multiplexers beside
# the pins, so they get 10% of the period. Shift mode gives them 40%.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.10 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.10 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ahb -max [expr {0.10 * $ahb_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb -max [expr {0.10 * $ahb_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[19]}]

# ---- clock crossing
# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer
# or is held stable under a synchronized handshake, so its paths are bounded to
# one core period instead of being timed, and their hold checks are void.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ---- core reset
# rst_n is asserted asynchronously and reaches only the first flops of its
# synchronizers, so it is bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
