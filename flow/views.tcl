# ============================================================================
# views.tcl : partition abstract, timing views and shift-mode SDC
# ============================================================================

read_db $::env(IN)
set_thread_count $::env(THREADS)
set view $::env(VIEW)

# Layout abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach vt $::env(VT_LIST) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib*]
  }
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The hand-off SDC keeps every constraint and is written with the budgets
# measured on this layout.
if {$view eq "sdc"} {
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $::env(OUT)
  exit
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cell is left out, because write_timing_model would add its
# delay to every arc and the top gives the real driver.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set sdc_without_driver [file rootname $::env(OUT)]_view.sdc
set file [open $sdc_without_driver w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $file $line
  }
}
close $file
read_sdc $sdc_without_driver

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name chest_partition_$corner -cell_name chest_partition $::env(OUT)

# Insertion delay of the partition's registers from its clock pin, for the
# top's clock tree
utl::redirectStringBegin
source [file dirname $::env(FLOW_DIR)]/scripts/clock_report.tcl
set clock_log [utl::redirectStringEnd]
puts $clock_log
if {![regexp -line {BLOCK_LATENCY entry of clk at the level above: \S+ \{(.*)\}$} $clock_log -> entry]} {
  error "no insertion delay in the clock report"
}
set file [open [file rootname [file rootname $::env(OUT)]].latency w]
puts $file $entry
close $file
