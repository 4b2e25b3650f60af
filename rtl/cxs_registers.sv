// =============================================================================
// cxs_registers.sv : register file and core side of the crossing
// =============================================================================

module cxs_registers
  import cxs_pkg::*;
#(
  parameter int         BANKS   = 8,
  parameter logic [3:0] NODE_ID = 4'd0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  req,
  input  logic                  req_we,
  input  logic [7:0]            req_addr,
  // Only the low bits of the write data reach a register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  ack,
  output logic [15:0]           ack_rdata,

  output logic                  intake_enable,
  output logic                  release_enable,
  output logic                  prio_enable,

  input  logic [BANKS-1:0][8:0] free_count,

  input  logic                  err_bad_type,
  input  logic                  err_bad_keep,
  input  logic                  evt_arm,
  input  logic [1:0]            evt_chunk,
  input  logic                  evt_batch,
  input  logic                  err_rearm,
  input  logic                  err_coll,
  input  logic                  err_over,
  input  logic                  err_gen,
  input  logic [1:0]            evt_comp,
  input  logic [1:0]            evt_wake,
  input  logic [1:0]            evt_rel
);

  // ---------------------------------------------------------------- addresses
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_ARB       = 8'h02;
  localparam logic [7:0] ADDR_ERR       = 8'h03;
  localparam logic [7:0] ADDR_FULL      = 8'h04;
  localparam logic [7:0] ADDR_FREE      = 8'h10;
  localparam logic [7:0] ADDR_CNT_ARM   = 8'h20;
  localparam logic [7:0] ADDR_CNT_CHUNK = 8'h21;
  localparam logic [7:0] ADDR_CNT_COMP  = 8'h22;
  localparam logic [7:0] ADDR_CNT_WAKE  = 8'h23;
  localparam logic [7:0] ADDR_CNT_REL0  = 8'h24;
  localparam logic [7:0] ADDR_CNT_REL1  = 8'h25;
  localparam logic [7:0] ADDR_CNT_BATCH = 8'h26;

  localparam logic [15:0] ID_VALUE = {4'(BANKS), NODE_ID, 8'h01};

  // ---------------------------------------------------------------- handshake
  // After a core reset a request is served only once it has been seen low,
  // so an access that was under way when the reset came is never replayed.
  logic req_sync;
  logic seen_low_q;
  logic ack_q;
  logic access;

  cxs_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign access = req_sync & seen_low_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low_q <= 1'b0;
      ack_q      <= 1'b0;
    end
    else begin
      seen_low_q <= seen_low_q | ~req_sync;
      ack_q      <= access | (ack_q & req_sync);
    end
  end

  // ---------------------------------------------------------------- event inputs
  // Events come from across the die and are registered here before counting.
  logic       bad_type_q;
  logic       bad_keep_q;
  logic       rearm_q;
  logic       coll_q;
  logic       over_q;
  logic       gen_q;
  logic       arm_q;
  logic [1:0] chunk_q;
  logic       batch_q;
  logic [1:0] comp_q;
  logic [1:0] wake_q;
  logic [1:0] rel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_type_q <= 1'b0;
      bad_keep_q <= 1'b0;
      rearm_q    <= 1'b0;
      coll_q     <= 1'b0;
      over_q     <= 1'b0;
      gen_q      <= 1'b0;
      arm_q      <= 1'b0;
      chunk_q    <= '0;
      batch_q    <= 1'b0;
      comp_q     <= '0;
      wake_q     <= '0;
      rel_q      <= '0;
    end
    else begin
      bad_type_q <= err_bad_type;
      bad_keep_q <= err_bad_keep;
      rearm_q    <= err_rearm;
      coll_q     <= err_coll;
      over_q     <= err_over;
      gen_q      <= err_gen;
      arm_q      <= evt_arm;
      chunk_q    <= evt_chunk;
      batch_q    <= evt_batch;
      comp_q     <= evt_comp;
      wake_q     <= evt_wake;
      rel_q      <= evt_rel;
    end
  end

  // ---------------------------------------------------------------- writes
  logic        write;
  logic [1:0]  ctrl_q;
  logic        arb_q;
  logic [5:0]  err_q;
  logic [5:0]  err_set;
  logic [5:0]  err_clear;

  assign write     = access & req_we;
  assign err_set   = {gen_q, over_q, coll_q, rearm_q, bad_keep_q, bad_type_q};
  assign err_clear = (write && req_addr == ADDR_ERR) ? req_wdata[5:0] : '0;

  // An error raised in the cycle of its clear stays set, so it is never lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= 2'b11;
      arb_q  <= 1'b1;
      err_q  <= '0;
    end
    else begin
      if (write && req_addr == ADDR_CTRL) begin
        ctrl_q <= req_wdata[1:0];
      end
      if (write && req_addr == ADDR_ARB) begin
        arb_q <= req_wdata[0];
      end
      err_q <= (err_q & ~err_clear) | err_set;
    end
  end

  assign intake_enable  = ctrl_q[0];
  assign release_enable = ctrl_q[1];
  assign prio_enable    = arb_q;

  // ---------------------------------------------------------------- counters
  logic [15:0] cnt_arm_q;
  logic [15:0] cnt_chunk_q;
  logic [15:0] cnt_comp_q;
  logic [15:0] cnt_wake_q;
  logic [15:0] cnt_rel0_q;
  logic [15:0] cnt_rel1_q;
  logic [15:0] cnt_batch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_arm_q   <= '0;
      cnt_chunk_q <= '0;
      cnt_comp_q  <= '0;
      cnt_wake_q  <= '0;
      cnt_rel0_q  <= '0;
      cnt_rel1_q  <= '0;
      cnt_batch_q <= '0;
    end
    else begin
      cnt_arm_q   <= cnt_arm_q + 16'(arm_q);
      cnt_chunk_q <= cnt_chunk_q + 16'(chunk_q);
      cnt_comp_q  <= cnt_comp_q + 16'(comp_q[0]) + 16'(comp_q[1]);
      cnt_wake_q  <= cnt_wake_q + 16'(wake_q[0]) + 16'(wake_q[1]);
      cnt_rel0_q  <= cnt_rel0_q + 16'(rel_q[0]);
      cnt_rel1_q  <= cnt_rel1_q + 16'(rel_q[1]);
      cnt_batch_q <= cnt_batch_q + 16'(batch_q);
    end
  end

  // ---------------------------------------------------------------- reads
  logic [BANKS-1:0] full;
  logic [15:0]      read_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      full[b] = (free_count[b] == '0);
    end
  end

  always_comb begin
    read_data = '0;
    case (req_addr)
      ADDR_ID        : read_data = ID_VALUE;
      ADDR_CTRL      : read_data = 16'(ctrl_q);
      ADDR_ARB       : read_data = 16'(arb_q);
      ADDR_ERR       : read_data = 16'(err_q);
      ADDR_FULL      : read_data = 16'(full);
      ADDR_CNT_ARM   : read_data = cnt_arm_q;
      ADDR_CNT_CHUNK : read_data = cnt_chunk_q;
      ADDR_CNT_COMP  : read_data = cnt_comp_q;
      ADDR_CNT_WAKE  : read_data = cnt_wake_q;
      ADDR_CNT_REL0  : read_data = cnt_rel0_q;
      ADDR_CNT_REL1  : read_data = cnt_rel1_q;
      ADDR_CNT_BATCH : read_data = cnt_batch_q;
      default        : read_data = '0;
    endcase
    for (int b = 0; b < BANKS; b++) begin
      if (req_addr == ADDR_FREE + 8'(b)) begin
        read_data = 16'(free_count[b]);
      end
    end
  end

  // Read data stays put while ack is high and until the next read.
  always_ff @(posedge clk) begin
    if (access & ~req_we) begin
      ack_rdata <= read_data;
    end
  end

  assign ack = ack_q;

endmodule
