// ============================================================================
// chest_power_trace.sv : switching activity file of the workload run
// ============================================================================

module chest_power_trace;

  string path;

  // The scope of $dumpvars is ignored by the simulator, so the traced scope
  // is set in the configuration file that the driver writes for the build.
  initial begin
    if (!$value$plusargs("power_saif=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0);
  end

endmodule

bind chest_tb chest_power_trace u_power_trace ();
