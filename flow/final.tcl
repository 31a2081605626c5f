# ============================================================================
# final.tcl : extraction, final timing and hand-off files
# ============================================================================

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set name [$block getName]
set out_dir [file dirname $::env(OUT)]

if {![design_is_routed]} {
  error "$name has unrouted nets"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT)
write_def $out_dir/$name.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one corner, so both timing corners read
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$name.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/$name.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corner_slacks

# A partition's registers count in the top's clock report with the
# insertion delay that its views measured.
if {[info exists ::env(BLOCK_LATENCY_FILES)]} {
  set latency {}
  foreach file_name $::env(BLOCK_LATENCY_FILES) {
    set file [open $file_name]
    set latency [dict merge $latency [read $file]]
    close $file
  }
  set ::env(BLOCK_LATENCY) [list chest_partition $latency]
}
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file dirname $::env(FLOW_DIR)]/scripts/clock_report.tcl
report_vt_share

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The netlist leaves out the cells without logic, which have no Verilog
# model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$name.v
write_sdc -no_timestamp $out_dir/${name}_func.sdc
