// =============================================================================
// cxs_bank_slots.sv : bank slot bits and woken-stack group scan
// =============================================================================

module cxs_bank_slots
  import cxs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [1:0]        wake_valid,
  input  logic [SLOT_W-1:0] wake_slot [2],
  input  logic [1:0]        wake_gen,

  input  logic              push_valid,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic              push_gen,

  input  logic              take_valid,
  input  logic [SLOT_W-1:0] take_slot,
  input  logic              take_gen,

  input  logic [SLOT_W-1:0] lookup_slot,
  output logic              lookup_seen,
  output logic              lookup_last_gen,
  output logic [1:0]        lookup_stack,
  output logic [1:0]        lookup_woken,

  output logic [1:0]        wake_hits_stack,

  output logic              cand_valid,
  output logic [SLOT_W-1:0] cand_slot,
  output logic              cand_gen,
  output logic              scan_busy
);

  localparam int GROUPS      = SLOTS / 8;
  localparam int GROUP_W     = $clog2(GROUPS);

  // ---------------------------------------------------------------- slot bits
  logic [SLOTS-1:0] last_gen;
  logic [SLOTS-1:0] seen;
  logic [SLOTS-1:0] stack [2];
  logic [SLOTS-1:0] woken [2];
  logic [SLOTS-1:0] woken_next [2];

  // Each event is decoded once into a high and a low one-hot half, the low half
  // qualified by the generation, so that each bit needs one gate per event.
  logic [15:0] wake_high [2];
  logic [15:0] wake_low  [2][2];
  logic [15:0] take_high;
  logic [15:0] take_low  [2];
  logic [15:0] push_high;
  logic [15:0] push_low  [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 2; p++) begin
        wake_high[p][i] = wake_valid[p] && (wake_slot[p][7:4] == 4'(i));
        for (int g = 0; g < 2; g++) begin
          wake_low[p][g][i] = (wake_slot[p][3:0] == 4'(i)) && (wake_gen[p] == 1'(g));
        end
      end
      take_high[i] = take_valid && (take_slot[7:4] == 4'(i));
      push_high[i] = push_valid && (push_slot[7:4] == 4'(i));
      for (int g = 0; g < 2; g++) begin
        take_low[g][i] = (take_slot[3:0] == 4'(i)) && (take_gen == 1'(g));
        push_low[g][i] = (push_slot[3:0] == 4'(i)) && (push_gen == 1'(g));
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [1:0] woke;

    for (genvar g = 0; g < 2; g++) begin : g_gen
      logic clear;
      logic set;

      assign woke[g] = (wake_high[0][s/16] && wake_low[0][g][s%16])
                    || (wake_high[1][s/16] && wake_low[1][g][s%16]);
      assign clear   = take_high[s/16] && take_low[g][s%16];
      assign set     = push_high[s/16] && push_low[g][s%16];

      // A take wins over a wakeup of the same stack in the same cycle
      assign woken_next[g][s] = (woken[g][s] || (woke[g] && stack[g][s])) && !clear;

      always_ff @(posedge clk) begin
        if (rst) begin
          stack[g][s] <= 1'b0;
          woken[g][s] <= 1'b0;
        end
        else begin
          stack[g][s] <= (stack[g][s] && !clear) || set;
          woken[g][s] <= woken_next[g][s];
        end
      end
    end

    // The two wakeups of one cycle come from different register files, so never name one slot
    always_ff @(posedge clk) begin
      last_gen[s] <= woke[1] || (last_gen[s] && !woke[0]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        seen[s] <= 1'b0;
      end
      else begin
        seen[s] <= seen[s] || woke[0] || woke[1];
      end
    end
  end

  // ---------------------------------------------------------------- lookups
  assign lookup_seen     = seen[lookup_slot];
  assign lookup_last_gen = last_gen[lookup_slot];
  assign lookup_stack[0] = stack[0][lookup_slot];
  assign lookup_stack[1] = stack[1][lookup_slot];
  assign lookup_woken[0] = woken[0][lookup_slot];
  assign lookup_woken[1] = woken[1][lookup_slot];

  for (genvar p = 0; p < 2; p++) begin : g_fast
    assign wake_hits_stack[p] = wake_valid[p] && stack[wake_gen[p]][wake_slot[p]];
  end

  // ---------------------------------------------------------------- group scan
  logic [GROUPS-1:0]  group_any;
  logic               select_valid;
  logic [GROUP_W-1:0] select_group;
  logic [GROUP_W-1:0] last_group;

  always_ff @(posedge clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      if (rst) begin
        group_any[i] <= 1'b0;
      end
      else begin
        group_any[i] <= |{woken_next[1][i*8 +: 8], woken_next[0][i*8 +: 8]};
      end
    end
  end

  // round-robin choice of a group
  logic [GROUPS-1:0]  above_last;
  logic [GROUPS-1:0]  group_upper;
  logic               found_upper;
  logic               found_any;
  logic [GROUP_W-1:0] first_upper;
  logic [GROUP_W-1:0] first_any;

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      above_last[i] = GROUP_W'(i) > last_group;
    end
    group_upper = group_any & above_last;

    found_upper = 1'b0;
    first_upper = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (group_upper[i]) begin
        found_upper = 1'b1;
        first_upper = GROUP_W'(i);
      end
    end

    found_any = 1'b0;
    first_any = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (group_any[i]) begin
        found_any = 1'b1;
        first_any = GROUP_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      last_group   <= '0;
    end
    else begin
      select_valid <= found_any;
      if (found_any) begin
        last_group <= found_upper ? first_upper : first_any;
      end
    end
  end

  assign select_group = last_group;

  // first woken stack of the chosen group, from the live bits
  logic [15:0]       group_bits;
  logic              found_bit;
  logic [3:0]        first_bit;

  always_comb begin
    group_bits = {woken[1][select_group*8 +: 8], woken[0][select_group*8 +: 8]};
    found_bit = 1'b0;
    first_bit = '0;
    for (int i = 15; i >= 0; i--) begin
      if (group_bits[i]) begin
        found_bit = 1'b1;
        first_bit = 4'(i);
      end
    end
  end

  // Cleared in the cycle of any take, because the live bits still show the stack taken
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end
    else begin
      cand_valid <= select_valid && found_bit && !take_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_slot <= {select_group, first_bit[2:0]};
    cand_gen  <= first_bit[3];
  end

  assign scan_busy = select_valid || cand_valid || (|group_any);

endmodule
