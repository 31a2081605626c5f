// ============================================================================
// chest_latency_monitor.sv : broadcast and refit latency figures
// ============================================================================

`timescale 1ns/1ps

module chest_latency_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ref_first,
  input  logic [3:0] port_start,
  input  logic [3:0] port_pass,
  input  logic [3:0] port_profile
);

  // Both loops end in the cycle in which a partition's bc_ input register
  // holds the word, one cycle after it reaches the port. The broadcast starts
  // when the root register in the top takes the reference, and the refit loop
  // at the last word in a prof_ register.
  longint cycle               = 0;
  longint reference_sent      = -1;
  longint reference_arrival   [4] = '{default: -1};
  longint second_pass_arrival [4] = '{default: -1};
  longint profile_word        [4] = '{default: -1};
  longint broadcast_latency   = 0;
  longint broadcast_skew      = 0;
  int     broadcast_unmatched = 0;
  longint refit_latency       = 0;
  int     refit_unmatched     = 0;
  int     broadcasts          = 0;
  int     refits              = 0;

  task automatic clear_arrivals();
    reference_sent = -1;
    for (int k = 0; k < 4; k++) begin
      reference_arrival[k]   = -1;
      second_pass_arrival[k] = -1;
      profile_word[k]        = -1;
    end
  endtask

  always @(posedge clk) begin
    automatic longint first_arrival;
    automatic longint last_arrival;
    automatic longint last_profile;
    automatic int     arrived;
    automatic int     profiled;

    cycle = cycle + 1;
    if (!rst_n) begin
      clear_arrivals();
    end else begin
      // reference broadcast
      arrived       = 0;
      first_arrival = cycle + 1;
      last_arrival  = 0;
      for (int k = 0; k < 4; k++) begin
        if (port_start[k] && !port_pass[k]) begin
          if (reference_sent < 0 || reference_arrival[k] >= 0) broadcast_unmatched++;
          else reference_arrival[k] = cycle + 1;
        end
        if (reference_arrival[k] >= 0) begin
          arrived++;
          if (reference_arrival[k] < first_arrival) first_arrival = reference_arrival[k];
          if (reference_arrival[k] > last_arrival) last_arrival = reference_arrival[k];
        end
      end
      if (arrived == 4) begin
        if (last_arrival - reference_sent > broadcast_latency) broadcast_latency = last_arrival - reference_sent;
        if (last_arrival - first_arrival > broadcast_skew) broadcast_skew = last_arrival - first_arrival;
        broadcasts++;
        reference_sent = -1;
        for (int k = 0; k < 4; k++) reference_arrival[k] = -1;
      end
      if (ref_first) begin
        if (reference_sent >= 0) broadcast_unmatched++;
        reference_sent = cycle + 1;
        for (int k = 0; k < 4; k++) reference_arrival[k] = -1;
      end

      // refit loop
      arrived      = 0;
      profiled     = 0;
      last_arrival = 0;
      last_profile = 0;
      for (int k = 0; k < 4; k++) begin
        if (port_profile[k]) profile_word[k] = cycle;
        if (port_start[k] && port_pass[k]) second_pass_arrival[k] = cycle + 1;
        if (second_pass_arrival[k] >= 0) arrived++;
        if (profile_word[k] >= 0) profiled++;
        if (second_pass_arrival[k] > last_arrival) last_arrival = second_pass_arrival[k];
        if (profile_word[k] > last_profile) last_profile = profile_word[k];
      end
      if (arrived == 4) begin
        if (profiled == 4) begin
          if (last_arrival - last_profile > refit_latency) refit_latency = last_arrival - last_profile;
          refits++;
        end else begin
          refit_unmatched++;
        end
        for (int k = 0; k < 4; k++) begin
          second_pass_arrival[k] = -1;
          profile_word[k]        = -1;
        end
      end
    end
  end

  // ---- figures at the end of the run ----------------------------------------
  final begin
    if (reference_sent >= 0) broadcast_unmatched++;
    if (broadcasts > 0) begin
      $display("FIGURE broadcast_cycles %0d", broadcast_latency);
      $display("FIGURE broadcast_skew_cycles %0d", broadcast_skew);
    end
    $display("FIGURE broadcast_unmatched %0d", broadcast_unmatched);
    if (refits > 0) $display("FIGURE refit_cycles %0d", refit_latency);
    $display("FIGURE refit_unmatched %0d", refit_unmatched);
    $display("latency figures from %0d broadcasts and %0d refits", broadcasts, refits);
  end

endmodule
