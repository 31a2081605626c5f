# ============================================================================
# pdn_partition.tcl : power grid of chest_partition
# ============================================================================

read_db $::env(IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the partition's supply pins, where the top's via stacks
# land, and they pass over the macros, which block only M1 to M4.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Dense straps over the macro columns and beside them
# A macro's supply pins are M4 bars, and a bar fed only where a 5.4 um
# strap crosses it carries the macro's current through up to 3 um of M4.
# Over each column the straps come every 1.08 um, in phase with the others,
# so every bar gets a via at least every 1.08 um along its length.
# The dense straps go on 5.4 um past each side of the column. The rows
# beside a macro begin at its halo, and where the last strap stood just
# short of that edge, the rail's first via was at the next 5.4 um strap:
# the clock buffers there had the largest drop of run 05 (6.96 mV).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {![dict exists $columns $left] || [dict get $columns $left] < $right} {
      dict set columns $left $right
    }
  }
}
set spans {}
dict for {left right} $columns {
  puts [format "  macro column %6.2f to %6.2f um" $left $right]
  lappend spans [list [expr {max(0.3, $left - 5.4)}] [expr {min($die_right - 0.6, $right + 5.4)}]]
}
set merged {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {[llength $merged] > 0 && $left <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
  } else {
    lappend merged [list $left $right]
  }
}
foreach span $merged {
  lassign $span left right
  set first [expr {max(0.3, 0.3 + 1.08 * floor(($left - 0.3) / 1.08))}]
  set count [expr {int(floor(($right - $first - 0.312) / 1.08)) + 1}]
  puts [format "  dense straps %6.2f to %6.2f um: %d strap pairs from %.2f um" $left $right $count $first]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $first \
    -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros
# Their supply pins are horizontal M4 bars across the whole macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Strap ends
# pdngen carries the M5 straps 9 nm past the die edge, and the abstract
# turns them into pins that stand outside the outline. The straps and
# their pins are cut back to the die.
set die [$block getDieArea]
set clipped 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || ([$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax])} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set corners [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
        [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $layer {*}$corners $shape
      incr clipped
    }
  }
  foreach port [$net getBTerms] {
    set shapes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
          [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
      }
      odb::dbBPin_destroy $pin
    }
    foreach shape $shapes {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin {*}$shape
      $pin setPlacementStatus FIRM
    }
  }
}
puts "Straps cut back to the die: $clipped"

write_db $::env(OUT)
