// =============================================================================
// tb_xcheck.sv : unknown control outputs after reset, four-state
// =============================================================================

`timescale 1ns / 1ps

module tb_xcheck;

  // ---------------------------------------------------------------- timing
  localparam real CLK_PERIOD_NS  = 1.111;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RESET_NS       = 20.0;
  localparam int  RESET_ACTED    = 3;
  localparam int  RING_QUIET     = 8;
  localparam int  READ_WAIT      = 12;
  localparam int  FETCH_TRIES    = 16;
  localparam int  MAX_REPORTS    = 20;

  // ---------------------------------------------------------------- ring words
  localparam logic [1:0] KIND_REQUEST  = 2'b01;
  localparam logic [1:0] KIND_ACCEPTED = 2'b10;
  localparam logic [1:0] OP_READ       = 2'b01;
  localparam logic [1:0] OP_FETCH      = 2'b10;

  // ---------------------------------------------------------------- ports
  logic           clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           rst_n = 1'b1;
  logic           ring_rst_n = 1'b1;
  logic [15:0]    ring_in = '0;
  wire            s_desc_tready, comp0_ready, comp1_ready;
  wire            m_cmd0_tvalid, m_cmd0_tlast, m_cmd1_tvalid, m_cmd1_tlast;
  wire  [127:0]   m_cmd0_tdata, m_cmd1_tdata;
  wire  [15:0]    ring_out;
  wire  [8:0]     scan_out;

  // Data inputs are unknown, because they carry no meaning while their
  // valid is low and no control output may depend on them then.
  divot_cxs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_desc_tdata  ('x),
    .s_desc_tkeep  ('x),
    .s_desc_tvalid (1'b0),
    .s_desc_tready (s_desc_tready),
    .s_desc_tlast  (1'bx),
    .comp0_valid   (1'b0),
    .comp0_ready   (comp0_ready),
    .comp0_data    ('x),
    .comp1_valid   (1'b0),
    .comp1_ready   (comp1_ready),
    .comp1_data    ('x),
    .m_cmd0_tdata  (m_cmd0_tdata),
    .m_cmd0_tvalid (m_cmd0_tvalid),
    .m_cmd0_tready (1'b1),
    .m_cmd0_tlast  (m_cmd0_tlast),
    .m_cmd1_tdata  (m_cmd1_tdata),
    .m_cmd1_tvalid (m_cmd1_tvalid),
    .m_cmd1_tready (1'b1),
    .m_cmd1_tlast  (m_cmd1_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------- core outputs
  int core_edges = -1;
  int core_samples = 0;
  int failures = 0;
  int unknown [string];

  function automatic void report(string port, logic [15:0] value, string clock, int edge_count);
    failures++;
    unknown[port]++;
    if (unknown[port] <= MAX_REPORTS) begin
      $display("XCHECK %s = %0b at %0t, %s edge %0d after reset", port, value, $realtime, clock, edge_count);
    end
  endfunction

  // tlast is judged only beside its tvalid, since the lane's data register has
  // no reset. +strict judges it in every cycle.
  bit strict;
  initial strict = $test$plusargs("strict");

  always @(negedge clk) begin
    if (core_edges >= 0) core_edges++;
    if (core_edges >= RESET_ACTED) begin
      core_samples++;
      if ($isunknown(s_desc_tready)) report("s_desc_tready", s_desc_tready, "clk", core_edges);
      if ($isunknown(comp0_ready))   report("comp0_ready", comp0_ready, "clk", core_edges);
      if ($isunknown(comp1_ready))   report("comp1_ready", comp1_ready, "clk", core_edges);
      if ($isunknown(m_cmd0_tvalid)) report("m_cmd0_tvalid", m_cmd0_tvalid, "clk", core_edges);
      if ($isunknown(m_cmd1_tvalid)) report("m_cmd1_tvalid", m_cmd1_tvalid, "clk", core_edges);
      if ((strict || m_cmd0_tvalid !== 1'b0) && $isunknown(m_cmd0_tlast))
        report("m_cmd0_tlast", m_cmd0_tlast, "clk", core_edges);
      if ((strict || m_cmd1_tvalid !== 1'b0) && $isunknown(m_cmd1_tlast))
        report("m_cmd1_tlast", m_cmd1_tlast, "clk", core_edges);
    end
  end

  // ---------------------------------------------------------------- ring output
  // The monitor follows the framing on ring_out. The data word of a read or
  // fetch response carries the read-data register, which has no reset and is
  // only judged once a fetch has been accepted. +strict judges every word.
  int ring_edges = -1;
  int ring_samples = 0;
  bit data_next = 1'b0;
  bit data_free = 1'b0;
  bit read_data_valid = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_edges >= 0) ring_edges++;
    if (ring_edges >= RESET_ACTED) begin
      ring_samples++;
      if ($isunknown(ring_out) && (strict || !data_next || !data_free)) begin
        report("ring_out", ring_out, "ring_clk", ring_edges);
      end
      if (data_next) begin
        data_next = 1'b0;
      end else if (ring_out[15:14] != 2'b00) begin
        data_next = 1'b1;
        if (ring_out[15:14] == KIND_ACCEPTED && ring_out[13:12] == OP_FETCH) read_data_valid = 1'b1;
        data_free = ring_out[15:14] != KIND_REQUEST && ring_out[13:12] inside {OP_READ, OP_FETCH}
                    && !read_data_valid;
      end
    end
  end

  // ---------------------------------------------------------------- ring master
  // A word is driven at the falling edge, taken at the next rising edge and
  // seen on ring_out at the falling edge after that.
  task automatic send(logic [15:0] header, logic [15:0] data, output logic [15:0] response,
                      output logic [15:0] response_data);
    ring_in = header;
    @(negedge ring_clk);
    response = ring_out;
    ring_in = data;
    @(negedge ring_clk);
    response_data = ring_out;
    ring_in = '0;
  endtask

  task automatic read_register(logic [7:0] address);
    logic [15:0] response;
    logic [15:0] value;
    send({KIND_REQUEST, OP_READ, 4'd0, address}, 16'd0, response, value);
    if (response[15:14] !== KIND_ACCEPTED) begin
      $display("XCHECK read of 0x%02h answered %b", address, response);
      failures++;
      return;
    end
    for (int attempt = 0; attempt < FETCH_TRIES; attempt++) begin
      repeat (READ_WAIT) @(negedge ring_clk);
      send({KIND_REQUEST, OP_FETCH, 4'd0, address}, 16'd0, response, value);
      if (response[15:14] === KIND_ACCEPTED) begin
        $display("register 0x%02h reads 0x%04h", address, value);
        return;
      end
    end
    $display("XCHECK read of 0x%02h never fetched", address);
    failures++;
  endtask

  // ---------------------------------------------------------------- sequence
  // ID, CTRL, ARB, ERR, FULL, FREE_0, CNT_ARM and CNT_REL0
  logic [7:0] addresses [] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h10, 8'h20, 8'h24};

  initial begin
    $timeformat(-9, 3, " ns", 0);
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edges = 0;
    ring_edges = 0;
    #(RESET_NS);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (RING_QUIET) @(negedge ring_clk);
    foreach (addresses[index]) read_register(addresses[index]);
    repeat (RING_QUIET) @(negedge ring_clk);

    if (core_samples == 0 || ring_samples == 0) begin
      $display("XCHECK FAIL nothing sampled");
      $error("x check sampled nothing");
    end else if (failures == 0) begin
      $display("XCHECK PASS %0d clk and %0d ring_clk samples", core_samples, ring_samples);
    end else begin
      foreach (unknown[port]) $display("XCHECK %s unknown in %0d samples", port, unknown[port]);
      $display("XCHECK FAIL %0d unknown samples or failed reads", failures);
      $error("x check failed");
    end
    $finish;
  end


endmodule
