# ============================================================================
# power_breakdown.tcl : workload power of a level by group and unit
# ============================================================================

# Usage: LEVEL=chest_partition|chest DATABASE=x.odb SPEF=x.spef|placement
#        ACTIVITY=x.saif LIBS="..." SDC=x.sdc [SCOPE=...]
#        [MACRO_MW="master mW ..."] [TABLE=x.tsv]
#        openroad -no_init -no_splash -exit scripts/power_breakdown.tcl
# Ends with PASS, or with FAIL and exit status 1.

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

foreach name {LEVEL DATABASE SPEF ACTIVITY LIBS SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
set activity $::env(ACTIVITY)
foreach file [list $database $activity $::env(SDC) {*}$::env(LIBS)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
if {$spef ne "placement" && ![file isfile $spef]} {
  fail "no file $spef"
}

# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------

# Each entry becomes one density (per second) and duty a pin, under
# the pin's name with dots for slashes and no escapes. The file is read
# before the design, so that a damaged file stops the run early.
set rates {}
set file [open $activity]
set number 0
switch -glob -- $activity {
  *.saif {
    # Only the entries under SCOPE are kept. A NET entry is a net of its
    # module, or a pin where its instance is a cell.
    if {![info exists ::env(SCOPE)]} {
      fail "SCOPE is not set for $activity"
    }
    set scope [split $::env(SCOPE) /]
    set path {}
    set in_net 0
    set seconds 0.0
    while {[gets $file line] >= 0} {
      incr number
      set line [string trim $line]
      if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\)$} $line -> step unit]} {
        set seconds [expr {$step * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
      } elseif {[regexp {^\(DURATION\s+([0-9.eE+]+)\)$} $line -> duration]} {
        set length [expr {$duration * $seconds}]
      } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend path [string map {\\ {}} $name]
      } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)} $line -> net low high toggles]} {
        if {[lrange $path 0 [llength $scope]-1] ne $scope} continue
        if {![info exists length] || $length <= 0} {
          fail "line $number of $activity comes before its TIMESCALE and DURATION"
        }
        set name [join [concat [lrange $path [llength $scope] end] [list [string map {\\ {}} $net]]] /]
        dict set rates [string map {/ .} $name] [list [expr {$toggles / $length}] [expr {double($high) / $duration}]]
      } elseif {$line eq "(NET"} {
        set in_net 1
      } elseif {$line eq ")"} {
        if {$in_net} {
          set in_net 0
        } else {
          set path [lrange $path 0 end-1]
        }
      } elseif {$line ne "(SAIFILE" && ![regexp {^(//|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION)\M)} $line]} {
        fail "line $number of $activity cannot be read: [string range $line 0 80]"
      }
    }
  }
  default {
    fail "$activity is no .saif file"
  }
}
close $file
if {![dict size $rates]} {
  fail "$activity holds no activity for [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : $level}]"
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Each unit is a pattern on the instance name with its escapes removed. The
# first pattern that matches takes the instance. Cells that the flow adds
# stand at the top of the hierarchy and are named by their step, and a
# name of a new step matches no unit and stops the run.
set flow_units {
  "clock tree"                {^(clkbuf|clkload|load_slew)}
  "repair buffers and clones" {^(place|rebuffer|hold|wire|split|slew_split|clone|input|output|max_length|max_cap|fanout)[0-9]*($|_)|_buffer[0-9]*$|^scan_(enable|mode)_root}
  "taps, end caps and fill"   {^(TAP_|PHY_EDGE_|FILLER|DECAP|FILL)}
}

set partition_units {}
for {set stage 0} {$stage < 6} {incr stage} {
  set prefix "u_engine/g_stage\\\[$stage\\\]\\.u_stage"
  if {$stage >= 2} {
    lappend partition_units "stage $stage twiddle multiplier" "^$prefix/g_product\\.u_multiplier/"
    lappend partition_units "stage $stage twiddle generator" "^$prefix/g_product\\.u_trig/"
  }
  lappend partition_units "stage $stage delay line" "^$prefix/u_delay/"
  lappend partition_units "stage $stage butterfly" "^$prefix/"
}
lappend partition_units {*}{
  "engine control"            {^u_engine/}
  "input multiplier"          {^u_input/u_cmul/}
  "input path"                {^u_input/}
  "output multiplier"         {^u_output/u_cmul/}
  "output clock gate"         {^u_output/u_egress_gate/}
  "output path"               {^u_output/}
  "power multiplier"          {^u_profile/u_power/}
  "profile memory"            {^u_profile/u_regfile/}
  "profile clock gate"        {^u_profile/u_profile_gate/}
  "profile accumulator"       {^u_profile/}
  "RE buffer"                 {^u_re_buffer/}
  "tap buffer"                {^u_tap_buffer/}
}
lappend partition_units {*}$flow_units
lappend partition_units "port registers and glue" {^_[0-9]+_$|^[^/]*\$_}

set top_units {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend top_units "lane $lane" "^g_lane\\\[$lane\\\]\\.u_lane/"
}
for {set copy 0} {$copy < 4} {incr copy} {
  lappend top_units "partition $copy" "^u_partition$copy\$"
}
foreach multiplier {square barrett_a correction_a scale barrett_b correction_b phase} {
  lappend top_units "reference multiplier $multiplier" "^u_reference/u_$multiplier/"
}
lappend top_units {*}{
  "reference table product"   {^u_reference/u_table_product/}
  "reference rotator A"       {^u_reference/u_rotator/}
  "reference generator"       {^u_reference/}
  "phasor rotator B"          {^u_phasor/u_rotator/}
  "phasor"                    {^u_phasor/}
  "weights"                   {^u_weights/}
  "broadcast"                 {^u_broadcast/}
  "refit"                     {^u_refit/}
  "sequencer"                 {^u_sequencer/}
  "timing report"             {^u_timing_report/}
  "reset tree"                {^u_reset/}
  "AHB slave"                 {^u_control/u_slave/}
  "AHB crossing"              {^u_control/u_crossing/}
  "configuration"             {^u_control/u_config/}
  "sequence tables"           {^u_control/u_sequence/}
  "window shapes"             {^u_control/u_shape/}
  "combined profiles"         {^u_control/u_profile/}
  "control"                   {^u_control/}
}
lappend top_units {*}$flow_units
lappend top_units "port registers and glue" {^_[0-9]+_$|^[^/]*\$_}

switch -- $level {
  chest_partition { set units $partition_units }
  chest           { set units $top_units }
  default         { fail "LEVEL $level is neither chest_partition nor chest" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$database holds no block $level"
}
if {$spef eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  # A flat layout keeps slashes in its names, so the SPEF's divider is
  # taken from its header to avoid reading them as hierarchy.
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  sta::set_path_divider /
  set parasitics $spef
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "cannot read $::env(SDC): $message"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A cell that drives a clock belongs to the clock network, registers that
# divide or gate a clock included. Every macro and partition is a macro.
set group_of {}
foreach inst [all_registers -cells] {
  dict set group_of [string map {\\ {}} [get_full_name $inst]] registers
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set group_of [string map {\\ {}} [get_full_name [$pin instance]]] clock
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set group_of [string map {\\ {}} [$inst getName]] macros
  }
}

# The SDC's clocks are removed once the groups are known. The timer would
# otherwise toggle every clock pin at the SDC's rate and ignore the gated
# and stopped clocks of the workload. Port drivers and loads stay.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
delete_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# A SAIF file of a zero-delay simulation names the nets, since the
# simulator folds most cells into their module. Each pin takes its net's
# activity, and then its own where the file names the pin.
foreach net [get_nets -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $net]]
  if {[dict exists $rates $name]} {
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin {*}[dict get $rates $name]
    }
  }
}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                               [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[dict exists $rates $name]} {
      $setter $object {*}[dict get $rates $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set macro_mw {}
if {[info exists ::env(MACRO_MW)]} {
  set macro_mw $::env(MACRO_MW)
}
set unit_names [dict keys $units]
set totals {}
proc add {key watts} {
  global totals
  dict set totals $key [expr {[total_of $key] + $watts}]
}
proc total_of {key} {
  global totals
  if {[dict exists $totals $key]} {
    return [dict get $totals $key]
  }
  return 0.0
}
set pins 0
set annotated 0
set toggling 0
set unmatched {}
set no_liberty {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set unit ""
  foreach {candidate pattern} $units {
    if {[regexp -- $pattern $name]} {
      set unit $candidate
      break
    }
  }
  if {$unit eq ""} {
    lappend unmatched $name
    continue
  }
  set group combinational
  if {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  }
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst -filter {direction == output}]]} {
      lappend no_liberty $cell
    }
    dict incr totals "count $unit"
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set added 0.0
  if {[dict exists $macro_mw $cell]} {
    set added [expr {[dict get $macro_mw $cell] / 1e3}]
    dict set totals "used $cell" 1
  }
  foreach {key watts} [list internal $internal switching $switching leakage $leakage added $added] {
    add "$group $key" $watts
  }
  add "$unit $group" [expr {$total + $added}]
  dict incr totals "count $unit"
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} {
      incr annotated
      if {$density > 0} {
        incr toggling
      }
    }
  }
}

