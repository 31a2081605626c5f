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
           chest.gds chest.v chest.spef chest_func.sdc chest_shift.sdc
           constraints/chest_partition_func.sdc constraints/chest_partition_shift.sdc
           constraints/chest_partition_func_v1.sdc constraints/chest_partition_shift_v1.sdc
           constraints/chest_func.sdc constraints/chest_shift.sdc)
for corner in "${corners[@]}"; do
  delivered+=("chest_partition_$corner.lib")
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
set master [$db findMaster chest_partition]
if {$master eq "NULL"} {
  puts "PROBLEM no macro chest_partition"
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
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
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
}
if {[llength $outside] > 0} {
  set supply [llength [lsearch -all -regexp $outside {^(VDD|VSS) }]]
  puts [format "PROBLEM %d pin shapes outside the outline (%d of them VDD or VSS), first %s" \
    [llength $outside] $supply [lindex $outside 0]]
}
puts DONE
EOF

cat > "$work/read_liberty.tcl" << 'EOF'
read_liberty $::env(LIBERTY)
set cells [get_lib_cells -quiet */chest_partition]
if {[llength $cells] != 1} {
  puts "PROBLEM [llength $cells] cells chest_partition"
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
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
dict for {role count} $roles {
  puts "ARCS $count $role"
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
  grep -E '^(PORT|PIN|SUPPLY|MACRO|DIE|CELL|ARCS|CLOCKS|DELAYS|PROBLEM|DONE)( |$)' "$log" > "$work/$name.out"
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

# Pin names and directions against the partition netlist's ports
compare_ports() {
  local name=$1
  local ports=$work/chest_partition_func.sdc.ports
  if [[ ! -s $ports ]]; then
    problem "$name" "no ports of chest_partition.v to compare with"
    return
  fi
  sort "$ports" > "$work/$name.expected"
  awk '$1 == "PIN" {print $2, $3}' "$work/$name.out" | sort > "$work/$name.found"
  if ! cmp -s "$work/$name.expected" "$work/$name.found"; then
    local absent extra
    absent=$(comm -23 "$work/$name.expected" "$work/$name.found" | head -n 5 | paste -sd, -)
    extra=$(comm -13 "$work/$name.expected" "$work/$name.found" | head -n 5 | paste -sd, -)
    problem "$name" "pins differ from the ports of chest_partition.v (absent: ${absent:-none}; extra: ${extra:-none})"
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

# Layout abstract
name=chest_partition.lef
echo "== $name"
run_session $name openroad read_lef.tcl TECH_LEF="$tech_lef" LEF="$views/$name" DEF="$views/chest_partition.def"
read -r class width height <<< "$(field $name MACRO)"
read -r die_width die_height <<< "$(field $name DIE)"
if [[ -n ${class:-} ]]; then
  [[ $class == BLOCK ]] || problem $name "class $class, not BLOCK"
  if [[ -z ${die_width:-} ]]; then
    problem $name "no die area in chest_partition.def"
  elif [[ $width != "$die_width" || $height != "$die_height" ]]; then
    problem $name "size $width x $height um, die of chest_partition.def $die_width x $die_height um"
  fi
  compare_ports $name
  for supply in "VDD POWER" "VSS GROUND"; do
    grep -qx "SUPPLY $supply" "$work/$name.out" || problem $name "no ${supply% *} pin of use ${supply#* }"
  done
  echo "   $name: $class $width x $height um, $(grep -c '^PIN ' "$work/$name.out") signal pins"
fi

# Timing views
# write_timing_model lists the supply ports as plain inputs, so VDD and VSS
# are left out of the comparison with the netlist.
for corner in "${corners[@]}"; do
  name=chest_partition_$corner.lib
  echo "== $name"
  run_session "$name" sta read_liberty.tcl LIBERTY="$views/$name"
  [[ -n $(field "$name" CELL) ]] || continue
  sed -i -E '/^PIN (VDD|VSS) /d' "$work/$name.out"
  compare_ports "$name"
  setup=$(awk '$1 == "ARCS" && $3 == "setup" {print $2}' "$work/$name.out")
  clock_to_output=$(awk '$1 == "ARCS" && $0 ~ / Reg Clk to Q$/ {print $2}' "$work/$name.out")
  [[ -n $setup ]] || problem "$name" "no setup check"
  [[ -n $clock_to_output ]] || problem "$name" "no clock-to-output arc"
  echo "   $name: $(grep -c '^PIN ' "$work/$name.out") pins, ${setup:-0} setup checks," \
       "${clock_to_output:-0} clock-to-output arcs"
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
