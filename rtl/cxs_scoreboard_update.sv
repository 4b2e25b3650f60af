// =============================================================================
// cxs_scoreboard_update.sv : count update loop of one register file
// =============================================================================

module cxs_scoreboard_update
  import cxs_pkg::*;
#(
  parameter logic PARITY = 1'b0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               req_valid,
  input  logic               req_arm,
  input  logic               req_tail_zero,
  input  logic [6:0]         req_word,
  input  logic               req_gen,
  input  logic [COLL_W-1:0]  req_coll,
  input  logic [COUNT_W:0]   req_count,

  output logic               wake_valid,
  output logic [SLOT_W-1:0]  wake_slot,
  output logic               wake_gen,

  output logic               err_rearm,
  output logic               err_coll,
  output logic               err_over,
  output logic               err_gen
);

  // ---------------------------------------------------------------- word layout
  localparam int EXPECTED_LSB = 0;
  localparam int ARRIVED_LSB  = 16;
  localparam int EARLY_LSB    = 32;
  localparam int GEN_BIT      = 48;
  localparam int ARMED_BIT    = 49;
  localparam int COLL_LSB     = 50;
  localparam int USED_W       = COLL_LSB + COLL_W;

  // ---------------------------------------------------------------- update stage registers
  logic               update_valid;
  logic               update_arm;
  logic               update_tail_zero;
  logic [6:0]         update_word;
  logic               update_gen;
  logic [COLL_W-1:0]  update_coll;
  logic [COUNT_W:0]   update_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_arm       <= req_arm;
    update_tail_zero <= req_tail_zero;
    update_word      <= req_word;
    update_gen       <= req_gen;
    update_coll      <= req_coll;
    update_count     <= req_count;
  end

  // ---------------------------------------------------------------- register file
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] write_data;

  cxs_regfile u_regfile (
    .rclk      (clk),
    .ren_in    (req_valid),
    .raddr_in  (req_word),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (update_valid),
    .waddr_in  (update_word),
    .wdata_in  (write_data),
    .wmask_in  ('1)
  );

  // ---------------------------------------------------------------- forwarding
  // A read at the edge of the previous write returns the old word, so the
  // word written at that edge is kept here and replaces the read data.
  logic              forward_valid;
  logic [6:0]        forward_word;
  logic [USED_W-1:0] forward_data;
  logic              forward_hit;
  logic [USED_W-1:0] current;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end
    else begin
      forward_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    forward_word <= update_word;
    forward_data <= write_data[USED_W-1:0];
  end

  assign forward_hit = forward_valid & (forward_word == update_word);
  assign current     = forward_hit ? forward_data : read_data[USED_W-1:0];

  // ---------------------------------------------------------------- slot valid bits
  logic [127:0] slot_valid;
  logic         known;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end
    else if (update_valid) begin
      slot_valid[update_word] <= 1'b1;
    end
  end

  assign known = slot_valid[update_word];

  // ---------------------------------------------------------------- current fields
  logic [COUNT_W-1:0] expected;
  logic [COUNT_W-1:0] arrived;
  logic [COUNT_W-1:0] early;
  logic               gen;
  logic               armed;
  logic [COLL_W-1:0]  coll;
  logic               done;
  logic               same_gen;

  assign expected = current[EXPECTED_LSB +: COUNT_W];
  assign arrived  = current[ARRIVED_LSB +: COUNT_W];
  assign early    = current[EARLY_LSB +: COUNT_W];
  assign gen      = current[GEN_BIT];
  assign armed    = current[ARMED_BIT];
  assign coll     = current[COLL_LSB +: COLL_W];
  assign done     = armed & (arrived >= expected);
  assign same_gen = (update_gen == gen);

  // ---------------------------------------------------------------- sums
  logic [COUNT_W+1:0] arrived_sum;
  logic [COUNT_W+1:0] early_sum;
  logic [COUNT_W-1:0] arrived_added;
  logic [COUNT_W-1:0] early_added;
  logic [COUNT_W-1:0] count_clamped;
  logic               early_full;

  assign arrived_sum   = {2'b00, arrived} + {1'b0, update_count};
  assign early_sum     = {2'b00, early} + {1'b0, update_count};
  assign arrived_added = (arrived_sum[COUNT_W+1:COUNT_W] != 2'b00) ? '1 : arrived_sum[COUNT_W-1:0];
  assign early_added   = (early_sum[COUNT_W+1:COUNT_W] != 2'b00) ? '1 : early_sum[COUNT_W-1:0];
  assign early_full    = (early_sum[COUNT_W+1:COUNT_W] != 2'b00);
  assign count_clamped = update_count[COUNT_W] ? '1 : update_count[COUNT_W-1:0];

  // ---------------------------------------------------------------- completion cases
  logic comp_first;
  logic comp_current;
  logic comp_coll;
  logic comp_add;
  logic comp_extra;
  logic comp_early;
  logic comp_reach;
  logic comp_over;

  assign comp_first   = ~known;
  assign comp_current = known & same_gen & armed & ~done;
  assign comp_coll    = comp_current & (update_coll != coll);
  assign comp_add     = comp_current & ~comp_coll;
  assign comp_extra   = known & same_gen & ~comp_current;
  assign comp_early   = known & ~same_gen;
  assign comp_reach   = comp_add & (arrived_sum >= {2'b00, expected});
  // A merged pair whose port 0 word alone finishes the use leaves a port 1
  // word of count zero for a done use, which is an over-count.
  assign comp_over    = (comp_add & (arrived_sum > {2'b00, expected}))
                      | (comp_reach & update_tail_zero)
                      | comp_extra
                      | (comp_early & early_full)
                      | (comp_first & update_count[COUNT_W]);

  // ---------------------------------------------------------------- arm cases
  logic               arm_rearm;
  logic               arm_gen;
  logic               arm_take;
  logic [COUNT_W-1:0] arm_arrived;
  logic [COUNT_W-1:0] arm_expected;
  logic               arm_reach;
  logic               arm_over;

  assign arm_expected = update_count[COUNT_W-1:0];
  assign arm_rearm    = known & armed & ~done;
  assign arm_gen      = known & ~arm_rearm & same_gen;
  assign arm_take     = ~arm_rearm & ~arm_gen;
  assign arm_arrived  = known ? early : '0;
  assign arm_reach    = arm_take & (arm_arrived >= arm_expected);
  assign arm_over     = arm_take & (arm_arrived > arm_expected);

  // ---------------------------------------------------------------- new word
  logic [USED_W-1:0] next_word;

  always_comb begin
    next_word = current;
    if (update_arm) begin
      if (arm_take) begin
        next_word[EXPECTED_LSB +: COUNT_W] = arm_expected;
        next_word[ARRIVED_LSB +: COUNT_W]  = arm_arrived;
        next_word[EARLY_LSB +: COUNT_W]    = '0;
        next_word[GEN_BIT]                 = update_gen;
        next_word[ARMED_BIT]               = 1'b1;
        next_word[COLL_LSB +: COLL_W]      = update_coll;
      end
    end
    else begin
      if (comp_first) begin
        next_word[EXPECTED_LSB +: COUNT_W] = '0;
        next_word[ARRIVED_LSB +: COUNT_W]  = '0;
        next_word[EARLY_LSB +: COUNT_W]    = count_clamped;
        next_word[GEN_BIT]                 = ~update_gen;
        next_word[ARMED_BIT]               = 1'b0;
        next_word[COLL_LSB +: COLL_W]      = '0;
      end
      if (comp_add) begin
        next_word[ARRIVED_LSB +: COUNT_W] = arrived_added;
      end
      if (comp_early) begin
        next_word[EARLY_LSB +: COUNT_W] = early_added;
      end
    end
  end

  assign write_data = {{(64 - USED_W){1'b0}}, next_word};

  // ---------------------------------------------------------------- wakeup and error pulses
  logic reach;

  assign reach = update_arm ? arm_reach : comp_reach;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_valid <= 1'b0;
      err_rearm  <= 1'b0;
      err_coll   <= 1'b0;
      err_over   <= 1'b0;
      err_gen    <= 1'b0;
    end
    else begin
      wake_valid <= update_valid & reach;
      err_rearm  <= update_valid & update_arm & arm_rearm;
      err_gen    <= update_valid & update_arm & arm_gen;
      err_coll   <= update_valid & ~update_arm & comp_coll;
      err_over   <= update_valid & (update_arm ? arm_over : comp_over);
    end
  end

  always_ff @(posedge clk) begin
    wake_slot <= {update_word, PARITY};
    wake_gen  <= update_gen;
  end

endmodule
