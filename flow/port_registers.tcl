# ============================================================================
# port_registers.tcl : clock arrival at the top's port registers
# ============================================================================

# Registers that a port reaches or is reached from, by clock pin name.
# The search ignores exceptions and case analysis, so it finds more than
# the timed port paths. Clock gates, partitions and SRAMs are no sinks of
# the top's tree, so only pins with an arrival in deviations are kept.
proc port_register_pins {deviations} {
  set cells {}
  foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
                      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach name [dict keys $deviations] {
    set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
    if {[dict exists $cells $cell]} {
      lappend pins $name
    }
  }
  return [lsort $pins]
}

# {pin {{clock corner} deviation_ps}} of every register against the mean
# arrival of its clock at the registers, as the port budgets count it
proc register_deviations {} {
  set deviations {}
  foreach clock [get_clocks *] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    lassign [::clock_arrival::measure $clock] name latencies means
    dict for {key corners} $latencies {
      dict for {corner time} $corners {
        dict set deviations [get_full_name $key] [list $name $corner] \
          [expr {($time - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  return $deviations
}

# Worst deviation of the port registers over clocks and corners, with one
# line for each
proc report_port_register_skew {deviations pins} {
  set worst {}
  set counts {}
  foreach pin $pins {
    if {![dict exists $deviations $pin]} {
      error "port register $pin has no clock arrival"
    }
    dict for {key deviation} [dict get $deviations $pin] {
      dict incr counts $key
      if {![dict exists $worst $key] || abs($deviation) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $deviation $pin]
      }
    }
  }

  set largest 0.0
  foreach key [lsort [dict keys $worst]] {
    lassign $key clock corner
    lassign [dict get $worst $key] deviation pin
    set count [dict get $counts $key]
    puts [format "Port register skew %-5s %-5s %3d registers, worst %+6.1f ps at %s" \
      $clock $corner $count $deviation $pin]
    set largest [expr {max($largest, abs($deviation))}]
  }
  return $largest
}
