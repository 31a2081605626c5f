# ============================================================================
# detail_route.tcl : fill and detailed routing
# ============================================================================

read_db $::env(IN)
set_thread_count $::env(THREADS)

# Fill
# Decaps go in first, then plain fillers for the gaps that remain. They are
# placed before routing, since decaps added later can break spacing to the
# wires. A gap takes fill of its neighbours' Vt, so every flavour is given.
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Routes
# A fixed seed, so that runs repeat at one thread count
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc [file rootname $::env(OUT)]_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "Detailed-route violations: $violations"
write_db $::env(OUT)
