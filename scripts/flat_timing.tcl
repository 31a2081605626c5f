# ============================================================================
# flat_timing.tcl : flat timing of chest for one mode and corner
# ============================================================================

# Usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl, with its
# inputs in the environment (FLAT_*, TOP_* and PARTITION_*), as set by
# scripts/flat_timing.sh.

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# Report text of a script run in the caller's frame. OpenSTA's own
# with_output_to_variable runs the script in its own frame and drops its
# errors, so it is not used.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    fail "$script: $result"
  }
  return $text
}

# Runs a command with its messages captured. Every warning goes to the log,
# and one that the pattern does not allow fails the session.
proc quiet {label allowed script} {
  set text [uplevel 1 [list capture $script]]
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  foreach line $warnings {
    puts "  $label: $line"
    if {![regexp -- $allowed $line]} {
      fail "$label: $line"
    }
  }
  return [llength $warnings]
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc unbounded {seconds} {
  return [expr {abs($seconds) > 1e-3}]
}

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set mode              [setting FLAT_MODE]
set corner            [setting FLAT_CORNER]
set sdc               [need_file [setting FLAT_SDC]]
set out               [setting FLAT_OUT]
set top_netlist       [need_file [setting TOP_NETLIST]]
set partition_netlist [need_file [setting PARTITION_NETLIST]]
set no_spef           [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 20]
set lib_dir           [setting FLOW_HOME]/platforms/asap7/lib/NLDM
if {!$no_spef} {
  set top_spef        [need_file [setting TOP_SPEF]]
  set partition_spef  [need_file [setting PARTITION_SPEF]]
}
file mkdir $out
sta::set_thread_count [setting THREADS 2]

if {$no_spef} {
  puts "################################################################"
  puts "##  DEVELOPMENT RUN: no parasitics are read and clocks are    ##"
  puts "##  ideal. These figures are no flat timing result.           ##"
  puts "################################################################"
}
puts "flat_timing: mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The fast libraries have a few XOR and half-adder arcs that the slow ones
# lack, and some timing groups sit on output ports. Both are reported once
# for each cell, so they are silenced.
suppress_msg 1111 1212

set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  fail "unknown corner $corner"
}
set process [dict get $processes $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $process library in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

# The macros' Liberty views are typical only and serve both corners.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty [need_file $lib_dir/$macro.lib]
}
puts "libraries read ([elapsed])"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

quiet read_verilog ^$ {read_verilog $top_netlist}
quiet read_verilog ^$ {read_verilog $partition_netlist}
# A cell that no library or netlist defines becomes a black box, which only
# the kit's physical cells without a timing view may.
set physical {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LRS]+ not found}
quiet link_design $physical {link_design chest}
puts "linked [sta::network_leaf_instance_count] cells ([elapsed])"

# Partition instances
set partitions [lsort [lmap cell [get_cells -filter "ref_name == chest_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "expected four chest_partition instances in chest, found [llength $partitions]: $partitions"
}

# Leaf cells of each instance
set leaves {}
foreach instance $partitions {
  dict set leaves $instance {}
}
set top_leaves 0
foreach cell [sta::network_leaf_instances] {
  set owner [lindex [split [get_full_name $cell] /] 0]
  if {[dict exists $leaves $owner]} {
    dict lappend leaves $owner $cell
  } else {
    incr top_leaves
  }
}
foreach instance $partitions {
  set count [llength [dict get $leaves $instance]]
  if {$count == 0} {
    fail "$instance holds no cells"
  }
  puts [format "  %-14s %8d cells" $instance $count]
}
puts [format "  %-14s %8d cells" "top" $top_leaves]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc spef_design {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set design ""
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
      break
    }
  }
  close $channel
  return $design
}

# Every net of each level is annotated from its own extraction, the top's
# first. The partition's SPEF is read once for each instance, under its
# path, and a net that crosses the boundary joins the top's network of that
# net. Reading the top's SPEF again later would drop the partition's share
# of every boundary net, so the levels are always read together.
proc read_parasitics {} {
  global top_spef partition_spef partitions
  set warnings [quiet read_spef . {read_spef $top_spef}]
  foreach instance $partitions {
    incr warnings [quiet read_spef . {read_spef -path $instance $partition_spef}]
  }
  return $warnings
}

