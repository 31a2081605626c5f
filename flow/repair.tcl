# ============================================================================
# repair.tcl : design rule and setup repair after global placement
# ============================================================================

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Slew, capacitance and fanout, in LVT and RVT only
# The functional SDC holds scan_en at 0, and design repair then leaves the
# port driving every scan flip-flop. The port gets a buffer of its own, and
# the case is lifted while the rules are repaired, so that shift mode gets a
# buffer tree. Setup repair alone may use SLVT.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_enable_root

# Ports
# Every port gets a buffer of its own, so that no port meets logic directly
# and its timing stays with the buffer when the logic behind it changes.
# buffer_ports skips inputs under case analysis, so scan_mode, where it has
# loads, gets its buffer by hand like scan_en.
set test_mode [[ord::get_db_block] findNet scan_mode]
if {$test_mode ne "NULL" && [llength [$test_mode getITerms]] > 0} {
  insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_mode_root
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_dont_use *_ASAP7_75t_SL
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_tns

# Setup
# Hold waits for the clock tree. Setup is repaired to a margin of 25 ps,
# because the placement estimate read 22 ps better than the global routes
# on the partition's worst path.
repair_timing -setup -setup_margin 25
report_worst_slack -max
report_tns

# Vt share
# Recovery to slower flavors waits until after routing. Run here, it spent
# the slack that the clock tree and the routes will need.
report_vt_share

# New buffers need their supplies
global_connect

write_db $::env(OUT)
