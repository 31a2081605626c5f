# ============================================================================
# picture.tcl : layout picture of a routed level
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

# Cells and the clock tree are shown. Fill, supply and signal wires would
# hide them.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution [expr {[$die dx] / double($dbu) / 600}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(OUT).png

# The image format follows the file name, so the picture is renamed after.
file rename -force $::env(OUT).png $::env(OUT)
