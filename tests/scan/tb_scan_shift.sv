// =============================================================================
// tb_scan_shift.sv : scan chain flush of the stitched netlist
// =============================================================================

`timescale 1ns / 1ps

module tb_scan_shift;

  // ---------------------------------------------------------------- sizes
  localparam int  CHAINS    = 9;
  localparam int  MARKER    = 6;
  localparam int  PATTERN   = 64;
  localparam int  TRAILER   = 16;
  localparam int  SLACK     = 64;
  localparam real PERIOD_NS = 10.0;

  // ---------------------------------------------------------------- ports
  logic           clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic [8:0]     scan_in = '0;
  wire  [8:0]     scan_out;
  wire            s_desc_tready, comp0_ready, comp1_ready;
  wire            m_cmd0_tvalid, m_cmd0_tlast, m_cmd1_tvalid, m_cmd1_tlast;
  wire  [127:0]   m_cmd0_tdata, m_cmd1_tdata;
  wire  [15:0]    ring_out;

  divot_cxs dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_desc_tdata  (256'd0),
    .s_desc_tkeep  (32'd0),
    .s_desc_tvalid (1'b0),
    .s_desc_tready (s_desc_tready),
    .s_desc_tlast  (1'b0),
    .comp0_valid   (1'b0),
    .comp0_ready   (comp0_ready),
    .comp0_data    (32'd0),
    .comp1_valid   (1'b0),
    .comp1_ready   (comp1_ready),
    .comp1_data    (32'd0),
    .m_cmd0_tdata  (m_cmd0_tdata),
    .m_cmd0_tvalid (m_cmd0_tvalid),
    .m_cmd0_tready (1'b0),
    .m_cmd0_tlast  (m_cmd0_tlast),
    .m_cmd1_tdata  (m_cmd1_tdata),
    .m_cmd1_tvalid (m_cmd1_tvalid),
    .m_cmd1_tready (1'b0),
    .m_cmd1_tlast  (m_cmd1_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in       (16'd0),
    .ring_out      (ring_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- pattern
  // A run of ones marks the start, and 0011 follows, so that every flop
  // holds and changes in both directions.
  function automatic logic pattern_bit(int index);
    if (index < MARKER - 1) return 1'b1;
    if (index < MARKER)     return 1'b0;
    if (index < PATTERN)    return ((index - MARKER) % 4) >= 2;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- expected chains
  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int cycles;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain])) begin
        $display("SCAN FAIL no expected length or inversion for chain %0d", chain);
        $finish;
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    cycles = longest + PATTERN + TRAILER + SLACK;
  end

  // ---------------------------------------------------------------- shift
  // Both clocks rise together, and scan_in changes and scan_out is sampled
  // at the falling edge.
  logic [CHAINS-1:0] stream [];

  initial begin
    #1;
    stream = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{pattern_bit(cycle)}};
      #(PERIOD_NS / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
      stream[cycle] = scan_out;
    end
    judge();
  end

  // ---------------------------------------------------------------- judge
  // The first bit reaches scan_out after the L-th edge, which is sample L-1.
  function automatic bit pattern_at(int chain, int start, int invert);
    for (int index = 0; index < PATTERN + TRAILER; index++) begin
      if (start + index >= cycles) return 1'b0;
      if (stream[start + index][chain] !== (pattern_bit(index) ^ invert[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic judge();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int invert = -1;
      for (int start = 0; start < cycles && length < 0; start++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (length < 0 && pattern_at(chain, start, polarity)) begin
            length = start + 1;
            invert = polarity;
          end
        end
      end
      if (length == expected_length[chain] && invert == expected_invert[chain]) begin
        $display("chain %0d length %0d inverted %0d pass", chain, length, invert);
      end else if (length < 0) begin
        $display("chain %0d length %0d inverted %0d FAIL pattern never seen at scan_out",
                 chain, expected_length[chain], expected_invert[chain]);
        failures++;
      end else begin
        $display("chain %0d length %0d inverted %0d FAIL expected length %0d inverted %0d",
                 chain, length, invert, expected_length[chain], expected_invert[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  endtask

endmodule
