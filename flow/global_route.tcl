# ============================================================================
# global_route.tcl : global routes and repair on their parasitics
# ============================================================================

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt

# The port budgets are measured again on the routed clock tree.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing
puts "Before repair"
report_corner_slacks

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every repair round is followed by legalization and an incremental route,
# so the next round reads the wires that the cells will get.
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file /dev/null
  estimate_parasitics -global_routing
}

repair_electrical
reroute

repair_timing -setup -setup_margin 5
reroute

# Hold keeps the margin of the clock tree stage, for flat timing.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
reroute
puts "After repair"
report_corner_slacks

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF files carry no antenna areas and the library has no diode,
# so the check runs but has nothing to measure and nothing can be repaired.
check_antennas
check_placement -verbose

# New cells need their supplies
global_connect

estimate_parasitics -global_routing
puts "Final"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_share
write_db $::env(OUT)
