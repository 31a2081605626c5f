#!/usr/bin/env bash
# ============================================================================
# check_views.sh : read-back of the hand-off views
# ============================================================================

# Usage: scripts/check_views.sh VIEWS_DIR
# Every view is read in a tool session of its own, with logs in VIEWS_WORK
# (build/views_check by default) and a limit of VIEWS_TIMEOUT seconds a
# session (900 by default). The GDS and SPEF files are not read, only
# their first or last records are checked, and the constraint set is
# checked for presence. Ends with PASS, or with FAIL and exit status 1.

set -uo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

[[ $# -eq 1 ]] || fail "usage: $0 VIEWS_DIR"
repo=$(cd "$(dirname "$0")/.." && pwd)
views=$(realpath -ms "$1")
work=$(realpath -ms "${VIEWS_WORK:-$repo/build/views_check}")
limit=${VIEWS_TIMEOUT:-900}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in openroad sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -d $views ]] || fail "no folder $views"
platform=$FLOW_HOME/platforms/asap7
lib_dir=$platform/lib/NLDM
tech_lef=$platform/lef/asap7_tech_1x_201209.lef
[[ -f $tech_lef ]] || fail "no $tech_lef"

corners=(slow typical fast)
delivered=(chest_partition.lef chest_partition.def chest_partition.v chest_partition.spef
           chest_partition_func.sdc chest_partition_shift.sdc
           chest.gds chest.lef chest.def chest.v chest.spef chest_func.sdc chest_shift.sdc
           constraints/chest_partition_func.sdc constraints/chest_partition_shift.sdc
           constraints/chest_partition_func_v1.sdc constraints/chest_partition_shift_v1.sdc
           constraints/chest_func.sdc constraints/chest_shift.sdc)
for corner in "${corners[@]}"; do
  delivered+=("chest_partition_$corner.lib" "chest_$corner.lib")
done
missing=()
for file in "${delivered[@]}"; do
  [[ -s $views/$file ]] || missing+=("$file")
done
[[ ${#missing[@]} -eq 0 ]] || fail "missing or empty in $views: ${missing[*]}"

# Standard cells of the slow corner, one file for each group and Vt
cell_libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    [[ ${#found[@]} -eq 1 && -f ${found[0]} ]] || fail "no single $group $vt SS library in $lib_dir"
    cell_libs+=("${found[0]}")
  done
done
partition_macros=()
for macro in fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46; do
  [[ -f $lib_dir/$macro.lib ]] || fail "no $lib_dir/$macro.lib"
  partition_macros+=("$lib_dir/$macro.lib")
done
top_macros=()
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_64x28; do
  [[ -f $lib_dir/$macro.lib ]] || fail "no $lib_dir/$macro.lib"
  top_macros+=("$lib_dir/$macro.lib")
done

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Session scripts
# ----------------------------------------------------------------------------

# Each session prints its findings as tagged lines and ends with DONE, so a
# session that stops early is told from one that found nothing.
cat > "$work/read_sdc.tcl" << 'EOF'
# The kit's own suppression, for timing groups on output ports
suppress_msg 1212
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach port [get_ports *] {
  puts "PORT [get_full_name $port] [get_property $port direction]"
}

# A nested source is refused, so that a file the SDC leans on shows up
# as an error and not as a silent read.
rename source source_allowed
proc source {args} {
  error "the SDC sources [lindex $args end]"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "PROBLEM read_sdc stopped: $message"
}
rename source {}
rename source_allowed source

# Clocks and port delays as held after the read
puts "CLOCKS [llength [all_clocks]]"
write_sdc -no_timestamp $::env(WRITTEN)
set file [open $::env(WRITTEN)]
set counts {set_input_delay 0 set_output_delay 0}
foreach line [split [read $file] \n] {
  if {[regexp {^(set_input_delay|set_output_delay)\s} $line -> command]} {
    dict incr counts $command
  }
}
close $file
puts "DELAYS [dict get $counts set_input_delay] [dict get $counts set_output_delay]"
puts DONE
EOF

cat > "$work/read_lef.tcl" << 'EOF'
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $::env(CELL)]
if {$master eq "NULL"} {
  puts "PROBLEM no macro $::env(CELL)"
  puts DONE
  exit
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "MACRO %s %.3f %.3f" [$master getType] [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}]]

# Die of the partition DEF, from its header
set file [open $::env(DEF)]
set def_dbu ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_dbu]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s} $line]} {
    if {$def_dbu ne "" && [regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$} \
          $line -> x0 y0 x1 y1]} {
      puts [format "DIE %.3f %.3f" [expr {($x1 - $x0) / double($def_dbu)}] \
        [expr {($y1 - $y0) / double($def_dbu)}]]
    } else {
      puts "PROBLEM die area not read: [string trim $line]"
    }
    break
  }
  if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} {
    break
  }
}
close $file

