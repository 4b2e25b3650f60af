// =============================================================================
// cxs_ring_reset_state.sv : core reset state seen on ring_clk
// =============================================================================

module cxs_ring_reset_state (
  input  logic ring_clk,
  input  logic rst_n,
  output logic core_reset
);

  logic meta;
  logic held;
  logic stage;
  logic state;

  // Set at once by the core reset pin, cleared two ring_clk edges after it
  // rises. These two flops stay out of the scan chain.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end
    else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Two plain flops so that ring logic never reads a flop with an
  // asynchronous set
  always_ff @(posedge ring_clk) begin
    stage <= held;
    state <= stage;
  end

  assign core_reset = state;

endmodule
