# ============================================================================
# check_outline.tcl : subsystem outline and plain channels
# ============================================================================

# Usage: DATABASE=build/.../final.odb openroad -no_init -no_splash -exit scripts/check_outline.tcl
# Ends with PASS, or with FAIL and exit status 1.

set lowest_ratio   1.15
set highest_ratio  1.25
set widest_channel 12.0
set level          chest
set partition      chest_partition

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

if {![info exists ::env(DATABASE)]} {
  fail "DATABASE is not set"
}
set database $::env(DATABASE)
if {![file isfile $database]} {
  fail "no database $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
if {[$block getName] ne $level} {
  fail "block [$block getName] is not $level"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Database       $database"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  fail "no die area in $database"
}
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set ratio [expr {$width / $height}]
puts [format "Die            %.3f x %.3f um" $width $height]
puts [format "Ratio          %.3f, limits %.2f to %.2f" $ratio $lowest_ratio $highest_ratio]
puts "Long side      [expr {$width >= $height ? "south" : "west"}]"

set misses {}
if {$width < $height} {
  lappend misses "long side is west, not south"
}
if {$ratio < $lowest_ratio || $ratio > $highest_ratio} {
  lappend misses [format "ratio %.3f outside %.2f to %.2f" $ratio $lowest_ratio $highest_ratio]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    lappend instances $inst
  }
}
if {[llength $instances] != 4} {
  fail "[llength $instances] instances of $partition, 4 expected"
}

proc x_centre {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc y_centre {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach inst $instances {
  set box [$inst getBBox]
  puts [format "%-14s %-6s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Plain channels are taken as the gap between the south and the north
# partition of each column. The west and east columns face each other across
# the strip of top logic, which is placement area and no plain channel, so
# its width is printed and not limited.
set by_x {}
foreach inst $instances {
  lappend by_x [list [x_centre $inst] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set columns {}
foreach {first second} {0 1 2 3} side {west east} {
  set pair [list [lindex $by_x $first 1] [lindex $by_x $second 1]]
  set pair [lsort -command {apply {{one other} {expr {[y_centre $one] < [y_centre $other] ? -1 : 1}}}} $pair]
  lassign $pair south north
  set south_box [$south getBBox]
  set north_box [$north getBBox]
  if {[$south_box xMax] <= [$north_box xMin] || [$north_box xMax] <= [$south_box xMin]} {
    fail "[$south getName] and [$north getName] do not stand in one $side column"
  }
  set channel [expr {([$north_box yMin] - [$south_box yMax]) / $dbu}]
  puts [format "Channel %-6s %.3f um between %s and %s, limit %.1f um" $side $channel \
    [$south getName] [$north getName] $widest_channel]
  if {$channel < 0} {
    lappend misses "[$south getName] and [$north getName] overlap"
  } elseif {$channel > $widest_channel} {
    lappend misses [format "%s channel %.3f um wider than %.1f um" $side $channel $widest_channel]
  }
  dict set columns $side [list $south_box $north_box]
}

set west_edge 0
foreach box [dict get $columns west] {
  set west_edge [expr {max($west_edge, [$box xMax])}]
}
set east_edge [$die xMax]
foreach box [dict get $columns east] {
  set east_edge [expr {min($east_edge, [$box xMin])}]
}
puts [format "Strip          %.3f um between the columns" [expr {($east_edge - $west_edge) / $dbu}]]
if {$east_edge <= $west_edge} {
  lappend misses "the west and east columns overlap"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses] > 0} {
  fail [join $misses "; "]
}
puts "PASS"
