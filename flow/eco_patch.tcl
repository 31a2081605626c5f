# ============================================================================
# eco_patch.tcl : functional patch on the released routed database
# ============================================================================

read_db $::env(IN)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "Release timing"
report_corner_slacks

source $::env(PATCH)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

global_route -start_incremental

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "net $name is not in the database"
  }
  return [odb::dbNet_create $block $name]
}

set touched {}
set new_insts {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
    dict set touched $net_name 1
  }
  lappend new_insts $inst
}

foreach load $patch_loads {
  lassign $load inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  dict set touched $net_name 1
}

# ----------------------------------------------------------------------------
# Placement over fill
# ----------------------------------------------------------------------------

# Every other cell stays where it is. Each new cell takes the run of fill
# cells nearest the pins it connects, and only the fill it covers is
# removed. filler_placement then fills what is left of that run.
proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DECAP* $master] || [string match FILLER* $master]}]
}

set fill_rows {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc pin_centre {net skip} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$inst isPlaced]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list $x $y $count]
}

set removed_fill {}
foreach inst $new_insts {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [pin_centre $net $inst] net_x net_y net_count
    set x [expr {$x + $net_x}]
    set y [expr {$y + $net_y}]
    incr count $net_count
  }
  if {$count == 0} {
    error "[$inst getName] connects no placed cell"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set target_x [expr {$x / $count - $width / 2}]
  set target_y [expr {$y / $count - $height / 2}]

  # Runs of abutting fill in each row, and the nearest legal spot in them
  set best {}
  dict for {row_y cells} $fill_rows {
    if {abs($row_y - $target_y) > 40 * $height} {
      continue
    }
    set cells [lsort -integer -index 0 $cells]
    set runs {}
    foreach cell $cells {
      lassign $cell x0 x1
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set spot [expr {min(max($target_x, $x0), $x1 - $width)}]
      set spot [expr {$x0 + (($spot - $x0) / $site_width) * $site_width}]
      set cost [expr {abs($spot - $target_x) + abs($row_y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spot $row_y]
      }
    }
  }
  if {$best eq ""} {
    error "no fill run for [$inst getName]"
  }
  lassign $best cost spot row_y

  set kept {}
  set orient ""
  foreach cell [dict get $fill_rows $row_y] {
    lassign $cell x0 x1 fill
    if {$x1 <= $spot || $x0 >= $spot + $width} {
      lappend kept $cell
      continue
    }
    set orient [$fill getOrient]
    lappend removed_fill [list [$fill getName] [[$fill getMaster] getName] [$inst getName]]
    odb::dbInst_destroy $fill
  }
  dict set fill_rows $row_y $kept
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  puts [format "Placed %s (%s) at %.3f %.3f %s, %.1f um from its pins' centre" \
    [$inst getName] [[$inst getMaster] getName] [expr {double($spot) / $dbu}] \
    [expr {double($row_y) / $dbu}] $orient [expr {double($cost) / $dbu}]]
}
foreach fill $removed_fill {
  puts "Fill removed: [join $fill { }]"
}
puts "Cells added: [llength $new_insts], fill cells removed: [llength $removed_fill]"
global_connect

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Only the nets that the patch touched lose their wires. Every other net
# keeps the released routes.
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $touched]"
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
write_db $::env(OUT)
