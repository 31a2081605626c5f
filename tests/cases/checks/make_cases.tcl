# ============================================================================
# make_cases.tcl : small databases for the target checks
# ============================================================================

# Usage: CASES=folder openroad -no_init -no_splash -exit tests/cases/checks/make_cases.tcl
# Writes one .odb a case into CASES. Stand-ins for SRAMs and partitions are
# block masters of a library of its own, with no pins.

set cases $::env(CASES)
file mkdir $cases

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]
set site  [[$db findMaster INVx1_ASAP7_75t_R] getSite]
set stand_ins [odb::dbLib_create $db check_cases $tech /]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc block_master {name width height} {
  global stand_ins
  set master [odb::dbMaster_create $stand_ins $name]
  $master setWidth [dbu $width]
  $master setHeight [dbu $height]
  $master setType BLOCK
  $master setFrozen
  return $master
}

# Block of WIDTH x HEIGHT um with its core 1.08 um inside the die, and rows
proc new_block {name width height} {
  global db tech site
  set chip [odb::dbChip_create $db $tech]
  set block [odb::dbBlock_create $chip $name]
  set die [odb::Rect]
  $die init 0 0 [dbu $width] [dbu $height]
  $block setDieArea $die
  set margin [dbu 1.08]
  set core [odb::Rect]
  $core init $margin $margin [expr {[dbu $width] - $margin}] [expr {[dbu $height] - $margin}]
  $block setCoreArea $core
  set sites [expr {[$core dx] / [$site getWidth]}]
  set rows [expr {[$core dy] / [$site getHeight]}]
  for {set row 0} {$row < $rows} {incr row} {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block row_$row $site $margin [expr {$margin + $row * [$site getHeight]}] \
      $orient HORIZONTAL $sites [$site getWidth]
  }
  return $block
}

# COUNT cells of MASTER, side by side from the core's lower left corner onward
proc add_cells {block master count} {
  global db
  set master [$db findMaster $master]
  set core [$block getCoreArea]
  set x [$core xMin]
  set y [$core yMin]
  set first [llength [$block getInsts]]
  for {set i 0} {$i < $count} {incr i} {
    if {$x + [$master getWidth] > [$core xMax]} {
      set x [$core xMin]
      incr y [$master getHeight]
    }
    set inst [odb::dbInst_create $block $master cell_[expr {$first + $i}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
  }
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc save {name} {
  global cases db
  write_db $cases/$name.odb
  odb::dbChip_destroy [$db getChip]
  puts "Case $name written"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# 40 of 100 logic cells are SLVT. The RVT taps and fillers would bring the
# share under the limit if they were counted.
set block [new_block chest_partition 30 30]
add_cells $block NAND2xp5_ASAP7_75t_SL 40
add_cells $block INVx2_ASAP7_75t_R     50
add_cells $block INVx2_ASAP7_75t_L     10
add_cells $block TAPCELL_ASAP7_75t_R   60
add_cells $block FILLER_ASAP7_75t_R    60
add_cells $block DECAPx2_ASAP7_75t_R   20
save vt_slvt40

# 30 of 100 are SLVT, ties among them. SLVT fill, taps and decaps would
# bring the share over the limit if they were counted.
set block [new_block chest_partition 30 30]
add_cells $block NAND2xp5_ASAP7_75t_SL 28
add_cells $block TIEHIx1_ASAP7_75t_SL  2
add_cells $block INVx2_ASAP7_75t_R     60
add_cells $block TIELOx1_ASAP7_75t_R   5
add_cells $block INVx2_ASAP7_75t_L     5
add_cells $block TAPCELL_ASAP7_75t_SL  40
add_cells $block FILLER_ASAP7_75t_SL   40
add_cells $block DECAPx2_ASAP7_75t_SL  20
set ram [odb::dbInst_create $block [block_master ram_stand_in 8 8] u_ram]
place $ram 10 10 R0
save vt_good

# Fill only
set block [new_block chest_partition 30 30]
add_cells $block TAPCELL_ASAP7_75t_R 40
add_cells $block FILLER_ASAP7_75t_R  40
save vt_empty

# A standard cell whose name gives no Vt
set block [new_block chest_partition 30 30]
add_cells $block INVx2_ASAP7_75t_R 10
set odd [odb::dbMaster_create $stand_ins INVx2_PLAIN]
$odd setWidth [dbu 0.162]
$odd setHeight [dbu 0.27]
$odd setType CORE
$odd setFrozen
odb::dbInst_create $block $odd u_odd
save vt_unknown

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Square or not, at a given utilization. Logic cells and taps count, and
# the fillers and decaps, which would add about 16 points, are not counted.
# A stand-in RAM 24 um high makes up the rest of the area.
proc utilization_case {name width height utilization} {
  global db
  set block [new_block chest_partition $width $height]
  add_cells $block INVx2_ASAP7_75t_R    400
  add_cells $block TAPCELL_ASAP7_75t_R  100
  add_cells $block FILLER_ASAP7_75t_R   200
  add_cells $block DECAPx10_ASAP7_75t_R 700
  set cell_area 0.0
  foreach master {INVx2_ASAP7_75t_R TAPCELL_ASAP7_75t_R} count {400 100} {
    set master [$db findMaster $master]
    set cell_area [expr {$cell_area + $count * [$master getWidth] * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set ram_width [expr {($utilization * $core_area - $cell_area) / [dbu 24] / [dbu 1]}]
  set ram [odb::dbInst_create $block [block_master ram_$name $ram_width 24] u_ram]
  place $ram 2 [expr {$height - 26}] R0
  save $name
}

utilization_case utilization_low   40 40 0.44
utilization_case utilization_oblong 38 42 0.54
utilization_case utilization_good  40 40 0.54

# ----------------------------------------------------------------------------
# Subsystem outline
# ----------------------------------------------------------------------------

set side 146.88
set partition [block_master chest_partition $side $side]

# Four partitions flush with the die corners, CHANNEL um apart in each column
proc outline_case {name width channel} {
  global partition side
  set height [expr {2 * $side + $channel}]
  set block [new_block chest $width $height]
  set east [expr {$width - $side}]
  set north [expr {$height - $side}]
  foreach {instance x y orient} [list \
      u_partition0 0     0      R0 \
      u_partition1 0     $north MX \
      u_partition2 $east $north R180 \
      u_partition3 $east 0      MY] {
    place [odb::dbInst_create $block $partition $instance] $x $y $orient
  }
  save $name
}

outline_case outline_good    365.04 10.80
outline_case outline_wide    456.84 10.80
outline_case outline_channel 365.04 15.00
outline_case outline_tall    300.00 10.80

# No partition instances
set block [new_block chest 365.04 304.56]
add_cells $block INVx2_ASAP7_75t_R 50
save outline_empty
