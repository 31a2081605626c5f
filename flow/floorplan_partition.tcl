# ============================================================================
# floorplan_partition.tcl : outline, macros and pins of chest_partition
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design chest_partition
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Square side from the synthesized cell area and the macros at 54%
# utilization. The growth factor is the routed standard-cell area, taps
# included, over the synthesized cell area, as measured on the first routed
# partition (8,287.8 over 7,786.9 um2). The side is rounded up to 2.16 um, a
# common multiple of the site, the row pair and the M4 and M5 pitches, so
# the mirrored copies at the top stay on the grid.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization 0.54
set growth 1.064
set grid 2.16
set side_exact [expr {sqrt(($growth * $cell_area + $macro_area) / $utilization)}]
# The west column of two RAMs and the transform buffer sets a lower bound.
set column_height [expr {2 * 42.0 + 16.8}]
set side [expr {ceil(max($side_exact, $column_height) / $grid) * $grid}]
puts "Side derivation"
puts [format "  synthesized cells  %8d" $cell_count]
puts [format "  cell area A        %10.1f um2" $cell_area]
puts [format "  macro area M       %10.1f um2" $macro_area]
puts [format "  sqrt((%.3f A + M) / %.2f) = %.2f um" $growth $utilization $side_exact]
puts [format "  west column        %10.2f um" $column_height]
puts [format "  side P             %10.2f um (next multiple of %.2f um)" $side $grid]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list 0 0 $side $side]
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal M2-M5 -clock M4-M5

# Edge rows
# A rail on the die edge lies half outside it, and pdngen drops the south
# rail's vias to M5, which leaves that rail floating. The south and north
# rows are removed, so every rail lies inside the die.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($side * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros of one master, in name order, checked against the expected count
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort $found]
}

# The kit's macros have every signal pin on their west edge, so each stands
# mirrored (MY) with its pins facing east into the logic. The west column
# holds the tap buffer at the north end, the transform buffer in the middle
# and one RE buffer at the south end. The second column, behind an escape
# channel for the first column's pins, holds the other RE buffer at the
# south end and the delay profile at the north end.
set channel 8.64
set rams [macros_of fakeram7_256x32 3]
set tap_buffer [lsearch -inline -glob $rams *tap*]
set re_buffers [lsearch -all -inline -not -glob $rams *tap*]
if {$tap_buffer eq "" || [llength $re_buffers] != 2} {
  error "no tap buffer among $rams"
}
set profile [lindex [macros_of fakeregfile_64x64 1] 0]
set transform_buffer [lindex [macros_of fakeregfile_32x46 1] 0]

# North-end macros stand on a row pair below the top edge, so the snap of
# their pins to the tracks cannot push them out of the core.
set ram_height 42.0
set ram_width 8.36
set row_pair 0.54
set second_column [expr {$ram_width + $channel}]
set north_ram [expr {floor(($side - $ram_height) / $row_pair) * $row_pair}]
set north_profile [expr {floor(($side - 28.0) / $row_pair) * $row_pair}]
set middle [expr {floor(($side - 16.8) / 2 / $row_pair) * $row_pair}]
place_macro -macro_name [lindex $re_buffers 0] -location {0 0} -orientation MY
place_macro -macro_name [lindex $re_buffers 1] -location [list $second_column 0] -orientation MY
place_macro -macro_name $tap_buffer -location [list 0 $north_ram] -orientation MY
place_macro -macro_name $transform_buffer -location [list 0 $middle] -orientation MY
place_macro -macro_name $profile -location [list $second_column $north_profile] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "  %-40s %-6s %7.2f %7.2f %7.2f %7.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The ports take the third of the east edge nearest the north, one slice for
# each interface in proportion to its pin count. From the north: clock and
# reset, broadcast, profile and status, RE ingress, estimate egress, scan.
set interfaces {
  {clk rst_n}
  {bc_*}
  {prof_* stat_*}
  {re_*}
  {est_*}
  {scan_*}
}
set total 0
foreach patterns $interfaces {
  incr total [llength [get_ports $patterns]]
}
set corner_gap 1.08
set top [expr {$side - $corner_gap}]
set pitch [expr {($side / 3.0 - $corner_gap) / $total}]
foreach patterns $interfaces {
  set ports [get_ports $patterns]
  set bottom [expr {$top - $pitch * [llength $ports]}]
  set_io_pin_constraint -pin_names $ports -region right:$bottom-$top
  set top $bottom
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $::env(OUT)