# Pins against the outline
set directions {INPUT input OUTPUT output INOUT bidirect}
set outside {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    puts "SUPPLY $name $type"
  } else {
    puts "PIN $name [dict get $directions [$mterm getIoType]]"
  }
  set shapes 0
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        lappend outside [format "%s %s (%.3f %.3f %.3f %.3f)" $name [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {$shapes == 0} {
    puts "PROBLEM pin $name has no shape"
  }
  puts "LAYERS $name [lsort -unique $layers]"
}
if {[llength $outside] > 0} {
  set supply [llength [lsearch -all -regexp $outside {^(VDD|VSS) }]]
  puts [format "PROBLEM %d pin shapes outside the outline (%d of them VDD or VSS), first %s" \
    [llength $outside] $supply [lindex $outside 0]]
}

# Obstructed layers
set obstructed {}
set beyond 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    lappend obstructed [[$box getTechLayer] getName]
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    incr beyond
  }
}
puts "OBS [lsort -unique $obstructed]"
if {$beyond > 0} {
  puts "PROBLEM $beyond obstruction shapes reach outside the outline"
}
puts DONE
EOF

cat > "$work/read_liberty.tcl" << 'EOF'
read_liberty $::env(LIBERTY)
set cells [get_lib_cells -quiet */$::env(CELL)]
if {[llength $cells] != 1} {
  puts "PROBLEM [llength $cells] cells $::env(CELL)"
  puts DONE
  exit
}
set cell [lindex $cells 0]
puts "CELL [get_full_name $cell]"

# Bus pins are compared bit by bit.
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    puts "PIN [get_name $pin] [get_property $pin direction]"
  }
}

set roles {}
set clock_roles {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
  set from [$arc_set from]
  if {$from ne "NULL"} {
    dict incr clock_roles [list [$from name] [$arc_set role]]
  }
}
dict for {role count} $roles {
  puts "ARCS $count $role"
}
dict for {key count} $clock_roles {
  puts "FROM [lindex $key 0] $count [lindex $key 1]"
}

# Paths through one instance of the cell, launched or captured by each clock
# at its pins. Every data port is constrained against every clock, so an
# arc is found whichever clock its port is budgeted on.
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  foreach name $::env(CLOCK_PORTS) {
    create_clock -name $name -period 1000 [get_ports $name]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $::env(CLOCK_PORTS)} {
      lappend data_inputs $port
    }
  }
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set instance $::env(INSTANCE)/
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found {}
    foreach {kind side filter} {launched max -from captured_setup max -to captured_hold min -to} {
      set pins {}
      foreach path_end [find_timing_paths -path_delay $side $filter $clock -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end [expr {$kind eq "launched" ? "startpoint" : "endpoint"}]]
        if {[string first $instance [get_full_name $pin]] == 0} {
          lappend pins [get_full_name $pin]
        }
      }
      set pins [lsort -unique $pins]
      dict set found $kind $pins
      if {[llength $pins] > 0} {
        if {$kind eq "launched"} {
          report_checks -path_delay $side -from [get_pins [lindex $pins 0]] -digits 1
        } else {
          report_checks -path_delay $side -to [get_pins [lindex $pins 0]] -digits 1
        }
      }
    }
    puts [format "PATHS %s %d %d %d" $name [llength [dict get $found launched]] \
      [llength [dict get $found captured_setup]] [llength [dict get $found captured_hold]]]
  }
}
puts DONE
EOF

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Problems are listed as they are found, and the views with one are named
# again in the verdict.
failed=()
problem() {
  echo "FAIL: $1: $2"
  [[ " ${failed[*]} " == *" $1 "* ]] || failed+=("$1")
}