if {!$no_spef} {
  foreach {file design} [list $top_spef chest $partition_spef chest_partition] {
    set found [spef_design $file]
    if {$found ne $design} {
      fail "$file is the SPEF of design '$found', not $design"
    }
  }
  set spef_warnings [read_parasitics]
  puts "parasitics read, $spef_warnings warnings ([elapsed])"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC places its port budgets against the mean clock arrival, which is
# measured on propagated clocks once the tree is marked as built.
set ::clock_tree_built [expr {!$no_spef}]
quiet read_sdc ^$ {read_sdc $sdc}

# The top's SDC derates only its own macros, since the partition is a block
# at its level. Flat timing sees the partition's register files too, which
# have a typical view only, so every macro is given the 10% here.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28 */fakeregfile_64x64 */fakeregfile_32x46}]
if {[llength $macro_cells] != 5} {
  fail "expected the five macro cells, found [llength $macro_cells]"
}
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

if {!$no_spef} {
  set_propagated_clock [all_clocks]
  # A load set after the SPEF is timed wrongly until the SPEF is read again,
  # so both levels are read once more after the SDC.
  read_parasitics
}
foreach name [array names ::clock_arrival::chosen] {
  puts "  port budget reference of [lindex [split $name ,] 0]: [lindex [split $name ,] 1]"
}
puts "constraints read ([elapsed])"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Clock nets, supplies and nets without a load may stay unannotated. Every
# other driver without parasitics, or with loads missing from its network,
# is listed, and more than the limit fails the session.
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {![llength $pin]} {
    fail "annotation report names $name, which is no pin or port"
  }
  return $pin
}

proc has_load {driver} {
  set connected [$driver connected_pin_iterator]
  set found 0
  while {[$connected has_next]} {
    set pin [$connected next]
    if {$pin ne $driver && [$pin is_load] && ![$pin is_hierarchical]} {
      set found 1
      break
    }
  }
  $connected finish
  return $found
}

