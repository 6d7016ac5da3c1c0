// ============================================================================
// power_cells.v : zero-delay flip-flop and latch models for Verilator
// ============================================================================

// The kit's models of these cells are UDP tables with a notifier input,
// which Verilator turns into one trigger per instance. At 33,000 flip-flops
// the generated model no longer compiles in useful time, so the functions
// of the Liberty ff and latch groups are written here instead. The clock
// gates keep the kit's models. scripts/power.sh copies this file for every
// VT flavour, as it does the kit's files.

`timescale 1ns/10ps

// ----------------------------------------------------------------------------
// Templates
// ----------------------------------------------------------------------------
`define POWER_DFF_QN(name, edge_kind) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge_kind CLK) QN <= ~D; \
endmodule

`define POWER_DFF_Q(name, edge_kind) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(edge_kind CLK) Q <= D; \
endmodule

`define POWER_SDF(name, edge_kind) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge_kind CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define POWER_LATCH(name, level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(*) if (CLK == level) Q = D; \
endmodule

// ----------------------------------------------------------------------------
// Rising-edge flip-flops
// ----------------------------------------------------------------------------
`POWER_DFF_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`POWER_DFF_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`POWER_DFF_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`POWER_DFF_Q(DFFHQx4_ASAP7_75t_R, posedge)
`POWER_SDF(SDFHx1_ASAP7_75t_R, posedge)
`POWER_SDF(SDFHx2_ASAP7_75t_R, posedge)
`POWER_SDF(SDFHx3_ASAP7_75t_R, posedge)
`POWER_SDF(SDFHx4_ASAP7_75t_R, posedge)

// ----------------------------------------------------------------------------
// Falling-edge flip-flops
// ----------------------------------------------------------------------------
`POWER_DFF_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`POWER_DFF_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`POWER_DFF_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`POWER_DFF_Q(DFFLQx4_ASAP7_75t_R, negedge)
`POWER_SDF(SDFLx1_ASAP7_75t_R, negedge)
`POWER_SDF(SDFLx2_ASAP7_75t_R, negedge)
`POWER_SDF(SDFLx3_ASAP7_75t_R, negedge)
`POWER_SDF(SDFLx4_ASAP7_75t_R, negedge)

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------
`POWER_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`POWER_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`POWER_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// ----------------------------------------------------------------------------
// Flip-flop with asynchronous set and reset
// ----------------------------------------------------------------------------
// Liberty gives SETN the priority when both are low (clear_preset_var L).
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

`undef POWER_DFF_QN
`undef POWER_DFF_Q
`undef POWER_SDF
`undef POWER_LATCH
