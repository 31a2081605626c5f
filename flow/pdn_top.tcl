# ============================================================================
# pdn_top.tcl : power grid of chest
# ============================================================================

read_db $::env(IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The strip's rails reach M8 through M5 straps. M8 and M9 carry the grid
# over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays break the V6 and V8 spacing rules, hence the cut
# pitches. A stack from a 0.12 um M5 strap to a 1.6 um M8 strap took the
# whole crossing, 1.54 um tall, and its M6 pad broke the 640 nm limit on
# M6's vertical width (M6.W.2, run 05). Where V7 then had one row more
# than V6, M7 did not enclose the end cuts (V7.M7.EN.1). Six rows keep
# every pad at 444 nm or less, with the same rows on V5, V6 and V7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Via stacks from M8 land on each partition's M5 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells chest_partition
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $::env(OUT)
