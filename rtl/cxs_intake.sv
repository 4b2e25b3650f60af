// =============================================================================
// cxs_intake.sv : descriptor intake, decode and bank allocation
// =============================================================================

module cxs_intake
  import cxs_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [2*DESC_W-1:0]       s_desc_tdata,
  input  logic [31:0]               s_desc_tkeep,
  input  logic                      s_desc_tvalid,
  output logic                      s_desc_tready,
  input  logic                      s_desc_tlast,
  input  logic                      intake_enable,

  output logic                      arm_valid,
  input  logic                      arm_ready,
  output logic [SLOT_W-1:0]         arm_slot,
  output logic                      arm_gen,
  output logic [COLL_W-1:0]         arm_coll,
  output logic [COUNT_W-1:0]        arm_count,

  output logic [CHUNK_WAIT_BIT:0]   bus0_data,
  output logic [CHUNK_WAIT_BIT:0]   bus1_data,
  output logic [BANKS-1:0]          app_valid,
  output logic [BANKS-1:0]          app_sel,
  input  logic [BANKS-1:0]          app_ready,

  output logic                      err_bad_type,
  output logic                      err_bad_keep,
  output logic                      evt_arm,
  output logic [1:0]                evt_chunk,
  output logic                      evt_batch
);

  localparam int BEAT_W = 2 * DESC_W + 32 + 1;

  // ---------------------------------------------------------------- state
  logic              head_valid;
  logic              skid_valid;
  logic              ready_q;
  logic [1:0]        taken;
  logic [1:0]        bus_pending;
  logic              arm_valid_q;
  logic [BANKS-1:0]  bank_mask;

  logic [BEAT_W-1:0] head;
  logic [BEAT_W-1:0] skid;
  logic [BEAT_W-1:0] beat_in;

  // ---------------------------------------------------------------- clock gate
  logic data_clk;
  logic data_enable;

  assign data_enable = s_desc_tvalid | head_valid | skid_valid | bus_pending[0] | bus_pending[1];

  cxs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // ---------------------------------------------------------------- input handshake
  logic in_fire;

  assign s_desc_tready = ready_q & ~rst;
  assign in_fire       = s_desc_tvalid & s_desc_tready;
  assign beat_in       = {s_desc_tlast, s_desc_tkeep, s_desc_tdata};

  // ---------------------------------------------------------------- decode
  logic [DESC_W-1:0] desc [2];
  logic [15:0]       keep [2];
  logic [1:0]        present;
  logic [1:0]        bad_keep;
  logic [1:0]        bad_type;
  logic [1:0]        is_arm;
  logic [1:0]        is_chunk;
  logic              head_last;

  for (genvar h = 0; h < 2; h++) begin : g_decode
    assign desc[h]     = head[h*DESC_W +: DESC_W];
    assign keep[h]     = head[2*DESC_W + h*16 +: 16];
    assign present[h]  = &keep[h];
    assign bad_keep[h] = ~present[h] & (|keep[h]);
    assign bad_type[h] = present[h] & (desc[h][DESC_TYPE_LSB +: 2] == DESC_RESERVED);
    assign is_arm[h]   = present[h] & (desc[h][DESC_TYPE_LSB +: 2] == DESC_ARM);
    assign is_chunk[h] = present[h] & (desc[h][DESC_TYPE_LSB +: 2] == DESC_CHUNK);
  end

  assign head_last = head[BEAT_W-1];

  // ---------------------------------------------------------------- bank allocation
  // Round-robin from the mask: the first ready bank above the last one
  // served, then the next ready bank after it.
  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] bits);
    logic [BANKS-1:0] result;
    logic             seen;
    seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      result[b] = bits[b] & ~seen;
      seen      = seen | bits[b];
    end
    return result;
  endfunction

  function automatic logic [BANKS-1:0] above(input logic [BANKS-1:0] onehot);
    logic [BANKS-1:0] result;
    logic             seen;
    seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      result[b] = seen;
      seen      = seen | onehot[b];
    end
    return result;
  endfunction

  logic [BANKS-1:0] ready_high;
  logic [BANKS-1:0] pick_first;
  logic [BANKS-1:0] ready_rest;
  logic [BANKS-1:0] rest_high;
  logic [BANKS-1:0] pick_second;
  logic [BANKS-1:0] pick_last;
  logic             any_ready;
  logic             two_ready;
  logic [1:0]       accept;

  assign ready_high  = app_ready & bank_mask;
  assign pick_first  = (|ready_high) ? lowest(ready_high) : lowest(app_ready);
  assign ready_rest  = app_ready & ~pick_first;
  assign rest_high   = ready_rest & above(pick_first);
  assign pick_second = (|rest_high) ? lowest(rest_high) : lowest(ready_rest);
  assign any_ready   = |app_ready;
  assign two_ready   = |ready_rest;

  // Bus 0 takes the first bank, bus 1 the second, or the first when bus 0 is
  // idle. Every bank but the one that takes bus 0 selects bus 1, which keeps
  // the second pick out of the select path.
  assign accept[0] = bus_pending[0] & any_ready;
  assign accept[1] = bus_pending[1] & (bus_pending[0] ? two_ready : any_ready);

  assign app_valid = ((bus_pending[0] | bus_pending[1]) ? pick_first : '0)
                   | ((bus_pending[0] & bus_pending[1]) ? pick_second : '0);
  assign app_sel   = ~({BANKS{bus_pending[0]}} & pick_first);
  assign pick_last = (bus_pending[0] & accept[1]) ? pick_second : pick_first;

  // ---------------------------------------------------------------- stream order
  // An arm leaves only when every earlier chunk has been accepted by its bank,
  // so it never overtakes a chunk that waits on the slot's previous use.
  logic [1:0] bus_free;
  logic       bus_clear;
  logic       arm_free;
  logic [1:0] take_chunk;
  logic [1:0] take_arm;
  logic [1:0] half_done;
  logic       half0_clear;
  logic       pop;

  assign bus_free    = ~bus_pending | accept;
  assign bus_clear   = &bus_free;
  assign arm_free    = ~arm_valid_q | arm_ready;
  assign half0_clear = taken[0] | ~(is_chunk[0] | is_arm[0]);

  assign take_chunk[0] = head_valid & is_chunk[0] & ~taken[0] & bus_free[0];
  assign take_chunk[1] = head_valid & is_chunk[1] & ~taken[1] & bus_free[1];
  assign take_arm[0]   = head_valid & is_arm[0] & ~taken[0] & arm_free & bus_clear;
  assign take_arm[1]   = head_valid & is_arm[1] & ~taken[1] & arm_free & bus_clear & half0_clear;

  assign half_done = taken | ~(is_chunk | is_arm) | take_chunk | take_arm;
  assign pop       = head_valid & half_done[0] & half_done[1];

  // ---------------------------------------------------------------- control registers
  logic head_load;
  logic skid_valid_next;

  assign head_load       = ~head_valid | pop;
  assign skid_valid_next = skid_valid ? ~head_load : (in_fire & ~head_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      ready_q     <= 1'b0;
      taken       <= 2'b00;
      bus_pending <= 2'b00;
      arm_valid_q <= 1'b0;
      bank_mask   <= '0;
    end
    else begin
      if (head_load) begin
        head_valid <= skid_valid | in_fire;
        taken      <= 2'b00;
      end
      else begin
        taken <= taken | take_chunk | take_arm;
      end
      skid_valid  <= skid_valid_next;
      ready_q     <= intake_enable & ~skid_valid_next;
      bus_pending <= (bus_pending & ~accept) | take_chunk;
      arm_valid_q <= (arm_valid_q & ~arm_ready) | (|take_arm);
      if (|accept) begin
        bank_mask <= above(pick_last);
      end
    end
  end

  // ---------------------------------------------------------------- data registers
  always_ff @(posedge data_clk) begin
    if (!skid_valid) begin
      skid <= beat_in;
    end
    if (head_load) begin
      head <= skid_valid ? skid : beat_in;
    end
    if (take_chunk[0]) begin
      bus0_data <= desc[0][CHUNK_WAIT_BIT:0];
    end
    if (take_chunk[1]) begin
      bus1_data <= desc[1][CHUNK_WAIT_BIT:0];
    end
    if (|take_arm) begin
      arm_slot  <= take_arm[0] ? desc[0][ARM_SLOT_LSB +: SLOT_W]   : desc[1][ARM_SLOT_LSB +: SLOT_W];
      arm_gen   <= take_arm[0] ? desc[0][ARM_GEN_BIT]              : desc[1][ARM_GEN_BIT];
      arm_coll  <= take_arm[0] ? desc[0][ARM_COLL_LSB +: COLL_W]   : desc[1][ARM_COLL_LSB +: COLL_W];
      arm_count <= take_arm[0] ? desc[0][ARM_COUNT_LSB +: COUNT_W] : desc[1][ARM_COUNT_LSB +: COUNT_W];
    end
  end

  assign arm_valid = arm_valid_q;

  // ---------------------------------------------------------------- error and event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      err_bad_type <= 1'b0;
      err_bad_keep <= 1'b0;
      evt_arm      <= 1'b0;
      evt_chunk    <= 2'b00;
      evt_batch    <= 1'b0;
    end
    else begin
      err_bad_type <= pop & (|bad_type);
      err_bad_keep <= pop & (|bad_keep);
      evt_arm      <= |take_arm;
      evt_chunk    <= {take_chunk[0] & take_chunk[1], take_chunk[0] ^ take_chunk[1]};
      evt_batch    <= pop & head_last;
    end
  end

endmodule
