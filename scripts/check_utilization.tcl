# ============================================================================
# check_utilization.tcl : routed partition utilization and square outline
# ============================================================================

# Usage: DATABASE=build/.../final.odb openroad -no_init -no_splash -exit scripts/check_utilization.tcl
# Ends with PASS, or with FAIL and exit status 1.

set target    54.0
set tolerance 2.0
set level     chest_partition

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
set dbu [$block getDbUnitsPerMicron]
puts "Database      $database"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die           %10.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "Core          %10.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {[$die dx] <= 0 || [$die dy] <= 0 || [$core dx] <= 0 || [$core dy] <= 0} {
  fail "no die or core area in $database"
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Taps count as standard cells. Fillers and decaps only take up what the
# placement leaves free, so they are not counted.
set cell_area  0.0
set macro_area 0.0
set cells      0
set fill       0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "Cells         %10.3f um2 in %d standard cells, taps included" $cell_area $cells]
puts [format "Macros        %10.3f um2 in %d macros" $macro_area $macros]
puts [format "Left out      %10d fillers and decaps (FILLER*, DECAP*)" $fill]
puts [format "Core area     %10.3f um2" $core_area]
if {$cells == 0} {
  fail "no standard cells in $database"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization   %10.2f%%, target %.1f%% +/- %.1f points" $utilization $target $tolerance]
set misses {}
if {abs([$die dx] - [$die dy]) > 0.001 * $dbu} {
  lappend misses [format "outline %.3f x %.3f um is not square" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}
if {abs($utilization - $target) > $tolerance} {
  lappend misses [format "utilization %.2f%% outside %.1f%% to %.1f%%" \
    $utilization [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
}
if {[llength $misses] > 0} {
  fail [join $misses "; "]
}
puts "PASS"
