# ============================================================================
# make_top_views.tcl : small subsystem abstract and timing views
# ============================================================================

# Usage: VIEWS=folder openroad -no_init -no_splash -exit tests/cases/checks/make_top_views.tcl
# Runs after make_views.tcl on the same folder and adds chest.lef, chest.def
# and the three chest Liberty views, from its chest.v and partition views.

set views $::env(VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/chest_partition.lef
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
read_liberty $views/chest_partition_slow.lib
read_verilog $views/chest.v
link_design chest

# ----------------------------------------------------------------------------
# Outline, pins and placement
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t -die_area {0 0 25.92 21.6} -core_area {1.08 1.08 24.84 20.52}
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {round(25.92 * $dbu)}]
set die_height [expr {round(21.6 * $dbu)}]
foreach {name x y} {u_partition0 4.32 4.32 h_bit 19.44 2.16} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Supply pins and obstructions
# ----------------------------------------------------------------------------

# Each rail gets two M9 straps upright and two M8 straps across, all in one
# pin, as the subsystem's grid is written.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach {name type offset} {VDD POWER 2.0 VSS GROUND 4.0} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  foreach step {0 10.8} {
    set x [expr {round(($offset + $step) * $dbu)}]
    odb::dbBox_create $pin $m9 $x 0 [expr {$x + round(1.6 * $dbu)}] $die_height
    set y [expr {round(($offset + $step) * $dbu)}]
    odb::dbBox_create $pin $m8 0 $y $die_width [expr {$y + round(0.6 * $dbu)}]
  }
  $pin setPlacementStatus FIRM
}

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    odb::dbObstruction_create $block $layer 0 0 $die_width $die_height
  }
}

write_abstract_lef -bloat_occupied_layers $views/chest.lef
write_def $views/chest.def

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The three corners come from the slow cells, since only their reading is
# checked.
read_sdc $views/chest_func.sdc
foreach corner {slow typical fast} {
  write_timing_model -library_name chest_$corner -cell_name chest $views/chest_$corner.lib
}
puts "Top views written to $views"
