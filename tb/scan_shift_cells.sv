// ============================================================================
// scan_shift_cells.sv : sequential ASAP7 cells for Verilator
// ============================================================================

// The kit's flop tables are evaluated like combinational logic in the
// model that Verilator builds, so in a zero-delay netlist the data of one
// flop reaches the next one ahead of its buffered clock. These models take
// their data at the clock edge instead, and replace the kit's sequential
// models in the runs of that simulator only.

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always_latch if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

// ----------------------------------------------------------------------------
// Cells by threshold flavour
// ----------------------------------------------------------------------------
`define SEQUENTIAL_CELLS(vt) \
  `SCAN_FLOP(SDFHx1_ASAP7_75t_``vt) \
  `SCAN_FLOP(SDFHx2_ASAP7_75t_``vt) \
  `SCAN_FLOP(SDFHx3_ASAP7_75t_``vt) \
  `SCAN_FLOP(SDFHx4_ASAP7_75t_``vt) \
  `PLAIN_FLOP(DFFHQNx1_ASAP7_75t_``vt) \
  `PLAIN_FLOP(DFFHQNx2_ASAP7_75t_``vt) \
  `PLAIN_FLOP(DFFHQNx3_ASAP7_75t_``vt) \
  `RESET_FLOP(DFFASRHQNx1_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx3_ASAP7_75t_``vt)

`SEQUENTIAL_CELLS(R)
`SEQUENTIAL_CELLS(L)
`SEQUENTIAL_CELLS(SL)
