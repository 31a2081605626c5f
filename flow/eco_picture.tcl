# ============================================================================
# eco_picture.tcl : layout picture marking the cells of a patch
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH)

# The patch's cells are highlighted over the placed cells, in a window
# around them that is wide enough to show the cells they connect. Wires
# would hide them.
set names {}
foreach cell $patch_cells {
  lappend names [lindex $cell 0]
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch cell $name is not in the database"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
set margin [expr {15 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "Patch window: $area um"

save_image -area $area -width 1200 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(OUT).png
file rename -force $::env(OUT).png $::env(OUT)