if {!$no_spef} {
  set text [capture {report_parasitic_annotation -report_unannotated}]
  set report [open $out/annotation.rpt w]
  puts $report $text
  set section ""
  set counts {}
  set missing {}
  set excused 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq ""} {
        fail "unparsed line in the annotation report: $line"
      }
      set driver [find_pin $name]
      if {[sta::is_clock $driver] || [$driver is_pwr_gnd] || ![has_load $driver]} {
        incr excused
      } else {
        lappend missing "$section $name"
      }
    } elseif {![regexp {^(  \S.*)?$} $line]} {
      fail "unparsed line in the annotation report: $line"
    }
  }
  if {[dict size $counts] != 2} {
    fail "annotation report lacks a section, found only: [dict keys $counts]"
  }
  puts $report "Drivers on clock or supply nets, or without a load: $excused"
  puts $report "Other drivers with missing parasitics: [llength $missing]"
  foreach item $missing {
    puts $report "  $item"
  }
  close $report
  puts "annotation: [dict get $counts unannotated] unannotated and\
    [dict get $counts {partially unannotated}] partially unannotated drivers,\
    $excused on clocks, supplies or without a load, [llength $missing] others (limit $unannotated_limit)"
  foreach item [lrange $missing 0 9] {
    puts "  $item"
  }
  if {[llength $missing] > $unannotated_limit} {
    fail "[llength $missing] drivers lack parasitics (limit $unannotated_limit), see $out/annotation.rpt"
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set figures [open $out/figures.csv w]
puts $figures "mode,corner,scope,check,worst_slack_ps,tns_ps,failing_endpoints"
set paths [open $out/paths.rpt w]

foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {[unbounded $worst]} {
    fail "no $check paths in the flat design"
  }
  set tns [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  puts $figures "$mode,$corner,chest,$check,[ps $worst],[ps $tns],$failing"
  puts [format "  %-14s %-5s worst %9s ps  tns %11s ps  %6d failing" chest $check [ps $worst] [ps $tns] $failing]

  set text [capture {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
  }]
  puts $paths "==== chest, $check, worst path\n$text"
}
puts "whole design timed ([elapsed])"

# ----------------------------------------------------------------------------
# Internal paths of each instance
# ----------------------------------------------------------------------------

# Paths that start and end inside one instance. The first search collects
# every endpoint with a negative slack for the TNS. When there is none, a
# second search finds the worst positive slack.
foreach instance $partitions {
  set cells [dict get $leaves $instance]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from $cells -to $cells -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {![llength $ends]} {
      set ends [find_timing_paths -from $cells -to $cells -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $ends]} {
      fail "no internal $check paths in $instance"
    }

    set tns 0.0
    set failing 0
    set worst_end [lindex $ends 0]
    foreach path_end $ends {
      set slack [$path_end slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
      if {$slack < [$worst_end slack]} {
        set worst_end $path_end
      }
    }
    set worst [$worst_end slack]
    puts $figures "$mode,$corner,$instance,$check,[ps $worst],[ps $tns],$failing"
    puts [format "  %-14s %-5s worst %9s ps  tns %11s ps  %6d failing" $instance $check [ps $worst] [ps $tns] $failing]

    set text [capture {sta::report_path_end $worst_end}]
    puts $paths "==== $instance internal, $check, worst path\n$text"
  }
}
close $figures
puts "internal paths timed ([elapsed])"

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# The slack through a port pin is the worst slack at the leaf loads on its
# far side, inside the instance for an input and outside for an output,
# because those loads are reached only through the pin. A net that meets
# another pin of the same instance (a feedthrough) breaks this, so such a
# pin is timed by a path search through it instead.
proc far_side {pin instance direction} {
  set loads {}
  set clocked 0
  set feedthrough 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    set name [get_full_name $other]
    if {[$other is_hierarchical]} {
      if {$name ne [get_full_name $pin] && [file dirname $name] eq $instance} {
        set feedthrough 1
      }
      continue
    }
    if {[sta::is_clock $other]} {
      set clocked 1
    }
    if {[$other is_load] && ($direction eq "input") == [string match $instance/* $name]} {
      lappend loads $other
    }
  }
  $connected finish
  return [list $clocked $feedthrough $loads]
}

# Worst slack in ps, or none where no constrained path passes
proc slack_at_loads {loads side} {
  set worst none
  foreach load $loads {
    set slack [get_property $load slack_$side]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    set worst [lower $worst $slack]
  }
  return $worst
}

proc slack_through {pin side} {
  set worst none
  foreach path_end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [lower $worst [sta::time_sta_ui [$path_end slack]]]
  }
  return $worst
}

proc in_ps {slack} {
  return [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]
}

proc lower {first second} {
  if {$first eq "none"} {
    return $second
  }
  if {$second eq "none"} {
    return $first
  }
  return [expr {$second < $first ? $second : $first}]
}

set ports [open $out/ports.csv w]
puts $ports "instance,port,direction,mode,corner,setup_slack_ps,hold_slack_ps"
set port_rows 0
set by_search 0
set unconstrained 0
set buses {}
set worst_pins {}
foreach instance $partitions {
  set named {}
  foreach pin [get_pins $instance/*] {
    lappend named [list [$pin port_name] $pin]
  }
  foreach item [lsort -dictionary -index 0 $named] {
    lassign $item port pin
    set direction [get_property $pin direction]
    lassign [far_side $pin $instance $direction] clocked feedthrough loads
    if {$clocked} {
      continue
    }

    if {$feedthrough} {
      set setup [slack_through $pin max]
      set hold [slack_through $pin min]
      incr by_search
    } else {
      set setup [slack_at_loads $loads max]
      set hold [slack_at_loads $loads min]
    }
    puts $ports "$instance,$port,$direction,$mode,$corner,[in_ps $setup],[in_ps $hold]"
    incr port_rows
    if {$setup eq "none" && $hold eq "none"} {
      incr unconstrained
    }

    foreach {check slack} [list setup $setup hold $hold] {
      if {$slack eq "none"} {
        continue
      }
      if {![dict exists $worst_pins $instance $check] || $slack < [lindex [dict get $worst_pins $instance $check] 1]} {
        dict set worst_pins $instance $check [list $pin $slack]
      }
    }

    set bus [regsub {\[\d+\]$} $port ""]
    set key [list $instance $bus $direction]
    if {![dict exists $buses $key]} {
      dict set buses $key {0 none none 0}
    }
    lassign [dict get $buses $key] bits bus_setup bus_hold bus_unconstrained
    dict set buses $key [list [incr bits] [lower $bus_setup $setup] [lower $bus_hold $hold] \
      [expr {$bus_unconstrained + ($setup eq "none" && $hold eq "none")}]]
  }
}
close $ports
if {$port_rows == 0} {
  fail "no partition ports found"
}
if {$unconstrained == $port_rows} {
  fail "no constrained path passes any partition port"
}
puts "partition ports timed: $port_rows pins, $unconstrained without a path, $by_search by path search ([elapsed])"

set bus_table [open $out/buses.csv w]
puts $bus_table "instance,bus,direction,bits,mode,corner,setup_slack_ps,hold_slack_ps,bits_without_path"
dict for {key values} $buses {
  lassign $key instance bus direction
  lassign $values bits setup hold unconstrained
  puts $bus_table "$instance,$bus,$direction,$bits,$mode,$corner,[in_ps $setup],[in_ps $hold],$unconstrained"
}
close $bus_table

# Cross-check of the worst pins
# The worst setup and hold pin of each instance is timed again by a path
# search through the pin, which must give the same slack within the
# rounding of single-precision times.
foreach instance $partitions {
  foreach {check side} {setup max hold min} {
    if {![dict exists $worst_pins $instance $check]} {
      fail "no $check path through any port of $instance"
    }
    lassign [dict get $worst_pins $instance $check] pin slack
    set searched [slack_through $pin $side]
    if {$searched eq "none" || abs($searched - $slack) > 0.01 + 1e-6 * abs($slack)} {
      fail "$check slack through [get_full_name $pin] is [in_ps $slack] ps at its loads\
        but [in_ps $searched] ps by path search"
    }
    puts [format "  %-14s %-5s worst port %-24s %9s ps" $instance $check [$pin port_name] [in_ps $slack]]
  }
}
close $paths

set done [open $out/session.done w]
puts $done "instances [llength $partitions]"
puts $done "port_rows $port_rows"
puts $done "parasitics [expr {$no_spef ? "none" : "read"}]"
close $done
puts "flat_timing: $mode $corner done ([elapsed])"