if {[llength $unmatched]} {
  fail "[llength $unmatched] instances match no unit ([lrange $unmatched 0 4])"
}
if {[llength $no_liberty]} {
  fail "no Liberty for [lsort -unique $no_liberty]"
}
foreach unit $unit_names {
  if {![dict exists $totals "count $unit"]} {
    fail "unit $unit matches no instance"
  }
}
foreach cell [dict keys $macro_mw] {
  if {![dict exists $totals "used $cell"]} {
    fail "MACRO_MW names $cell, which has no instance"
  }
}
if {$pins == 0 || $annotated == 0 || $toggling == 0} {
  fail "zero activity: $annotated of $pins pins annotated, $toggling toggling, from $activity"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set groups {clock registers combinational macros}
proc milliwatts {watts} {
  format "%9.3f" [expr {$watts * 1e3}]
}

puts "Level        $level"
puts "Database     $database"
puts "Parasitics   $parasitics"
puts "Activity     $activity"
puts [format "Annotated    %d of %d pins (%.1f%%), %d toggling" $annotated $pins \
  [expr {100.0 * $annotated / $pins}] $toggling]
puts ""

puts [format "%-14s %9s %9s %9s %9s %9s" group internal switching leakage added total]
set total 0.0
foreach group $groups {
  set row {}
  set sum 0.0
  foreach key {internal switching leakage added} {
    set watts [total_of "$group $key"]
    lappend row [milliwatts $watts]
    set sum [expr {$sum + $watts}]
  }
  puts [format "%-14s %s %s" $group [join $row " "] [milliwatts $sum]]
  set total [expr {$total + $sum}]
}
puts [format "%-14s %49s" total [milliwatts $total]]
puts "(mW; added is the macro power that Liberty does not state)"
puts ""

puts [format "%-34s %6s %9s %9s %9s %9s %9s %6s" unit cells clock registers combin. macros total share]
set table {}
foreach unit $unit_names {
  set row {}
  set sum 0.0
  foreach group $groups {
    set watts [total_of "$unit $group"]
    lappend row [milliwatts $watts]
    set sum [expr {$sum + $watts}]
  }
  puts [format "%-34s %6d %s %s %5.1f%%" $unit [dict get $totals "count $unit"] [join $row " "] \
    [milliwatts $sum] [expr {100.0 * $sum / $total}]]
  lappend table [join [list $unit [dict get $totals "count $unit"] {*}[string trim $row] [string trim [milliwatts $sum]]] \t]
}
puts ""

if {[info exists ::env(TABLE)]} {
  set file [open $::env(TABLE) w]
  puts $file [join {unit cells clock_mw registers_mw combinational_mw macros_mw total_mw} \t]
  puts $file [join $table \n]
  puts $file [join [list total "" {*}[lmap group $groups {string trim [milliwatts [expr {
    [total_of "$group internal"] + [total_of "$group switching"] +
    [total_of "$group leakage"] + [total_of "$group added"]}]]}] \
    [string trim [milliwatts $total]]] \t]
  close $file
}

puts [format "TOTAL %.3f mW" [expr {$total * 1e3}]]
puts "PASS"
