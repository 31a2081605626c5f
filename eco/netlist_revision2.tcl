# ============================================================================
# netlist_revision2.tcl : gate-level patch of revision 2 on release 1.1
# ============================================================================

# The patch is written by hand on the released netlist, and the sign-off
# equivalence check proves it against the patched RTL synthesized again.
# Net and instance names are the database's, with brackets escaped. Nets
# named eco_*_net are new, and no new net takes its driver's name, which
# Yosys rejects in the written netlist.
#
# Register reads pass u_control/register_read_data, one net a bit, into the
# response mux of the crossing. Bits 5:0 of it get a gate each in front of
# that mux:
#
#   bit 0     read_data[0] & ~id          ID bit 0 is 0 in revision 2
#   bit 1     read_data[1] | id           ID bit 1 is 1 in revision 2
#   bit 2+k   read_data[2+k] | status & overflow_q[k]
#
# Revision 1 reads 0 in STATUS bits 5:2 and ID bit 1, and 1 in ID bit 0,
# so the gates give revision 2's word and leave every other read as it was.
# The word select is {access_address[6], access_address[1:0]}, ID at 0 and
# STATUS at 2, and the registers' QN outputs give the inverted bits.

set address_n {
  0 {u_control/u_crossing/_0044_}
  1 {u_control/u_crossing/_0045_}
  6 {u_control/u_crossing/_0050_}
}
set overflow_n {
  0 _04_
  1 _05_
  2 _06_
  3 _02_
}
set read_mux {
  0 u_control/u_crossing/_0877_
  1 u_control/u_crossing/_0870_
  2 u_control/u_crossing/_0863_
  3 u_control/u_crossing/_0856_
  4 u_control/u_crossing/_0849_
  5 u_control/u_crossing/_0842_
}

# Cells: instance, master, pins and nets
set patch_cells [list \
  [list eco_id_n NAND3x1_ASAP7_75t_R \
     [list A [dict get $address_n 6] B [dict get $address_n 1] C [dict get $address_n 0] Y eco_id_n_net]] \
  [list eco_id INVx1_ASAP7_75t_R [list A eco_id_n_net Y eco_id_net]] \
  [list eco_address_1 INVx1_ASAP7_75t_R [list A [dict get $address_n 1] Y eco_address_1_net]] \
  [list eco_status_n NAND3x1_ASAP7_75t_R \
     [list A [dict get $address_n 6] B eco_address_1_net C [dict get $address_n 0] Y eco_status_n_net]] \
  [list eco_read_data_0 AND2x2_ASAP7_75t_R \
     [list A {u_control/register_read_data\[0\]} B eco_id_n_net Y eco_read_data_0_net]] \
  [list eco_read_data_1 OR2x2_ASAP7_75t_R \
     [list A {u_control/register_read_data\[1\]} B eco_id_net Y eco_read_data_1_net]] \
]
foreach lane {0 1 2 3} {
  set bit [expr {$lane + 2}]
  lappend patch_cells \
    [list eco_overflow_lane_$lane NOR2x1_ASAP7_75t_R \
       [list A [dict get $overflow_n $lane] B eco_status_n_net Y eco_overflow_lane_${lane}_net]] \
    [list eco_read_data_$bit OR2x2_ASAP7_75t_R \
       [list A [format {u_control/register_read_data\[%d\]} $bit] B eco_overflow_lane_${lane}_net Y eco_read_data_${bit}_net]]
}

# Loads moved to the new nets: instance, pin, net
set patch_loads {}
foreach bit {0 1 2 3 4 5} {
  lappend patch_loads [list [dict get $read_mux $bit] A1 eco_read_data_${bit}_net]
}
