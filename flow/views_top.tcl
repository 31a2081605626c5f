# ============================================================================
# views_top.tcl : subsystem abstract and timing views
# ============================================================================

read_db $::env(IN)
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layout abstract
# ----------------------------------------------------------------------------

# The SoC routes over the subsystem on M8 and M9 wherever the grid leaves a
# track free. The grid's straps on those layers become the supply pins, and
# the rest of its wiring is dropped, so that no strap is also written as an
# obstruction. Only the abstract is written, never the changed database.
# The M9 straps stand 9 nm past the south and north edges, so their pin
# shapes are clipped to the die. The obstructions cover the extent of the
# block's shapes, and then end at the die too.
if {$view eq "lef"} {
  set grid_layers {M8 M9}
  set die [$block getDieArea]
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create $net $name]
      $port setSigType $type
      $port setIoType INOUT
    }
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    set straps 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $grid_layers} {
          odb::dbBox_create $pin [$box getTechLayer] \
            [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
            [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
          incr straps
        }
      }
      odb::dbSWire_destroy $wire
    }
    if {$straps == 0} {
      error "$name has no strap on $grid_layers"
    }
    $pin setPlacementStatus FIRM
    puts "$name: $straps straps on $grid_layers written as pin shapes"
  }

  # Every layer that the top routes on is blocked over the whole die.
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# One corner a session, as for the partition's views
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach vt $::env(VT_LIST) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib*]
  }
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_liberty $::env(BLOCK_LIB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cell is left out, because write_timing_model would add its
# delay to every arc and the SoC gives the real driver.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set sdc_without_driver [file rootname $::env(OUT)]_view.sdc
set file [open $sdc_without_driver w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $file $line
  }
}
close $file
read_sdc $sdc_without_driver

# The SDC's port loads come after the parasitics, and are timed only once
# the SPEF is read again.
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $::env(OUT).model
write_timing_model -library_name chest_$corner -cell_name chest $model

# The file opens with the note that its figures rest on the SRAMs'
# typical-only views.
set srams [lmap file $::env(MACRO_LIBS) {file rootname [file tail $file]}]
set header [list \
  "chest timing model, $corner corner ($process)" \
  "Written by flow/views_top.tcl from [file tail $::env(IN)], [file tail $::env(SPEF)] and" \
  "[file tail $::env(BLOCK_LIB)], one corner a session, from [file tail $::env(SDC)]" \
  "without its set_driving_cell. Arcs are relative to the clk and hclk pins." \
  "The top's SRAM macros ([join $srams {, }])" \
  "have typical-only timing views, which serve every corner, so the figures" \
  "of this model are estimates."]
set file [open $model]
set text [read $file]
close $file
set file [open $::env(OUT) w]
puts $file "/*"
foreach line $header {
  puts $file " * $line"
}
puts $file " */"
puts -nonewline $file $text
close $file
file delete $model
