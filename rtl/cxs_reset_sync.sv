// =============================================================================
// cxs_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module cxs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  // Assert at once from the pin, release two edges later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end
    else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Test mode hands the reset pin straight to the logic
  assign rst = test_mode ? ~rst_n : held;

endmodule
