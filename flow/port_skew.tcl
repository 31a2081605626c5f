# ============================================================================
# port_skew.tcl : port register skew of a routed top
# ============================================================================

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/port_registers.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The clock-tree stage balances the port registers to 15 ps on estimated
# wires, and the routed tree must keep them 10 ps inside sign-off's window.
set deviations [register_deviations]
set port_pins [port_register_pins $deviations]
if {![llength $port_pins]} {
  error "no port registers found"
}
utl::redirectStringBegin
puts "Port registers: [llength $port_pins]"
set worst [report_port_register_skew $deviations $port_pins]
set limit [expr {0.05 * [get_property [get_clocks clk] period] - 10.0}]
puts [format "Port register skew %.1f ps, limit %.1f ps" $worst $limit]
set report [utl::redirectStringEnd]
puts -nonewline $report

if {$worst > $limit} {
  error [format "port register skew %.1f ps over the %.1f ps limit" $worst $limit]
}
set file [open $::env(OUT) w]
puts -nonewline $file $report
close $file