# Runs one session and keeps its tagged lines in WORK/NAME.out. A session
# that fails, runs out of time, warns or gives no DONE marks the view
# failed.
run_session() {
  local name=$1 tool=$2 script=$3
  shift 3
  local log=$work/$name.log
  env "$@" timeout "$limit" "$tool" -no_init -no_splash -exit "$work/$script" > "$log" 2>&1
  local status=$?
  grep -E '^(PORT|PIN|SUPPLY|LAYERS|OBS|MACRO|DIE|CELL|ARCS|FROM|PATHS|CLOCKS|DELAYS|PROBLEM|DONE)( |$)' "$log" > "$work/$name.out"
  if [[ $status -eq 124 ]]; then
    problem "$name" "session timed out after $limit s, see $log"
  elif [[ $status -ne 0 ]]; then
    problem "$name" "session ended with status $status, see $log"
  elif [[ $(tail -n 1 "$work/$name.out") != DONE ]]; then
    problem "$name" "session gave no DONE, see $log"
  fi
  local messages
  messages=$(grep -E '^(Warning|Error|\[WARNING|\[ERROR)' "$log")
  if [[ -n $messages ]]; then
    problem "$name" "$(wc -l <<< "$messages") warnings or errors, first: $(head -n 1 <<< "$messages")"
  fi
  while read -r _ text; do
    problem "$name" "$text"
  done < <(grep '^PROBLEM ' "$work/$name.out")
}

# Value of the first line tagged TAG in WORK/NAME.out
field() {
  awk -v tag="$2" '$1 == tag {$1 = ""; sub(/^ /, ""); print; exit}' "$work/$1.out"
}

# Pin names and directions against a netlist's ports, as the read of its
# functional SDC listed them
compare_ports() {
  local name=$1 level=$2
  local ports=$work/${level}_func.sdc.ports
  if [[ ! -s $ports ]]; then
    problem "$name" "no ports of $level.v to compare with"
    return
  fi
  sort "$ports" > "$work/$name.expected"
  awk '$1 == "PIN" {print $2, $3}' "$work/$name.out" | sort > "$work/$name.found"
  if ! cmp -s "$work/$name.expected" "$work/$name.found"; then
    local absent extra
    absent=$(comm -23 "$work/$name.expected" "$work/$name.found" | head -n 5 | paste -sd, -)
    extra=$(comm -13 "$work/$name.expected" "$work/$name.found" | head -n 5 | paste -sd, -)
    problem "$name" "pins differ from the ports of $level.v (absent: ${absent:-none}; extra: ${extra:-none})"
  fi
}

# Standalone SDC text
check_sdc_text() {
  local name=$1 file=$views/$1
  local line
  line=$(sed 's/#.*//' "$file" | grep -n -m 1 -E '(^|[[:space:];[{])source([[:space:]]|$)')
  [[ -z $line ]] || problem "$name" "sources a file at line ${line%%:*}"
  line=$(grep -n -m 1 -F /opt/signoff "$file")
  [[ -z $line ]] || problem "$name" "names /opt/signoff at line ${line%%:*}"
}

# Read of one SDC and its netlist
check_sdc() {
  local name=$1 netlist=$2 top=$3
  shift 3
  echo "== $name"
  check_sdc_text "$name"
  run_session "$name" sta read_sdc.tcl LIBERTY_FILES="$*" NETLIST="$views/$netlist" TOP="$top" \
    SDC="$views/$name" WRITTEN="$work/$name.written"
  awk '$1 == "PORT" {print $2, $3}' "$work/$name.out" > "$work/$name.ports"
  local clocks inputs outputs
  clocks=$(field "$name" CLOCKS)
  read -r inputs outputs <<< "$(field "$name" DELAYS)"
  if [[ ! $clocks =~ ^[0-9]+$ || ! ${inputs:-} =~ ^[0-9]+$ || ! ${outputs:-} =~ ^[0-9]+$ ]]; then
    problem "$name" "clock and delay counts not read"
    return
  fi
  echo "   $name: $clocks clocks, $inputs input delays, $outputs output delays, $(wc -l < "$work/$name.ports") ports"
  [[ $clocks -gt 0 ]] || problem "$name" "no clock"
  [[ $inputs -gt 0 && $outputs -gt 0 ]] || problem "$name" "no input or no output delay"
}

# Partition SDCs, which also give the netlist's ports
for mode in func shift; do
  check_sdc "chest_partition_$mode.sdc" chest_partition.v chest_partition "${cell_libs[@]}" "${partition_macros[@]}"
