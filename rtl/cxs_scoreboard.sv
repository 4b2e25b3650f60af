// =============================================================================
// cxs_scoreboard.sv : step scoreboard with completion queues and broadcast
// =============================================================================

module cxs_scoreboard
  import cxs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               comp0_valid,
  output logic               comp0_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COMP_W-1:0]  comp0_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               comp1_valid,
  output logic               comp1_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COMP_W-1:0]  comp1_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               arm_valid,
  output logic               arm_ready,
  input  logic [SLOT_W-1:0]  arm_slot,
  input  logic               arm_gen,
  input  logic [COLL_W-1:0]  arm_coll,
  input  logic [COUNT_W-1:0] arm_count,

  output logic               wake0_valid,
  output logic [SLOT_W-1:0]  wake0_slot,
  output logic               wake0_gen,
  output logic               wake1_valid,
  output logic [SLOT_W-1:0]  wake1_slot,
  output logic               wake1_gen,

  output logic               err_rearm,
  output logic               err_coll,
  output logic               err_over,
  output logic               err_gen,
  output logic [1:0]         evt_comp,
  output logic [1:0]         evt_wake
);

  // Queue entries hold {count, collective, gen, slot}
  localparam int REQ_W = COUNT_W + COLL_W + 1 + SLOT_W;

  // ---------------------------------------------------------------- completion and arm queues
  logic [REQ_W-1:0]  head [3];
  logic [2:0]        head_valid;
  logic [2:0]        head_pop;
  logic              comp0_push;
  logic              comp1_push;

  cxs_scoreboard_queue #(
    .WIDTH (REQ_W),
    .DEPTH (4)
  ) u_comp0_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (comp0_valid),
    .in_ready  (comp0_ready),
    .in_data   ({comp0_data[COMP_COUNT_LSB +: COUNT_W], comp0_data[COMP_COLL_LSB +: COLL_W], comp0_data[COMP_GEN_BIT], comp0_data[COMP_SLOT_LSB +: SLOT_W]}),
    .out_valid (head_valid[0]),
    .out_data  (head[0]),
    .out_pop   (head_pop[0])
  );

  cxs_scoreboard_queue #(
    .WIDTH (REQ_W),
    .DEPTH (4)
  ) u_comp1_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (comp1_valid),
    .in_ready  (comp1_ready),
    .in_data   ({comp1_data[COMP_COUNT_LSB +: COUNT_W], comp1_data[COMP_COLL_LSB +: COLL_W], comp1_data[COMP_GEN_BIT], comp1_data[COMP_SLOT_LSB +: SLOT_W]}),
    .out_valid (head_valid[1]),
    .out_data  (head[1]),
    .out_pop   (head_pop[1])
  );

  cxs_scoreboard_queue #(
    .WIDTH (REQ_W),
    .DEPTH (2)
  ) u_arm_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (arm_valid),
    .in_ready  (arm_ready),
    .in_data   ({arm_count, arm_coll, arm_gen, arm_slot}),
    .out_valid (head_valid[2]),
    .out_data  (head[2]),
    .out_pop   (head_pop[2])
  );

  assign comp0_push = comp0_valid & comp0_ready;
  assign comp1_push = comp1_valid & comp1_ready;

  // ---------------------------------------------------------------- head fields
  logic [SLOT_W-1:0]  head_slot  [3];
  logic               head_gen   [3];
  logic [COLL_W-1:0]  head_coll  [3];
  logic [COUNT_W-1:0] head_count [3];

  for (genvar q = 0; q < 3; q++) begin : g_head
    assign head_slot[q]  = head[q][0 +: SLOT_W];
    assign head_gen[q]   = head[q][SLOT_W];
    assign head_coll[q]  = head[q][SLOT_W + 1 +: COLL_W];
    assign head_count[q] = head[q][SLOT_W + 1 + COLL_W +: COUNT_W];
  end

  // ---------------------------------------------------------------- dispatcher
  // Two completions for one use in one cycle are added in one update, with
  // port 0 taken as the first. A pair for one slot that cannot be merged
  // goes port 0 first. An arm that lost its register file once wins it on
  // the next cycle.
  logic               same_slot;
  logic               merge;
  logic               tail_zero;
  logic [COUNT_W:0]   merged_count;
  logic               arm_wait;
  logic [1:0]         favour1;
  logic [1:0]         want0;
  logic [1:0]         want1;
  logic [1:0]         want_arm;
  logic [1:0]         pick1;
  logic [1:0]         grant0;
  logic [1:0]         grant1;
  logic [1:0]         grant_arm;
  logic [1:0]         conflict;

  assign same_slot    = head_valid[0] & head_valid[1] & (head_slot[0] == head_slot[1]);
  assign merge        = same_slot
                      & (head_gen[0] == head_gen[1])
                      & (head_coll[0] == head_coll[1]);
  assign tail_zero    = (head_count[1] == '0);
  assign merged_count = {1'b0, head_count[0]} + {1'b0, head_count[1]};

  for (genvar r = 0; r < 2; r++) begin : g_dispatch
    assign want0[r]     = head_valid[0] & (head_slot[0][0] == r[0]);
    assign want1[r]     = head_valid[1] & (head_slot[1][0] == r[0]);
    assign want_arm[r]  = head_valid[2] & (head_slot[2][0] == r[0]);
    assign grant_arm[r] = want_arm[r] & (arm_wait | ~(want0[r] | want1[r]));
    assign pick1[r]     = want1[r] & (~want0[r] | (favour1[r] & ~same_slot));
    assign grant0[r]    = ~grant_arm[r] & want0[r] & (merge | ~pick1[r]);
    assign grant1[r]    = ~grant_arm[r] & want1[r] & (merge | pick1[r]);
    assign conflict[r]  = ~grant_arm[r] & want0[r] & want1[r] & ~same_slot;
  end

  assign head_pop[0] = |grant0;
  assign head_pop[1] = |grant1;
  assign head_pop[2] = |grant_arm;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_wait <= 1'b0;
      favour1  <= 2'b00;
    end
    else begin
      arm_wait <= head_valid[2] & ~head_pop[2];
      favour1  <= favour1 ^ conflict;
    end
  end

  // ---------------------------------------------------------------- update loops
  logic [1:0] wake_valid;
  logic [1:0] wake_gen;
  logic [1:0] rearm;
  logic [1:0] coll_error;
  logic [1:0] over;
  logic [1:0] gen_error;
  logic [SLOT_W-1:0] wake_slot [2];

  for (genvar r = 0; r < 2; r++) begin : g_update
    logic               req_valid;
    logic               req_tail_zero;
    logic [6:0]         req_word;
    logic               req_gen;
    logic [COLL_W-1:0]  req_coll;
    logic [COUNT_W:0]   req_count;

    always_comb begin
      req_valid     = grant_arm[r] | grant0[r] | grant1[r];
      req_tail_zero = merge & tail_zero;
      if (grant_arm[r]) begin
        req_word  = head_slot[2][SLOT_W-1:1];
        req_gen   = head_gen[2];
        req_coll  = head_coll[2];
        req_count = {1'b0, head_count[2]};
      end
      else if (grant0[r]) begin
        req_word  = head_slot[0][SLOT_W-1:1];
        req_gen   = head_gen[0];
        req_coll  = head_coll[0];
        req_count = merge ? merged_count : {1'b0, head_count[0]};
      end
      else begin
        req_word  = head_slot[1][SLOT_W-1:1];
        req_gen   = head_gen[1];
        req_coll  = head_coll[1];
        req_count = {1'b0, head_count[1]};
      end
    end

    cxs_scoreboard_update #(
      .PARITY (r[0])
    ) u_update (
      .clk           (clk),
      .rst           (rst),
      .req_valid     (req_valid),
      .req_arm       (grant_arm[r]),
      .req_tail_zero (req_tail_zero),
      .req_word      (req_word),
      .req_gen       (req_gen),
      .req_coll      (req_coll),
      .req_count     (req_count),
      .wake_valid    (wake_valid[r]),
      .wake_slot     (wake_slot[r]),
      .wake_gen      (wake_gen[r]),
      .err_rearm     (rearm[r]),
      .err_coll      (coll_error[r]),
      .err_over      (over[r]),
      .err_gen       (gen_error[r])
    );
  end

  // ---------------------------------------------------------------- broadcast and pulses
  assign wake0_valid = wake_valid[0];
  assign wake0_slot  = wake_slot[0];
  assign wake0_gen   = wake_gen[0];
  assign wake1_valid = wake_valid[1];
  assign wake1_slot  = wake_slot[1];
  assign wake1_gen   = wake_gen[1];

  assign err_rearm = |rearm;
  assign err_coll  = |coll_error;
  assign err_over  = |over;
  assign err_gen   = |gen_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_comp <= 2'b00;
    end
    else begin
      evt_comp <= {comp1_push, comp0_push};
    end
  end

  assign evt_wake = wake_valid;

endmodule
