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
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.4 -pitch 2.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stock via arrays break the V6 and V8 spacing rules, hence the cut
# pitches. M8 carries no signal, so its straps are narrow and dense. A
# stack from a 0.12 um M5 strap to a 1.6 um M8 strap took the whole
# crossing, and its 1.54 um M6 pad broke the 640 nm limit on M6's
# vertical width (M6.W.2, run 05), with V7.M7.EN.1 where V7 had a row
# more than V6. On a 0.6 um strap each stack has eight rows on V5, V6 and
# V7 and pads of 600 nm at most. The denser M8 and M9 also took the
# static drop of a scratch study on run 05's routed top, with sign-off's
# powers, sources and resistances, from 3.87% to 1.55% on VDD and from
# 4.68% to 1.93% on VSS (runs/06_closure.rst).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Via stacks from M8 land on each partition's M5 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells chest_partition
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $::env(OUT)
