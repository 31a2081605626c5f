// ============================================================================
// chest_latency_bind.sv : latency monitor bound into chest
// ============================================================================

bind chest chest_latency_monitor u_latency_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .ref_first    (u_broadcast.ref_first),
  .port_start   ({u_partition3.bc_in_start, u_partition2.bc_in_start,
                  u_partition1.bc_in_start, u_partition0.bc_in_start}),
  .port_pass    ({u_partition3.bc_in_pass, u_partition2.bc_in_pass,
                  u_partition1.bc_in_pass, u_partition0.bc_in_pass}),
  .port_profile ({u_partition3.prof_valid, u_partition2.prof_valid,
                  u_partition1.prof_valid, u_partition0.prof_valid})
);