done

# Top SDCs, with the partition as its slow view
for mode in func shift; do
  check_sdc "chest_$mode.sdc" chest.v chest "${cell_libs[@]}" "$views/chest_partition_slow.lib" "${top_macros[@]}"
done

# Layout abstract of one level, against the die of its DEF and the ports of
# its netlist
check_lef() {
  local level=$1 name=$1.lef
  local class width height die_width die_height supply
  echo "== $name"
  run_session "$name" openroad read_lef.tcl TECH_LEF="$tech_lef" LEF="$views/$name" DEF="$views/$level.def" \
    CELL="$level"
  read -r class width height <<< "$(field "$name" MACRO)"
  read -r die_width die_height <<< "$(field "$name" DIE)"
  [[ -n ${class:-} ]] || return 1
  [[ $class == BLOCK ]] || problem "$name" "class $class, not BLOCK"
  if [[ -z ${die_width:-} ]]; then
    problem "$name" "no die area in $level.def"
  elif [[ $width != "$die_width" || $height != "$die_height" ]]; then
    problem "$name" "size $width x $height um, die of $level.def $die_width x $die_height um"
  fi
  compare_ports "$name" "$level"
  for supply in "VDD POWER" "VSS GROUND"; do
    grep -qx "SUPPLY $supply" "$work/$name.out" || problem "$name" "no ${supply% *} pin of use ${supply#* }"
  done
  echo "   $name: $class $width x $height um, $(grep -c '^PIN ' "$work/$name.out") signal pins"
}

# Layers of one pin in WORK/NAME.out
pin_layers() {
  awk -v pin="$2" '$1 == "LAYERS" && $2 == pin {$1 = ""; $2 = ""; sub(/^ +/, ""); print; exit}' "$work/$1.out"
}

check_lef chest_partition

# The SoC routes over the subsystem on M8 and M9 wherever its grid leaves a
# track free, so the grid must stand in the abstract as supply pins on those
# layers and never as an obstruction. Signal pins are on M4 and M5.
if check_lef chest; then
  name=chest.lef
  for supply in VDD VSS; do
    layers=$(pin_layers $name $supply)
    [[ $layers == "M8 M9" ]] || problem $name "$supply pin shapes on ${layers:-no layer}, not M8 and M9"
  done
  stray=$(awk '$1 == "PIN" {signal[$2] = 1}
    $1 == "LAYERS" && ($2 in signal) {for (i = 3; i <= NF; i++) if ($i != "M4" && $i != "M5") print $2, $i}' \
    "$work/$name.out")
  [[ -z $stray ]] || problem $name "$(wc -l <<< "$stray") signal pin shapes off M4 and M5, first $(head -n 1 <<< "$stray")"
  obstructed=" $(field $name OBS) "
  for layer in M1 M2 M3 M4 M5 M6 M7; do
    [[ $obstructed == *" $layer "* ]] || problem $name "no obstruction on $layer"
  done
  for layer in M8 M9; do
    [[ $obstructed != *" $layer "* ]] || problem $name "obstruction on $layer, which the SoC routes over"
  done
  echo "   $name: supply pins on $(pin_layers $name VDD), obstructions on${obstructed% }"
fi

# Timing view of one level at one corner, with the clock-to-output arcs and
# setup checks of its cell
# write_timing_model lists the supply ports as plain inputs, so VDD and VSS
# are left out of the comparison with the netlist.
check_lib() {
  local level=$1 corner=$2
  shift 2
  local name=${level}_$corner.lib
  local setup clock_to_output
  echo "== $name"
  run_session "$name" sta read_liberty.tcl LIBERTY="$views/$name" CELL="$level" "$@"
  [[ -n $(field "$name" CELL) ]] || return 1
  sed -i -E '/^PIN (VDD|VSS) /d' "$work/$name.out"
  compare_ports "$name" "$level"
  setup=$(awk '$1 == "ARCS" && $3 == "setup" {print $2}' "$work/$name.out")
  clock_to_output=$(awk '$1 == "ARCS" && $0 ~ / Reg Clk to Q$/ {print $2}' "$work/$name.out")
  [[ -n $setup ]] || problem "$name" "no setup check"
  [[ -n $clock_to_output ]] || problem "$name" "no clock-to-output arc"
  echo "   $name: $(grep -c '^PIN ' "$work/$name.out") pins, ${setup:-0} setup checks," \
       "${clock_to_output:-0} clock-to-output arcs"
}

for corner in "${corners[@]}"; do
  check_lib chest_partition "$corner"
done

# The subsystem's model is also read on a small netlist with one instance of
# it, whose ports are those of chest.v.
awk '/^[[:space:]]*module[[:space:]]+chest[[:space:](]/ {inside = 1; next}
  inside && /^[[:space:]]*endmodule/ {exit}
  inside && $1 ~ /^(input|output|inout)$/ {
    line = $0
    sub(/;.*/, "", line)
    sub(/^[[:space:]]*(input|output|inout)/, "", line)
    range = ""
    if (match(line, /\[[^]]*\]/)) {
      range = substr(line, RSTART, RLENGTH) " "
      line = substr(line, RSTART + RLENGTH)
    }
    count = split(line, names, /[[:space:],]+/)
    for (i = 1; i <= count; i++) {
      if (names[i] != "") {
        ports[++total] = names[i]
        declarations = declarations "  " $1 " " range names[i] ";\n"
      }
    }
  }
  END {
    if (total == 0) exit 1
    printf "module chest_soc ("
    for (i = 1; i <= total; i++) printf "%s%s", (i > 1 ? ", " : ""), ports[i]
    printf ");\n%s  chest u_chest (", declarations
    for (i = 1; i <= total; i++) printf "%s.%s(%s)", (i > 1 ? ", " : ""), ports[i], ports[i]
    printf ");\nendmodule\n"
  }' "$views/chest.v" > "$work/chest_soc.v" || problem chest.v "no ports of module chest found"

