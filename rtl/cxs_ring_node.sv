// =============================================================================
// cxs_ring_node.sv : register ring node and request side of the crossing
// =============================================================================

module cxs_ring_node
  import cxs_pkg::*;
#(
  parameter logic [3:0] NODE_ID = 4'd0
) (
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic              rst_n,

  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out,

  output logic              req,
  output logic              req_we,
  output logic [7:0]        req_addr,
  output logic [15:0]       req_wdata,
  input  logic              ack,
  input  logic [15:0]       ack_rdata
);

  // ---------------------------------------------------------------- word kinds and ops
  localparam logic [1:0] KIND_IDLE     = 2'b00;
  localparam logic [1:0] KIND_REQUEST  = 2'b01;
  localparam logic [1:0] KIND_ACCEPTED = 2'b10;
  localparam logic [1:0] KIND_REFUSED  = 2'b11;

  localparam logic [1:0] OP_WRITE = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_FETCH = 2'b10;

  // ---------------------------------------------------------------- crossing inputs
  logic core_reset;
  logic ack_sync;

  cxs_ring_reset_state u_core_reset (
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  cxs_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------- node state
  logic              data_next_q;
  logic              respond_q;
  logic              accepted_q;
  logic [1:0]        op_q;
  logic              req_q;
  logic              rdata_valid_q;
  logic [RING_W-1:0] out_q;

  logic              req_we_q;
  logic [7:0]        req_addr_q;
  logic [15:0]       req_wdata_q;
  logic [15:0]       rdata_q;

  // ---------------------------------------------------------------- header decode
  // The word after any header is its data word and is never decoded, so
  // write data that looks like a header passes untouched.
  logic [1:0] in_kind;
  logic [1:0] in_op;
  logic       own_header;
  logic       pending;
  logic       op_allowed;
  logic       accept;

  assign in_kind    = ring_in[15:14];
  assign in_op      = ring_in[13:12];
  assign own_header = ~data_next_q & (in_kind == KIND_REQUEST) & (ring_in[11:8] == NODE_ID);
  assign pending    = req_q | ack_sync;

  always_comb begin
    case (in_op)
      OP_WRITE : op_allowed = 1'b1;
      OP_READ  : op_allowed = 1'b1;
      OP_FETCH : op_allowed = rdata_valid_q;
      default  : op_allowed = 1'b0;
    endcase
  end

  assign accept = own_header & op_allowed & ~pending & ~core_reset;

  // ---------------------------------------------------------------- outgoing word
  logic              echo_data;
  logic [RING_W-1:0] out_next;

  assign echo_data = (op_q == OP_WRITE) | (op_q == 2'b11);

  always_comb begin
    out_next = ring_in;
    if (own_header) begin
      out_next[15:14] = accept ? KIND_ACCEPTED : KIND_REFUSED;
    end
    else if (respond_q & ~echo_data) begin
      out_next = rdata_valid_q ? rdata_q : '0;
    end
  end

  // ---------------------------------------------------------------- request start
  logic launch;

  assign launch = respond_q & accepted_q & (op_q != OP_FETCH);

  // ---------------------------------------------------------------- control registers
  // A core reset seen while a request is up, or about to start, ends it for
  // good. The core side ignores a request that it first sees high after its
  // reset, so dropping it here keeps the access from being replayed.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_next_q   <= 1'b0;
      respond_q     <= 1'b0;
      accepted_q    <= 1'b0;
      op_q          <= OP_WRITE;
      req_q         <= 1'b0;
      rdata_valid_q <= 1'b0;
      out_q         <= '0;
    end
    else begin
      data_next_q <= ~data_next_q & (in_kind != KIND_IDLE);
      respond_q   <= own_header;
      accepted_q  <= accept;
      op_q        <= in_op;
      out_q       <= out_next;

      if (core_reset) begin
        req_q         <= 1'b0;
        rdata_valid_q <= rdata_valid_q & ~req_q & ~launch;
      end
      else if (req_q & ack_sync) begin
        req_q         <= 1'b0;
        rdata_valid_q <= rdata_valid_q | ~req_we_q;
      end
      else if (launch) begin
        req_q         <= 1'b1;
        rdata_valid_q <= rdata_valid_q & (op_q == OP_WRITE);
      end
    end
  end

  // ---------------------------------------------------------------- request and read data
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_we_q   <= (in_op == OP_WRITE);
      req_addr_q <= ring_in[7:0];
    end
    if (launch) begin
      req_wdata_q <= ring_in;
    end
    if (req_q & ack_sync & ~req_we_q & ~core_reset) begin
      rdata_q <= ack_rdata;
    end
  end

  // ---------------------------------------------------------------- ports
  // Force the output idle while the ring reset is asserted, because the
  // register itself only clears at the next edge.
  assign ring_out  = out_q & {RING_W{~ring_rst}};
  assign req       = req_q;
  assign req_we    = req_we_q;
  assign req_addr  = req_addr_q;
  assign req_wdata = req_wdata_q;

endmodule
