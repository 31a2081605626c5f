// ============================================================================
// chest_flop_models.sv : flip-flop cells for zero-delay netlist simulation
// ============================================================================

// The kit's models update a flip-flop in the active region, so a register
// behind a clock gate samples its neighbours' new values in the same step.
// These models update by nonblocking assignment, as the RTL does.

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always_ff @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always_ff @(negedge CLK) Q <= D;
endmodule

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
