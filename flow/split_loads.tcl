# ============================================================================
# split_loads.tcl : load split of slow nets on the routed database
# ============================================================================

# Design repair in the ECO rounds (eco.tcl) runs without a parasitics
# estimate (EST-0027, wire load models), so it does not see the routed
# wires. In run 06 it found the 80-pin net of the placement buffer place3873
# in the stage-5 twiddle multiplier over its target and left it unchanged:
# the buffer's own output slew was 36 ps at SS, and the wire tree took its
# far loads to 322 ps at SS and 336 ps at FF, against the 320 ps of the
# specification's electrical limits.
#
# This stage reads the extraction of the last ECO round at every corner and
# takes each net whose load pins reach more than 85% of the limit (the
# margin of repair_design in the ECO rounds). Its loads are divided by
# location into groups of at most MAX_LOADS pins within MAX_SPAN um of
# half-perimeter. The group nearest the driver stays on it if it lies
# within NEAR_UM; every other group gets a buffer of its own, driven by the
# original net:
# - at the group's centre, where the driver is strong and the wire is slow
#   (driver output slew at most half the target), so that each group has
#   a short tree;
# - beside the driver, where the driver itself is slow, so that the buffer
#   drives the long wire.
# The database is then placed, routed and filled again as in an ECO round.

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slew_limit 320.0
set target [expr {0.85 * $slew_limit}]
# At the top, the wide reference and table nets lose more to their wire
# trees than to their drivers (run 07: a BUFx24 at 61 ps gave 253 ps at a
# rotator NAND, and 182 ps of its delay). With SPLIT_WIRE_PS set, a net whose
# loads reach that much more slew than its driver is split as well.
set wire_limit 0.0
if {[info exists ::env(SPLIT_WIRE_PS)]} {
  set wire_limit $::env(SPLIT_WIRE_PS)
}
set floor [expr {$wire_limit > 0 ? min($target, $wire_limit) : $target}]
set max_loads 20
set max_span [expr {16 * $dbu}]
set near [expr {8 * $dbu}]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  error "no master BUFx4f_ASAP7_75t_L"
}

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "Before the split"
report_corner_slacks

# ----------------------------------------------------------------------------
# Nets over the target
# ----------------------------------------------------------------------------

# Worst slew of any corner at each input pin
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $floor} {
    continue
  }
  set sta_net [get_nets -of_objects $pin]
  set net_name [get_full_name $sta_net]
  if {![dict exists $slow_nets $net_name] || [lindex [dict get $slow_nets $net_name] 0] < $slew} {
    dict set slow_nets $net_name [list $slew $sta_net]
  }
}
puts [format "Nets with load slew over %.0f ps: %d" $floor [dict size $slow_nets]]

# ----------------------------------------------------------------------------
# Groups of loads
# ----------------------------------------------------------------------------

# Each load is {x y iterm name}. A group too large or too wide is halved at
# the median of its longer side, equal places in the order of the names.
proc split_group {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::max_loads && $width + $height <= $::max_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_group [lrange $sorted $half end]]]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set n [llength $loads]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

# Pins of every net as routed, to find the nets that lose their wires
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach bterm [$net getBTerms] {
      lappend members [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

if {[dict size $slow_nets] == 0} {
  puts "No net to split"
  write_db $::env(OUT)
  exit
}

set routed_pins [net_pins $block]
remove_fillers
global_route -start_incremental

# The slews of the drivers are read before any change. A net driven by a
# port or a hardened block has no driver to place a buffer beside, so it is
# listed and left to sign-off.
set plans {}
foreach net_name [lsort [dict keys $slow_nets]] {
  lassign [dict get $slow_nets $net_name] slew sta_net
  set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $sta_net]] > 0} {
    puts [format "Kept %s: %.1f ps, driven by a port" $net_name $slew]
    continue
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getMaster] getType] ne "CORE"} {
    puts [format "Kept %s: %.1f ps, driven by a hardened block" $net_name $slew]
    continue
  }
  set driver_slew [get_property $drivers slew_max]
  if {$slew <= $target && $slew - $driver_slew <= $wire_limit} {
    continue
  }
  lappend plans [list $net_name $slew $driver_slew [sta::sta_to_db_net $sta_net]]
}

set count 0
foreach plan $plans {
  lassign $plan net_name slew driver_slew net
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [concat [pin_xy $iterm] [list $iterm \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {$driver eq "NULL"} {
    error "no driver of $net_name in the database"
  }
  lassign [pin_xy $driver] driver_x driver_y
  set groups [split_group $loads]

  # The group nearest the driver
  set nearest -1
  set nearest_distance 0
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {$nearest_distance > $near} {
    set nearest -1
  }
  set at_driver [expr {$driver_slew > $target / 2}]
  puts [format "Split %s: worst load slew %.1f ps, driver %s at %.1f ps, %d loads in %d groups, buffers %s" \
    $net_name $slew [[[$driver getInst] getMaster] getName] \
    $driver_slew [llength $loads] [llength $groups] [expr {$at_driver ? "beside the driver" : "at the groups"}]]

  set index 0
  foreach group $groups {
    if {$index == $nearest} {
      puts "  group $index: [llength $group] loads stay on the driver"
      incr index
      continue
    }
    set name slew_split$count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    if {$at_driver} {
      set location [list $driver_x $driver_y]
    } else {
      set location [centre $group]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    puts [format "  group %d: %d loads on %s at (%.2f, %.2f)" $index [llength $group] $name \
      [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    incr count
    incr index
  }
}
puts "Split buffers: $count"
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# The routing follows eco.tcl: a net whose pins changed, moved or were
# resized loses its wires, and so does the net of each pin that an earlier
# attempt listed (flow/route_retry.sh: a pin without an access point, or a
# net at or near a violation that routing left).
set touched 0
dict for {name members} [net_pins $block] {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $members} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
if {[info exists ::env(RETRY_PINS)]} {
  foreach pin [split [string trim $::env(RETRY_PINS)]] {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "Not routed again: $pin is no longer connected"
      continue
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
    puts "Routed again: [[$iterm getNet] getName] of $pin"
  }
}
puts "Nets to route again: $touched"
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt

set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc [file rootname $::env(OUT)]_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed-route violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations"
}
report_vt_share
write_db $::env(OUT)
