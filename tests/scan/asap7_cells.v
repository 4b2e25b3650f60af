// =============================================================================
// asap7_cells.v : ASAP7 flop and tap models for netlist simulation
// =============================================================================

// The platform's flop models take their data through the delayed nets of
// their timing checks, which no simulator drives once those checks are off.
// These models give the same function at the pins.

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define SET_RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= ~D; \
endmodule

// ---------------------------------------------------------------- scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// ---------------------------------------------------------------- synchronizer flops
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// ---------------------------------------------------------------- tap cells
module TAPCELL_ASAP7_75t_L;
endmodule
