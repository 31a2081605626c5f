# ============================================================================
# check_vt.tcl : SLVT share of a level's cells
# ============================================================================

# Usage: DATABASE=build/.../final.odb openroad -no_init -no_splash -exit scripts/check_vt.tcl
# Ends with PASS, or with FAIL and exit status 1.

set limit 32.0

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
puts "Database     $database"
puts "Level        [$block getName]"

# ----------------------------------------------------------------------------
# Cells by Vt
# ----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and are left out, whatever their
# Vt. Tie cells count as logic. Macros and partitions have no Vt.
set counts {L 0 R 0 SL 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } elseif {$name ni $unknown} {
    lappend unknown $name
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

puts [format "Left out     %8d taps, fillers and decaps (TAPCELL*, FILLER*, DECAP*)" $physical]
puts [format "Left out     %8d macros and partitions" $macros]
puts [format "Counted      %8d logic cells, tie cells included" $total]
foreach vt {L R SL} {
  puts [format "%-12s %8d cells %6.1f%%" ${vt}VT [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}

if {[llength $unknown] > 0} {
  fail "no Vt in the name of [llength $unknown] standard cell masters ([lrange $unknown 0 4])"
}
if {$total == 0} {
  fail "no logic cells in $database"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share   %.1f%% of logic cells, limit %.1f%%" $share $limit]
if {$share > $limit} {
  fail [format "SLVT share %.1f%% above %.1f%%" $share $limit]
}
puts "PASS"