# Every arc of the model is relative to clk or hclk, and each clock must
# have setup and hold checks and clock-to-output arcs at its pin, both in
# the cell and in the netlist's timing.
for corner in "${corners[@]}"; do
  name=chest_$corner.lib
  check_lib chest "$corner" NETLIST="$work/chest_soc.v" TOP=chest_soc INSTANCE=u_chest CLOCK_PORTS="clk hclk" \
    || continue
  for clock in clk hclk; do
    summary=""
    for role in setup hold "Reg Clk to Q"; do
      count=$(awk -v clock=$clock -v role="$role" \
        '$1 == "FROM" && $2 == clock {text = $0; sub(/^FROM [^ ]+ [0-9]+ /, "", text); if (text == role) print $3}' \
        "$work/$name.out")
      [[ -n $count ]] || problem "$name" "no $role arc of $clock"
      summary+="${count:-0} $role, "
    done
    read -r launched captured_setup captured_hold \
      <<< "$(awk -v clock=$clock '$1 == "PATHS" && $2 == clock {print $3, $4, $5}' "$work/$name.out")"
    if [[ ! ${launched:-} =~ ^[0-9]+$ || ! ${captured_setup:-} =~ ^[0-9]+$ || ! ${captured_hold:-} =~ ^[0-9]+$ ]]; then
      problem "$name" "paths of $clock through u_chest not read"
      continue
    fi
    [[ $launched -gt 0 ]] || problem "$name" "no path launched by $clock at u_chest"
    [[ $captured_setup -gt 0 && $captured_hold -gt 0 ]] || problem "$name" "no setup or no hold path captured by $clock at u_chest"
    echo "   $name: $clock arcs ${summary%, }; paths at u_chest: $launched launched," \
         "$captured_setup setup and $captured_hold hold captured"
  done
done

# ----------------------------------------------------------------------------
# Files not read
# ----------------------------------------------------------------------------

# A GDS stream starts with a HEADER record and ends with ENDLIB.
echo "== chest.gds"
[[ $(head -c 4 "$views/chest.gds" | od -An -tx1 | tr -d ' \n') == 00060002 ]] \
  || problem chest.gds "no HEADER record at the start"
[[ $(tail -c 4 "$views/chest.gds" | od -An -tx1 | tr -d ' \n') == 00040400 ]] \
  || problem chest.gds "no ENDLIB record at the end"
for name in chest_partition.spef chest.spef; do
  echo "== $name"
  head -n 1 "$views/$name" | grep -q '^\*SPEF' || problem "$name" "no *SPEF header"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [[ ${#failed[@]} -gt 0 ]]; then
  fail "${failed[*]}"
fi
echo PASS
