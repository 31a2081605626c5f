# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "Before repair"
report_corner_slacks

# Pins of every net as routed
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set routed_pins [net_pins $block]
remove_fillers
global_route -start_incremental

# Scan ports
# The scan stitch joins scan_in ports to the first flip-flop of each chain
# after placement has buffered the ports, which left three partition ports
# meeting logic directly. Each port that drives anything but one buffer
# gets a buffer of its own.
foreach port [get_ports -quiet {scan_in* scan_out*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  puts "Port buffer for [$bterm getName] ([llength $cells] cells on its net)"
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name [string map {[ _ ] {}} [$bterm getName]]_buffer
}

# Clock leaves
# Sign-off holds register clock pins to 60 ps of slew at the typical corner.
# A few leaf buffers of the first routed tree reached 66 ps there (74 ps
# at the slow corner) on clusters 16 um wide. Every leaf buffer that drives
# a clock pin over 60 ps at the slow corner becomes a BUFx16f.
set leaf_drivers {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 60.0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set leaf_drivers [get_full_name [get_cells -of_objects $driver]] $slew
  }
}
dict for {name slew} $leaf_drivers {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    puts [format "Clock leaf %s (%s) upsized, sink slew %.1f ps" $name [[$inst getMaster] getName] $slew]
    replace_cell [get_cells $name] BUFx16f_ASAP7_75t_L
  }
}

# The port budgets count from the mean clock arrival, which the new leaves
# move, so the constraints are read again before repair. Left as first
# read, the ECO repaired hold to 6 ps and the final read gave -4.1 ps on a
# port path.
if {[dict size $leaf_drivers] > 0} {
  read_sdc $::env(SDC)
}

# Sign-off holds every pin to a slew of 320 ps, which is tighter than the
# library's own limits, so design repair works to it.
set_max_transition 320 [current_design]

# The extraction rules read 40 ps worse than the global-route estimate on
# the partition's worst path, so setup is repaired to a margin here.
repair_electrical
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "After repair, before legalization"
report_corner_slacks
detailed_placement
global_connect

# A net whose pins changed, moved or were resized loses its wires, so the
# router takes it again. The others keep theirs. Ports count as pins,
# because a port buffer can leave the old net without its port.
set touched 0
dict for {name members} [net_pins $block] {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $members} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
# The nets of the pins that an earlier attempt of this round listed
# (flow/route_retry.sh: a pin without an access point, or a net at or near
# a violation that routing left) are routed again as well. A pin whose
# instance the round removed is passed over.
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
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
    puts "Routed again: [$net getName] of $pin"
  }
}
puts "Nets to route again: $touched"
# The routed wires count as usage, so the incremental routes can leave a
# little overflow, which detailed routing resolves.
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt

# ----------------------------------------------------------------------------
# Fill and routes
# ----------------------------------------------------------------------------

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
