# ============================================================================
# bump_points.tcl : supply bump feed points on the built M9 grid
# ============================================================================

# Usage: DATABASE=build/flow/chest/2_3_pdn.odb openroad -no_init -no_splash -exit scripts/bump_points.tcl
# Prints the [power] sources of signoff/chest_common.toml. Fails where a bump
# finds no M9 strap of its net under its pad.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  fail "DATABASE is not set or is no file"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Bump array
# Each rail has a bump every 40 um in both directions, and the rails are
# offset from each other by half a pitch in both. A pad is 16 um square,
# and each M9 strap of its net under the pad is fed at three points along
# the pad's height.
set pitch 40.0
set pad 16.0
set offsets {VDD {20.0 20.0} VSS {40.0 40.0}}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} {
    fail "no M9 strap on $net_name"
  }

  lassign [dict get $offsets $net_name] first_x first_y
  set points {}
  set bumps 0
  for {set y $first_y} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
    for {set x $first_x} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) > $pad / 2} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y > $y0 && $point_y < $y1} {
            lappend points [format {["M9", %.3f, %.2f]} $centre $point_y]
            incr fed
          }
        }
      }
      if {$fed == 0} {
        fail [format "the %s bump at (%.1f, %.1f) um has no M9 strap of its net under its pad" $net_name $x $y]
      }
      incr bumps
    }
  }
  puts stderr [format "%s: %d bumps, %d feed points" $net_name $bumps [llength $points]]
  puts "sources.$net_name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
