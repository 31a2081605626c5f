# ============================================================================
# cts_top.tcl : top clock tree balanced to the partitions' registers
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

# Insertion delay inside each partition, from its clock pin to its
# registers at each corner, as the partition's views measured it
set latency {}
foreach name $::env(BLOCK_LATENCY_FILES) {
  set file [open $name]
  set latency [dict merge $latency [read $file]]
  close $file
}
set ::env(BLOCK_LATENCY) [list chest_partition $latency]
set partition_latency [lindex [dict get $latency slow] 1]
puts [format "Partition insertion delay %.1f ps" $partition_latency]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros and partitions a tree of their own and
# balances it only coarsely against the registers. Their clock pins are
# taken off the net here and hung on the register tree once it is built.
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
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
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
# Macros go in name order. Sorted as database handles, which hold memory
# addresses, they came in another order in each build, and so did their
# buffers' names and every choice of the tree that follows.
foreach inst_name [lsort -unique [lmap entry $macro_pins {[lindex $entry 0] getName}]] {
  set inst [$block findInst $inst_name]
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

# Each clock gate, macro buffer and partition buffer is moved to the tree
# net whose arrival, plus 0.2 ps a micron of new wire and the delay below
# the element, comes nearest the mean arrival at the registers of its clock.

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

# Clock port at the root of a sink's tree
proc root_port {cell} {
  set net [[sta::sta_to_db_pin [clock_input $cell]] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Walk up from every sink. The lowest cell that is no buffer is a clock
# gate, and the buffer right above a macro or partition is its own. Each
# clock has its own candidates and mean, so nothing moves between trees.
proc measure {} {
  global candidates element_cells element_sinks element_clock mean macro_sta_pins
  set candidates {}
  set element_cells {}
  set element_sinks {}
  set element_clock {}
  set register_arrivals {}
  set sink_pins {}
  foreach pin [concat [all_registers -clock_pins] $macro_sta_pins] {
    dict set sink_pins [get_full_name $pin] $pin
  }
  foreach sink_name [lsort [dict keys $sink_pins]] {
    set sink [dict get $sink_pins $sink_name]
    set cell [get_cells -of_objects $sink]
    set is_macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    set chain {}
    set element ""
    set driver [driver_pin $sink]
    if {$driver eq ""} {
      continue
    }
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
    set clock [root_port $cell]
    if {$element ne ""} {
      dict set element_clock $element $clock
    } elseif {!$is_macro} {
      dict lappend register_arrivals $clock [arrival $sink]
      foreach driver $chain {
        dict set candidates $clock [get_full_name $driver] $driver
      }
    }
  }
  set mean {}
  dict for {clock arrivals} $register_arrivals {
    dict set mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Mean arrival at ungated registers of %s %.1f ps" $clock [dict get $mean $clock]]
  }
}

# A partition's pin stands for its registers, so its insertion delay is
# added.
proc sink_arrival {sink} {
  global partition_latency
  set time [arrival $sink]
  if {[[[[sta::sta_to_db_pin $sink] getInst] getMaster] getName] eq "chest_partition"} {
    set time [expr {$time + $partition_latency}]
  }
  return $time
}

# The clock port's own net, as a candidate for the partitions, whose
# registers sit almost as deep as the top's whole tree: its arrival is taken
# at a load, and its place is the port's.
proc port_candidate {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm clk]
  set net [$bterm getNet]
  set load [lindex [get_pins -of_objects [get_nets [$net getName]]] 0]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [arrival $load] \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $net]
}

# Delay from an element's input to the mean of its sinks
proc delay_below {name} {
  global element_cells element_sinks
  set cell [dict get $element_cells $name]
  set sinks [dict get $element_sinks $name]
  set below 0.0
  foreach sink $sinks {
    set below [expr {$below + [sink_arrival $sink]}]
  }
  return [expr {$below / [llength $sinks] - [arrival [clock_input $cell]]}]
}

# Earliest net of the core clock's tree, and the earliest input time that
# an element of that tree needs
proc core_clock_margin {} {
  global candidates element_cells element_clock mean
  set earliest [lindex [port_candidate] 0]
  dict for {candidate driver} [dict get $candidates clk] {
    set earliest [expr {min($earliest, [arrival $driver])}]
  }
  set need inf
  dict for {name cell} $element_cells {
    if {[dict get $element_clock $name] eq "clk"} {
      set need [expr {min($need, [dict get $mean clk] - [delay_below $name])}]
    }
  }
  return [list $earliest $need]
}

measure

# Delay ahead of the register tree
# A partition's registers sit deeper than the top's whole tree, so even the
# root net can be too late for a partition's buffer. Buffers are then put
# between the clock port and the tree's root until the earliest net of the
# tree is early enough for every partition.
lassign [core_clock_margin] earliest need
puts [format "Earliest tree net %.1f ps, earliest element input needed %.1f ps" $earliest $need]
set chain_buffers 0
while {$need < $earliest + 5.0 && $chain_buffers < 24} {
  set port_net [[$block findBTerm clk] getNet]
  set root_inputs [$port_net getITerms]
  lassign [[lindex $root_inputs 0] getAvgXY] found x y
  set name clkbuf_delay_[incr chain_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $root_inputs {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
  measure
  lassign [core_clock_margin] earliest need
  puts [format "Delay buffer %d: earliest tree net %.1f ps, earliest input needed %.1f ps" \
    $chain_buffers $earliest $need]
}
puts "Delay buffers ahead of the register tree: $chain_buffers"

dict for {name cell} $element_cells {
  set clock [dict get $element_clock $name]
  set input [clock_input $cell]
  set below [delay_below $name]
  set target [expr {[dict get $mean $clock] - $below}]
  lassign [location $cell] x y
  set best_net ""
  set best_arrival 0.0
  set best_cost inf
  if {$clock eq "clk"} {
    lassign [port_candidate] port_arrival px py port_net
    set best_cost [expr {abs($port_arrival + 0.2 * (abs($px - $x) + abs($py - $y)) - $target)}]
    set best_net $port_net
    set best_arrival $port_arrival
  }
  dict for {candidate driver} [dict get $candidates $clock] {
    lassign [location [get_cells -of_objects $driver]] cx cy
    set cost [expr {abs([arrival $driver] + 0.2 * (abs($cx - $x) + abs($cy - $y)) - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net [[sta::sta_to_db_pin $driver] getNet]
      set best_arrival [arrival $driver]
    }
  }
  set net $best_net
  set iterm [sta::sta_to_db_pin $input]
  puts [format "%-60s %6.1f ps below, input was at %6.1f, target %6.1f, now on %s at %6.1f" $name $below \
    [arrival $input] $target [$net getName] $best_arrival]
  $iterm disconnect
  $iterm connect $net
}

# Whether a cell drives a partition's clock pin, through buffers or not
proc feeds_partition {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "chest_partition"} {
      return 1
    }
    if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]] && [feeds_partition [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Partition trunk
# The partitions' buffers that hang on the clock port's net get a trunk
# buffer of their own at the port. The port then drives two short loads,
# this trunk and the register tree, so that delay can go ahead of the
# register tree alone.
set port_net [[$block findBTerm clk] getNet]
set trunk_loads {}
foreach iterm [$port_net getITerms] {
  if {[feeds_partition [$iterm getInst]]} {
    lappend trunk_loads $iterm
  }
}
if {[llength $trunk_loads]} {
  set port_box [[$block findBTerm clk] getBBox]
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_partitions]
  $trunk setLocation [$port_box xCenter] [$port_box yCenter]
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block clkbuf_partitions_net]
  $trunk_net setSigType CLOCK
  foreach iterm $trunk_loads {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  [$trunk findITerm A] connect $port_net
  [$trunk findITerm Y] connect $trunk_net
}
puts "Partition buffers on the trunk: [llength $trunk_loads]"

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

# ----------------------------------------------------------------------------
# Partitions against the top's registers
# ----------------------------------------------------------------------------

# The long wires from the clock port to the partitions' buffers make the
# partitions' registers later than the estimate above. Buffers go between
# the port and the register tree, never ahead of a partition, until the
# partitions' mean arrival is within half a buffer (12 ps) of the registers'
# mean.
proc partition_offset {} {
  global partition_latency mean
  measure
  set times {}
  foreach cell [get_cells -filter "ref_name == chest_partition"] {
    lappend times [expr {[arrival [get_pins [get_full_name $cell]/clk]] + $partition_latency}]
  }
  set partitions [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Partition registers %.1f ps, top registers %.1f ps" $partitions [dict get $mean clk]]
  return [expr {$partitions - [dict get $mean clk]}]
}

set offset [partition_offset]
set register_delay 0
while {$offset > 12.0 && $register_delay < 12} {
  set port_net [[$block findBTerm clk] getNet]
  set moved {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clkbuf_partitions"} {
      lappend moved $iterm
    }
  }
  lassign [[lindex $moved 0] getAvgXY] found x y
  set name clkbuf_registers_[incr register_delay]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
  set offset [partition_offset]
}
puts "Buffers ahead of the register tree for the partitions: $register_delay"

# ----------------------------------------------------------------------------
# Clock pin drive
# ----------------------------------------------------------------------------

# Routed, a trunk buffer gave a clock gate's pin 101 to 107 ps of slew at
# SS, and the ECO rounds upsized it and moved the mean arrival. Every buffer
# that drives a clock pin over 45 ps here becomes a BUFx16f, so that the
# ECO rounds find none over their 60 ps.
estimate_parasitics -placement
set upsized {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 45.0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] && $master ne "BUFx16f_ASAP7_75t_L"} {
      dict set upsized [get_full_name $cell] [list $master $slew]
    }
  }
}
dict for {name entry} $upsized {
  puts [format "Clock buffer %s (%s) upsized, sink slew %.1f ps" $name {*}$entry]
  replace_cell [get_cells $name] BUFx16f_ASAP7_75t_L
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds every port register within 5% of the period of its clock's
# mean arrival at every corner. The tree builder leaves some 20 ps out
# here and 50 ps once routed. An early register gets a BUFx2 of its own
# ahead of its clock pin, and a late one moves to an earlier leaf of the
# same gate nearby. Moving early registers to later leaves overloaded
# those leaves and swung the registers by 30 ps from round to round, so
# a leaf takes at most two registers a round and buffer nets take none.
source $::env(FLOW_DIR)/port_registers.tcl
read_sdc $::env(SDC)
set port_pins [port_register_pins [register_deviations]]
puts "Port registers: [llength $port_pins]"
set port_target 15.0
set port_limit [expr {0.05 * [get_property [get_clocks clk] period] - 10.0}]

# Gate or port above a clock net, through buffers
proc clock_element {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [lmap bterm [$net getBTerms] {$bterm getName}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf nets of the registers, with their gating element and driver place
proc register_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      dict set leaves $name [dict create element [clock_element $net] x $x y $y sinks {}]
    }
    dict with leaves $name {
      lappend sinks [get_full_name $pin]
    }
  }
  return $leaves
}

# Mean deviation of a leaf's registers at the slow corner, one left out
proc leaf_deviation {deviations sinks skip} {
  set total 0.0
  set count 0
  foreach sink $sinks {
    if {$sink eq $skip || ![dict exists $deviations $sink]} {
      continue
    }
    dict for {key deviation} [dict get $deviations $sink] {
      if {[lindex $key 1] eq "slow"} {
        set total [expr {$total + $deviation}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set dbu [$block getDbUnitsPerMicron]
set port_moves 0
set port_buffers 0
for {set round 1} {$round <= 6} {incr round} {
  set deviations [register_deviations]
  set worst [report_port_register_skew $deviations $port_pins]
  puts [format "Port register round %d: worst %.1f ps" $round $worst]
  if {$worst <= $port_target} {
    break
  }
  set leaves [register_leaves]
  set taken {}
  set changes 0
  foreach pin $port_pins {
    set largest 0.0
    set slow 0.0
    dict for {key deviation} [dict get $deviations $pin] {
      set largest [expr {max($largest, abs($deviation))}]
      if {[lindex $key 1] eq "slow"} {
        set slow $deviation
      }
    }
    if {$largest <= $port_target} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set element [dict get $leaves [$net getName] element]
    lassign [$iterm getAvgXY] found px py

    # An early register gets one more buffer ahead of its clock pin
    if {$slow < 0.0} {
      set name clkbuf_port_[incr port_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
      $buffer setLocation [expr {int($px)}] [expr {int($py)}]
      $buffer setPlacementStatus PLACED
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $buffer_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      puts [format "Port register %s (%+.1f ps) behind %s" $pin $slow $name]
      incr changes
      continue
    }

    # A late one moves to the nearest earlier leaf of the same gate
    set best ""
    set best_deviation $slow
    dict for {name leaf} $leaves {
      if {$name eq [$net getName] || [dict get $leaf element] ne $element
          || [string match clkbuf_port_* $name] || [dict exists $taken $name] && [dict get $taken $name] >= 2} {
        continue
      }
      set distance [expr {(abs([dict get $leaf x] - $px) + abs([dict get $leaf y] - $py)) / double($dbu)}]
      if {$distance > 25.0} {
        continue
      }
      set deviation [leaf_deviation $deviations [dict get $leaf sinks] $pin]
      if {$deviation ne "" && abs($deviation) < abs($best_deviation) - 8.0} {
        set best $name
        set best_deviation $deviation
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict incr taken $best
      puts [format "Port register %s moved from %s (%+.1f ps) to %s (%+.1f ps)" \
        $pin [$net getName] $slow $best $best_deviation]
      incr port_moves
      incr changes
    } else {
      puts [format "Port register %s (%+.1f ps) late, with no earlier leaf" $pin $slow]
    }
  }
  if {!$changes} {
    break
  }
  estimate_parasitics -placement
  read_sdc $::env(SDC)
}

# Port buffers whose register moved on
foreach inst [$block getInsts] {
  if {[string match clkbuf_port_* [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      puts "Removed unloaded port buffer [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr port_buffers -1
    }
  }
}
estimate_parasitics -placement
read_sdc $::env(SDC)
puts "Port registers moved: $port_moves, buffers ahead of port registers: $port_buffers"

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
set worst [report_port_register_skew [register_deviations] $port_pins]
puts [format "Port register skew %.1f ps, limit %.1f ps" $worst $port_limit]
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "Hold buffers added: $hold_buffers"
report_vt_share
if {$worst > $port_limit} {
  error [format "port register skew %.1f ps over the %.1f ps limit" $worst $port_limit]
}
