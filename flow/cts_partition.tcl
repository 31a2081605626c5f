# ============================================================================
# cts_partition.tcl : partition clock tree, hold and setup repair
# ============================================================================

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_corner_slacks {} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "%-5s %-5s WNS %8.1f ps   TNS %10.1f ps" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so its delays and sizing would otherwise be far too pessimistic.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own and balances it only
# coarsely against the registers. Their clock pins are taken off the net
# here and hung on the register tree once it is built.
set macro_pins {}
set macro_sta_pins {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend macro_pins [list $inst $iterm]
      lappend macro_sta_pins $pin
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_pins]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock buffers take the flops' Vt. Dummy loads are left out, because the
# builder picks INVx13_ASAP7_75t_R for them and then stops with CTS-0118.
# A cluster is at most 12 um across: in run 05 one leaf of 16 um, beside a
# macro, gave two clock pins 63.1 ps of slew at the typical corner against
# the 60 ps limit, and a larger leaf buffer only took 2.7 ps off.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 12 \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Macros and clock gates on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the tree that no clock gate feeds, each with its driver
proc ungated_leaf_drivers {} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $drivers $driver]} {
      continue
    }
    set upstream $driver
    set ungated 1
    while {$upstream ne "NULL"} {
      set inst [$upstream getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        set ungated 0
        break
      }
      set input [$inst findITerm A]
      set upstream [[$input getNet] getFirstOutput]
    }
    if {$ungated} {
      dict set drivers $driver 1
    }
  }
  return [dict keys $drivers]
}

# Each macro gets a buffer of its own on the input net of the leaf buffer
# nearest its clock pin, so that it sees one buffer stage like the flops
# there. A macro clock pin loads 25 fF, too much to add to a leaf, and a
# BUFx8 left the macros 27 ps after the registers at the slow corner.
set leaf_drivers [ungated_leaf_drivers]
set macro_buffers 0
foreach inst [lsort -unique [lmap entry $macro_pins {lindex $entry 0}]] {
  set iterms [lmap entry $macro_pins {expr {[lindex $entry 0] eq $inst ? [lindex $entry 1] : [continue]}}]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set distance inf
  foreach driver $leaf_drivers {
    lassign [$driver getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $driver
    }
  }
  set leaf [$nearest getInst]
  set parent [[$leaf findITerm A] getNet]
  set name clkbuf_macro_[incr macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "Macro %-50s on %s, %.1f um from leaf %s" [$inst getName] [$parent getName] \
    [expr {double($distance) / $dbu}] [$leaf getName]]
}

# The tree builder also puts the two clock gates on the macro tree, which
# left their registers (the est_data port registers among them) about 14 ps
# ahead of the mean at the slow corner. Each gate and each macro buffer is
# moved to the register tree net whose arrival, plus the delay below it,
# comes nearest the mean register arrival. Distance costs 0.2 ps a micron.

# Clock nets get no estimated parasitics while their clock is ideal.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# A buffer's one input, or a gate's clock pin by its Liberty
proc clock_input {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  foreach pin $inputs {
    if {[get_property [$pin liberty_port] is_clock]} {
      return $pin
    }
  }
  return ""
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walk up from every sink. The lowest cell that is no buffer is a clock
# gate, and the buffer right above a macro is its own.
set candidates {}
set element_cells {}
set element_sinks {}
set register_arrivals {}
foreach sink [concat [all_registers -clock_pins] $macro_sta_pins] {
  set cell [get_cells -of_objects $sink]
  set is_macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
  set chain {}
  set element ""
  set driver [driver_pin $sink]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    if {$element eq "" && ($is_macro || ![regexp {^BUF} [get_property $cell ref_name]])} {
      set element [get_full_name $cell]
      dict set element_cells $element $cell
      dict lappend element_sinks $element $sink
    }
    lappend chain $driver
    set driver [driver_pin [clock_input $cell]]
  }
  if {$element eq "" && !$is_macro} {
    lappend register_arrivals [arrival $sink]
    foreach driver $chain {
      dict set candidates [get_full_name $driver] $driver
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "Mean arrival at ungated registers %.1f ps" $mean]

dict for {name cell} $element_cells {
  set input [clock_input $cell]
  set sinks [dict get $element_sinks $name]
  set below 0.0
  foreach sink $sinks {
    set below [expr {$below + [arrival $sink]}]
  }
  set below [expr {$below / [llength $sinks] - [arrival $input]}]
  set target [expr {$mean - $below}]
  lassign [location $cell] x y
  set best ""
  set best_cost inf
  dict for {candidate driver} $candidates {
    lassign [location [get_cells -of_objects $driver]] cx cy
    set cost [expr {abs([arrival $driver] - $target) + 0.2 * (abs($cx - $x) + abs($cy - $y))}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $driver
    }
  }
  set net [[sta::sta_to_db_pin $best] getNet]
  set iterm [sta::sta_to_db_pin $input]
  puts [format "%-60s %6.1f ps below, input was at %6.1f, now on %s at %6.1f" $name $below \
    [arrival $input] [$net getName] [arrival $best]]
  $iterm disconnect
  $iterm connect $net
}

# Buffers of the macro tree that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" &&
        [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      puts "Removed unloaded clock buffer [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# find only once the tree is built, so they are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

report_corner_slacks

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout, without SLVT as in placement repair
proc repair_electrical {} {
  set_dont_use *_ASAP7_75t_SL
  repair_design -slew_margin 15 -cap_margin 10
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(DONT_USE_CELLS)
}

repair_electrical
repair_timing -setup
report_corner_slacks

# Vt recovery, only while setup is met
# Recovery leaves slow drivers on wide nets, so design repair follows it.
# Hold buffers and legalization then cost setup about 3 ps, which the
# second setup repair keeps in hand.
if {[sta::worst_slack -max] >= 0} {
  repair_timing -recover_power 100
  repair_electrical
  repair_timing -setup -setup_margin 5
  report_corner_slacks
}

# Hold is repaired to the margin that the Makefile sets for each level.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalization moved cells enough to cost 3 ps of the hold margin, so hold
# is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# New buffers need their supplies
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $::env(OUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source [file dirname $::env(FLOW_DIR)]/scripts/clock_report.tcl
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "Hold buffers added: $hold_buffers"
report_vt_share
