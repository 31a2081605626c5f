# ============================================================================
# make_views.tcl : small hand-off view set for the views check
# ============================================================================

# Usage: VIEWS=folder openroad -no_init -no_splash -exit tests/cases/checks/make_views.tcl
# Writes a view set under the hand-off names into VIEWS, from a partition
# of two flip-flops and a top with one instance of it and a flip-flop on
# hclk. The constraint set and the top's own LEF and timing views are not
# written here (make_top_views.tcl).

set views $::env(VIEWS)
file mkdir $views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc write_text {name text} {
  global views
  set file [open $views/$name w]
  puts -nonewline $file $text
  close $file
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

set netlist [file join $views partition_source.v]
write_text partition_source.v {module chest_partition (clk, scan_en, d_in, d_out);
  input clk;
  input scan_en;
  input [1:0] d_in;
  output [1:0] d_out;
  DFFHQNx1_ASAP7_75t_R bit_0 (.CLK(clk), .D(d_in[0]), .QN(d_out[0]));
  DFFHQNx1_ASAP7_75t_R bit_1 (.CLK(clk), .D(d_in[1]), .QN(d_out[1]));
endmodule
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
read_verilog $netlist
link_design chest_partition
file delete $netlist

# Outline and pins
initialize_floorplan -site asap7sc7p5t -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {round(2.16 * $dbu)}]
foreach name {bit_0 bit_1} {
  set inst [$block findInst $name]
  $inst setLocation $x [expr {round(1.08 * $dbu)}]
  $inst setPlacementStatus PLACED
  incr x [expr {round(2.16 * $dbu)}]
}

# Supply pins as M5 straps from edge to edge
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach {name type x_min} {VDD POWER 4.8 VSS GROUND 6.0} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $m5 [expr {round($x_min * $dbu)}] 0 \
    [expr {round(($x_min + 0.12) * $dbu)}] [expr {round(10.8 * $dbu)}]
  $pin setPlacementStatus FIRM
}

write_abstract_lef $views/chest_partition.lef
write_def $views/chest_partition.def
write_verilog $views/chest_partition.v

# Constraints and timing views
set partition_sdc {create_clock -name clk -period 813.8000 [get_ports {clk}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {d_in[0] d_in[1] scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {d_in[0] d_in[1] scan_en}]
set_output_delay 300.0000 -clock [get_clocks {clk}] -max [get_ports {d_out[0] d_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {d_out[0] d_out[1]}]
set_load 5.0000 [all_outputs]
}
write_text chest_partition_func.sdc "current_design chest_partition\n$partition_sdc"
write_text chest_partition_shift.sdc \
  "current_design chest_partition\n[string map {813.8000 10000.0000} $partition_sdc]"
read_sdc $views/chest_partition_func.sdc

# The three corners come from the slow cells, since only their reading is
# checked.
foreach corner {slow typical fast} {
  write_timing_model -library_name chest_partition_$corner -cell_name chest_partition \
    $views/chest_partition_$corner.lib
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

write_text chest.v {module chest (clk, hclk, scan_en, d_in, d_out, h_in, h_out);
  input clk;
  input hclk;
  input scan_en;
  input [1:0] d_in;
  output [1:0] d_out;
  input h_in;
  output h_out;
  chest_partition u_partition0 (.clk(clk), .scan_en(scan_en), .d_in(d_in), .d_out(d_out));
  DFFHQNx1_ASAP7_75t_R h_bit (.CLK(hclk), .D(h_in), .QN(h_out));
endmodule
}

set top_sdc {current_design chest
create_clock -name clk -period PERIOD [get_ports {clk}]
create_clock -name hclk -period 2034.5000 [get_ports {hclk}]
set_input_delay 200.0000 -clock [get_clocks {clk}] -max [get_ports {d_in[0] d_in[1] scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {d_in[0] d_in[1] scan_en}]
set_output_delay 200.0000 -clock [get_clocks {clk}] -max [get_ports {d_out[0] d_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {d_out[0] d_out[1]}]
set_input_delay 400.0000 -clock [get_clocks {hclk}] -max [get_ports {h_in}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min [get_ports {h_in}]
set_output_delay 400.0000 -clock [get_clocks {hclk}] -max [get_ports {h_out}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min [get_ports {h_out}]
}
write_text chest_func.sdc [string map {PERIOD 813.8000} $top_sdc]
write_text chest_shift.sdc [string map {PERIOD 10000.0000} $top_sdc]

# ----------------------------------------------------------------------------
# Files checked for their ends only
# ----------------------------------------------------------------------------

# A HEADER and an ENDLIB record stand in for the layout stream.
set file [open $views/chest.gds wb]
puts -nonewline $file [binary format H* 00060002025800040400]
close $file
foreach name {chest_partition chest} {
  write_text $name.spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$name\"\n"
}
puts "Views written to $views"
