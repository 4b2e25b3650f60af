// =============================================================================
// tb_xbar.sv : crossbar and egress unit test top
// =============================================================================

module tb_xbar
  import cxs_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [BANKS-1:0]                rel_valid,
  input  logic [BANKS-1:0][PRIO_W-1:0]    rel_prio,
  input  logic [BANKS-1:0][RELEASE_W-1:0] rel_data,
  output logic [BANKS-1:0]                rel_pop,

  input  logic                            prio_enable,
  input  logic                            release_enable,

  // Room forced from the test when room_force is set
  input  logic                            room_force,
  input  logic [1:0]                      room_value,
  output logic [1:0]                      lane_room,
  output logic [1:0]                      lane_valid,
  output logic [CMD_W-1:0]                lane_data0,
  output logic [CMD_W-1:0]                lane_data1,

  output logic [CMD_W-1:0]                m_cmd0_tdata,
  output logic                            m_cmd0_tvalid,
  input  logic                            m_cmd0_tready,
  output logic                            m_cmd0_tlast,
  output logic [CMD_W-1:0]                m_cmd1_tdata,
  output logic                            m_cmd1_tvalid,
  input  logic                            m_cmd1_tready,
  output logic                            m_cmd1_tlast,
  output logic [1:0]                      evt_rel
);

  logic [1:0] egress_room;

  assign lane_room = room_force ? room_value : egress_room;

  cxs_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .clk            (clk),
    .rst            (rst),
    .rel_valid      (rel_valid),
    .rel_prio       (rel_prio),
    .rel_data       (rel_data),
    .rel_pop        (rel_pop),
    .lane_room      (lane_room),
    .prio_enable    (prio_enable),
    .release_enable (release_enable),
    .lane_valid     (lane_valid),
    .lane_data0     (lane_data0),
    .lane_data1     (lane_data1)
  );

  cxs_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .lane_valid    (lane_valid),
    .lane_data0    (lane_data0),
    .lane_data1    (lane_data1),
    .lane_room     (egress_room),
    .m_cmd0_tdata  (m_cmd0_tdata),
    .m_cmd0_tvalid (m_cmd0_tvalid),
    .m_cmd0_tready (m_cmd0_tready),
    .m_cmd0_tlast  (m_cmd0_tlast),
    .m_cmd1_tdata  (m_cmd1_tdata),
    .m_cmd1_tvalid (m_cmd1_tvalid),
    .m_cmd1_tready (m_cmd1_tready),
    .m_cmd1_tlast  (m_cmd1_tlast),
    .evt_rel       (evt_rel)
  );

endmodule
