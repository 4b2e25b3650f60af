// =============================================================================
// cxs_egress.sv : egress formatter for the two command lanes
// =============================================================================

module cxs_egress
  import cxs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [1:0]       lane_valid,
  input  logic [CMD_W-1:0] lane_data0,
  input  logic [CMD_W-1:0] lane_data1,
  output logic [1:0]       lane_room,

  output logic [CMD_W-1:0] m_cmd0_tdata,
  output logic             m_cmd0_tvalid,
  input  logic             m_cmd0_tready,
  output logic             m_cmd0_tlast,

  output logic [CMD_W-1:0] m_cmd1_tdata,
  output logic             m_cmd1_tvalid,
  input  logic             m_cmd1_tready,
  output logic             m_cmd1_tlast,

  output logic [1:0]       evt_rel
);

  // ---------------------------------------------------------------- lane 0
  cxs_egress_lane u_lane0 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (lane_valid[0]),
    .in_data  (lane_data0),
    .room     (lane_room[0]),
    .m_tdata  (m_cmd0_tdata),
    .m_tvalid (m_cmd0_tvalid),
    .m_tready (m_cmd0_tready),
    .m_tlast  (m_cmd0_tlast),
    .evt_sent (evt_rel[0])
  );

  // ---------------------------------------------------------------- lane 1
  cxs_egress_lane u_lane1 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (lane_valid[1]),
    .in_data  (lane_data1),
    .room     (lane_room[1]),
    .m_tdata  (m_cmd1_tdata),
    .m_tvalid (m_cmd1_tvalid),
    .m_tready (m_cmd1_tready),
    .m_tlast  (m_cmd1_tlast),
    .evt_sent (evt_rel[1])
  );

endmodule
