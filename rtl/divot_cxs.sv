// =============================================================================
// divot_cxs.sv : DIVOT-CXS collective-aware transmit scheduler
// =============================================================================

// The bank count is 6 in the released block. A derivative selects its own by
// defining CXS_BANKS in its design description (specification, section
// Eight-bank derivative); the testbench overrides no parameter.
`ifndef CXS_BANKS
`define CXS_BANKS 6
`endif

module divot_cxs
  import cxs_pkg::*;
#(
  parameter int          BANKS   = `CXS_BANKS,
  parameter logic [3:0]  NODE_ID = 4'd0
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [255:0]  s_desc_tdata,
  input  logic [31:0]   s_desc_tkeep,
  input  logic          s_desc_tvalid,
  output logic          s_desc_tready,
  input  logic          s_desc_tlast,

  input  logic          comp0_valid,
  output logic          comp0_ready,
  input  logic [31:0]   comp0_data,
  input  logic          comp1_valid,
  output logic          comp1_ready,
  input  logic [31:0]   comp1_data,

  output logic [127:0]  m_cmd0_tdata,
  output logic          m_cmd0_tvalid,
  input  logic          m_cmd0_tready,
  output logic          m_cmd0_tlast,
  output logic [127:0]  m_cmd1_tdata,
  output logic          m_cmd1_tvalid,
  input  logic          m_cmd1_tready,
  output logic          m_cmd1_tlast,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [15:0]   ring_in,
  output logic [15:0]   ring_out,

  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  // ---------------------------------------------------------------- resets
  logic rst;
  logic ring_rst;

  cxs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  cxs_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------- internal nets
  logic                             intake_enable;
  logic                             release_enable;
  logic                             prio_enable;

  logic                             arm_valid;
  logic                             arm_ready;
  logic [SLOT_W-1:0]                arm_slot;
  logic                             arm_gen;
  logic [COLL_W-1:0]                arm_coll;
  logic [COUNT_W-1:0]               arm_count;

  logic [CHUNK_WAIT_BIT:0]          bus0_data;
  logic [CHUNK_WAIT_BIT:0]          bus1_data;
  logic [BANKS-1:0]                 app_valid;
  logic [BANKS-1:0]                 app_sel;
  logic [BANKS-1:0]                 app_ready;

  logic                             wake0_valid;
  logic [SLOT_W-1:0]                wake0_slot;
  logic                             wake0_gen;
  logic                             wake1_valid;
  logic [SLOT_W-1:0]                wake1_slot;
  logic                             wake1_gen;

  logic [BANKS-1:0]                 rel_valid;
  logic [BANKS-1:0][PRIO_W-1:0]     rel_prio;
  logic [BANKS-1:0][RELEASE_W-1:0]  rel_data;
  logic [BANKS-1:0]                 rel_pop;
  logic [BANKS-1:0][8:0]            free_count;

  logic [1:0]                       lane_valid;
  logic [CMD_W-1:0]                 lane_data0;
  logic [CMD_W-1:0]                 lane_data1;
  logic [1:0]                       lane_room;

  logic                             req;
  logic                             req_we;
  logic [7:0]                       req_addr;
  logic [RING_W-1:0]                req_wdata;
  logic                             ack;
  logic [RING_W-1:0]                ack_rdata;

  logic                             err_bad_type;
  logic                             err_bad_keep;
  logic                             err_rearm;
  logic                             err_coll;
  logic                             err_over;
  logic                             err_gen;
  logic                             evt_arm;
  logic [1:0]                       evt_chunk;
  logic                             evt_batch;
  logic [1:0]                       evt_comp;
  logic [1:0]                       evt_wake;
  logic [1:0]                       evt_rel;

  // ---------------------------------------------------------------- descriptor intake
  cxs_intake #(
    .BANKS (BANKS)
  ) u_intake (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_desc_tdata  (s_desc_tdata),
    .s_desc_tkeep  (s_desc_tkeep),
    .s_desc_tvalid (s_desc_tvalid),
    .s_desc_tready (s_desc_tready),
    .s_desc_tlast  (s_desc_tlast),
    .intake_enable (intake_enable),
    .arm_valid     (arm_valid),
    .arm_ready     (arm_ready),
    .arm_slot      (arm_slot),
    .arm_gen       (arm_gen),
    .arm_coll      (arm_coll),
    .arm_count     (arm_count),
    .bus0_data     (bus0_data),
    .bus1_data     (bus1_data),
    .app_valid     (app_valid),
    .app_sel       (app_sel),
    .app_ready     (app_ready),
    .err_bad_type  (err_bad_type),
    .err_bad_keep  (err_bad_keep),
    .evt_arm       (evt_arm),
    .evt_chunk     (evt_chunk),
    .evt_batch     (evt_batch)
  );

  // ---------------------------------------------------------------- step scoreboard
  cxs_scoreboard u_scoreboard (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .comp0_valid (comp0_valid),
    .comp0_ready (comp0_ready),
    .comp0_data  (comp0_data),
    .comp1_valid (comp1_valid),
    .comp1_ready (comp1_ready),
    .comp1_data  (comp1_data),
    .arm_valid   (arm_valid),
    .arm_ready   (arm_ready),
    .arm_slot    (arm_slot),
    .arm_gen     (arm_gen),
    .arm_coll    (arm_coll),
    .arm_count   (arm_count),
    .wake0_valid (wake0_valid),
    .wake0_slot  (wake0_slot),
    .wake0_gen   (wake0_gen),
    .wake1_valid (wake1_valid),
    .wake1_slot  (wake1_slot),
    .wake1_gen   (wake1_gen),
    .err_rearm   (err_rearm),
    .err_coll    (err_coll),
    .err_over    (err_over),
    .err_gen     (err_gen),
    .evt_comp    (evt_comp),
    .evt_wake    (evt_wake)
  );

  // ---------------------------------------------------------------- descriptor banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [CHUNK_WAIT_BIT:0] app_data;

    // Each bank picks its descriptor bus next to its own entry register
    assign app_data = app_sel[b] ? bus1_data : bus0_data;

    cxs_bank #(
      .BANK_ID (b)
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .app_valid   (app_valid[b]),
      .app_ready   (app_ready[b]),
      .app_data    (app_data),
      .wake0_valid (wake0_valid),
      .wake0_slot  (wake0_slot),
      .wake0_gen   (wake0_gen),
      .wake1_valid (wake1_valid),
      .wake1_slot  (wake1_slot),
      .wake1_gen   (wake1_gen),
      .rel_valid   (rel_valid[b]),
      .rel_prio    (rel_prio[b]),
      .rel_data    (rel_data[b]),
      .rel_pop     (rel_pop[b]),
      .free_count  (free_count[b])
    );
  end

  // ---------------------------------------------------------------- release crossbar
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

  // ---------------------------------------------------------------- egress lanes
  cxs_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_data0    (lane_data0),
    .lane_data1    (lane_data1),
    .lane_room     (lane_room),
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

  // ---------------------------------------------------------------- register ring
  cxs_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .rst_n     (rst_n),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .req       (req),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata)
  );

  cxs_registers #(
    .BANKS   (BANKS),
    .NODE_ID (NODE_ID)
  ) u_registers (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .intake_enable  (intake_enable),
    .release_enable (release_enable),
    .prio_enable    (prio_enable),
    .free_count     (free_count),
    .err_bad_type   (err_bad_type),
    .err_bad_keep   (err_bad_keep),
    .err_rearm      (err_rearm),
    .err_coll       (err_coll),
    .err_over       (err_over),
    .err_gen        (err_gen),
    .evt_arm        (evt_arm),
    .evt_chunk      (evt_chunk),
    .evt_batch      (evt_batch),
    .evt_comp       (evt_comp),
    .evt_wake       (evt_wake),
    .evt_rel        (evt_rel)
  );

endmodule
