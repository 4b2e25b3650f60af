// =============================================================================
// cxs_egress_lane.sv : command lane register with two-entry skid buffer
// =============================================================================

module cxs_egress_lane
  import cxs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [CMD_W-1:0] in_data,
  output logic             room,

  output logic [CMD_W-1:0] m_tdata,
  output logic             m_tvalid,
  input  logic             m_tready,
  output logic             m_tlast,

  output logic             evt_sent
);

  // ---------------------------------------------------------------- lane state
  logic             out_valid_q;
  logic [1:0]       skid_valid_q;
  logic             skid_head_q;
  logic             room_q;
  logic             sent_q;

  logic [CMD_W-1:0] out_data_q;
  logic [CMD_W-1:0] skid_data_q [2];

  // ---------------------------------------------------------------- moves this cycle
  // The raw tready decides the load of the output register and the skid pop,
  // because a registered copy would send a command twice.
  logic             pop;
  logic             load;
  logic             skid_any;
  logic             skid_tail;
  logic             skid_write;
  logic             skid_take;

  assign skid_any   = |skid_valid_q;
  assign skid_tail  = skid_any ? ~skid_head_q : skid_head_q;
  assign pop        = out_valid_q & m_tready;
  assign load       = pop | ~out_valid_q;
  assign skid_take  = load & skid_any;
  assign skid_write = in_valid & (skid_any | ~load);

  // ---------------------------------------------------------------- next control state
  logic             out_valid_next;
  logic [1:0]       skid_valid_next;
  logic             skid_head_next;

  always_comb begin
    out_valid_next  = load ? (skid_any | in_valid) : 1'b1;
    skid_valid_next = skid_valid_q;
    skid_head_next  = skid_head_q;
    if (skid_take) begin
      skid_valid_next[skid_head_q] = 1'b0;
      skid_head_next               = ~skid_head_q;
    end
    if (skid_write) begin
      skid_valid_next[skid_tail] = 1'b1;
    end
  end

  // Room means at most two held commands after this edge, so that a command
  // granted next cycle fits even if tready stays low.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= '0;
      skid_head_q  <= 1'b0;
      room_q       <= 1'b1;
      sent_q       <= 1'b0;
    end
    else begin
      out_valid_q  <= out_valid_next;
      skid_valid_q <= skid_valid_next;
      skid_head_q  <= skid_head_next;
      room_q       <= ~(out_valid_next & (&skid_valid_next));
      sent_q       <= pop;
    end
  end

  // ---------------------------------------------------------------- gated data registers
  logic gated_clk;

  cxs_clock_gate u_gate (
    .clk       (clk),
    .enable    (out_valid_q | skid_any | in_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      out_data_q <= skid_any ? skid_data_q[skid_head_q] : in_data;
    end
    if (skid_write) begin
      skid_data_q[skid_tail] <= in_data;
    end
  end

  // ---------------------------------------------------------------- port
  assign m_tvalid = out_valid_q & ~rst;
  assign m_tdata  = out_data_q;
  assign m_tlast  = out_data_q[CMD_LAST_BIT] & out_valid_q;
  assign room     = room_q & ~rst;
  assign evt_sent = sent_q;

endmodule
