# ============================================================================
# port_slack.tcl : per-port slack of the partition alone
# ============================================================================

# Usage: DATABASE=... SPEF=... SDC=... CORNER=slow|fast MODE=func|shift OUT=file.csv
#        THREADS=n openroad -no_init -no_splash -exit scripts/port_slack.tcl
# Writes one row for each port but the clock, and fails where a file is
# missing or no port has a constrained path.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {DATABASE SPEF SDC CORNER MODE OUT THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DATABASE SPEF SDC} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# Libraries of one corner
# One corner a session, because with both loaded the fast figures pick up
# slow clock latencies.
set corner $::env(CORNER)
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  fail "unknown corner $corner"
}
set process [dict get $processes $corner]
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $process library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Slack of each port
# A vertex's slack is the worst over every path through it, so the input
# port gives its paths into the partition and the output port its paths
# out of it.
set out [open $::env(OUT) w]
puts $out "port,direction,mode,corner,setup_slack_ps,hold_slack_ps"
set rows 0
set timed 0
set names {}
foreach object [get_ports *] {
  lappend names [get_full_name $object]
}
foreach port [lsort -dictionary $names] {
  set pin [sta::get_port_pin [get_ports $port]]
  if {[sta::is_clock $pin]} {
    continue
  }
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  set values {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF" || $slack eq "-INF" || $slack eq ""} {
      lappend values none
    } else {
      lappend values [format %.2f $slack]
    }
  }
  if {[lindex $values 0] ne "none" || [lindex $values 1] ne "none"} {
    incr timed
  }
  puts $out "$port,$direction,$::env(MODE),$corner,[join $values ,]"
  incr rows
}
close $out
if {$timed == 0} {
  fail "no port has a constrained path"
}
puts "port_slack: $rows ports, $timed with a constrained path, $::env(MODE) $corner"
