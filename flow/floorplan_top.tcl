# ============================================================================
# floorplan_top.tcl : outline, partitions, SRAMs and pins of chest
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
read_lef $::env(PARTITION_LEF)
source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design chest
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two rows of partitions with a channel between them and a strip of top
# logic between the west and east pairs, 0.4 P + 1.2 c wide for an outline
# of 1.2 to 1. The channel and the width are rounded up to 2.16 um, like
# the partition side, so every copy stays on the rows and tracks.
set grid 2.16
set partition [$db findMaster chest_partition]
set side [expr {[$partition getWidth] / double($dbu)}]
set channel [expr {ceil(10.0 / $grid) * $grid}]
set width [expr {ceil((2.4 * $side + 1.2 * 10.0) / $grid) * $grid}]
set height [expr {2 * $side + $channel}]
set strip [expr {$width - 2 * $side}]
puts "Outline derivation"
puts [format "  partition side P   %8.2f um" $side]
puts [format "  channel c          %8.2f um (10 um rounded up)" $channel]
puts [format "  width 2.4 P + 12   %8.2f um (rounded up)" $width]
puts [format "  height 2 P + c     %8.2f um" $height]
puts [format "  strip              %8.2f um" $strip]
puts [format "  ratio              %8.3f" [expr {$width / $height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Edge rows
# A rail on the die edge lies half outside it, and pdngen drops the south
# rail's vias to M5, which leaves that rail floating. The south and north
# rows are removed, so every rail lies inside the die.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($height * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each copy is turned so that its ports, in the north third of its own east
# edge, face the strip near the die's horizontal center line. place_macro
# moves a copy by up to half a track to put its pins on the tracks, so the
# north pair starts one track lower to stay inside the die.
set north [expr {$height - $side - 0.048}]
set east [expr {$width - $side}]
place_macro -macro_name u_partition0 -location [list 0 0] -orientation R0
place_macro -macro_name u_partition1 -location [list 0 $north] -orientation MX
place_macro -macro_name u_partition2 -location [list $east $north] -orientation R180
place_macro -macro_name u_partition3 -location [list $east 0] -orientation MY

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# SRAMs of one master, in name order, checked against the expected count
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
  return [lsort -dictionary $found]
}

# The sequence tables stand against the sides of the strip with their pins
# (on the west edge of the unmirrored macro) facing its middle, two in the
# south zone above the lane registers and two at the north edge. The
# combined profile and window shape memories sit in the center zone.
set tables [macros_of fakeram_256x64 4]
set table_width 16.72
set table_height 42.0
set gap 2.16
set row_pair 0.54
set west_table [expr {$side + $gap}]
set east_table [expr {$east - $gap - $table_width}]
set south_table [expr {7 * $grid}]
set north_table [expr {floor(($height - $table_height) / $row_pair) * $row_pair}]
place_macro -macro_name [lindex $tables 0] -location [list $west_table $south_table] -orientation MY
place_macro -macro_name [lindex $tables 1] -location [list $east_table $south_table] -orientation R0
place_macro -macro_name [lindex $tables 2] -location [list $west_table $north_table] -orientation MY
place_macro -macro_name [lindex $tables 3] -location [list $east_table $north_table] -orientation R0

set profile [lindex [macros_of fakeram7_256x32 1] 0]
set shape [lindex [macros_of fakeram7_64x28 1] 0]
set middle_x [expr {$side + $strip / 2}]
set middle_y [expr {$height / 2}]
place_macro -macro_name $profile \
  -location [list [expr {$middle_x - 4.18}] [expr {floor(($middle_y - 42.0 - $gap) / $row_pair) * $row_pair}]] \
  -orientation R0
place_macro -macro_name $shape \
  -location [list [expr {$middle_x - 7.32}] [expr {ceil(($middle_y + $gap) / $row_pair) * $row_pair}]] \
  -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "  %-40s %-6s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South edge, under the strip, in lane order from the west, with clock,
# reset and the timing report between lanes 1 and 2.
proc lane_ports {lane} {
  set ports [get_ports [list re_valid\[$lane\] re_ready\[$lane\] est_valid\[$lane\]]]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend ports {*}[get_ports [list re_data\[$bit\] est_data\[$bit\]]]
  }
  return $ports
}
set south_groups [list [lane_ports 0] [lane_ports 1] [get_ports {clk rst_n timing_*}] \
  [lane_ports 2] [lane_ports 3]]
set total 0
foreach ports $south_groups {
  incr total [llength $ports]
}
set left [expr {$side + $gap}]
set pitch [expr {($strip - 2 * $gap) / $total}]
foreach ports $south_groups {
  set right [expr {$left + $pitch * [llength $ports]}]
  set_io_pin_constraint -pin_names $ports -region bottom:$left-$right
  set left $right
}

# West edge, at the mouth of the channel between the west partitions
# The region stays 0.48 um clear of both partitions, because a pin on the
# partition's edge shorted to its supply straps when routed up to M5.
set west_ports [get_ports {hclk hresetn ahb_* scan_*}]
set clearance 0.48
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$side + $clearance}]-[expr {$north - $clearance}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $::env(OUT)
