// =============================================================================
// cxs_crossbar.sv : two-grant priority round-robin release crossbar
// =============================================================================

module cxs_crossbar
  import cxs_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [BANKS-1:0]                   rel_valid,
  input  logic [BANKS-1:0][PRIO_W-1:0]       rel_prio,
  input  logic [BANKS-1:0][RELEASE_W-1:0]    rel_data,
  output logic [BANKS-1:0]                   rel_pop,

  input  logic [1:0]                         lane_room,
  input  logic                               prio_enable,
  input  logic                               release_enable,

  output logic [1:0]                         lane_valid,
  output logic [CMD_W-1:0]                   lane_data0,
  output logic [CMD_W-1:0]                   lane_data1
);

  // ---------------------------------------------------------------- sizes
  localparam int LEVELS = 1 << PRIO_W;
  localparam int SPAN   = 2 * BANKS;
  localparam int STAGES = $clog2(SPAN);

  // ---------------------------------------------------------------- round-robin start masks
  // Each priority level keeps its own pointer, held as a mask of the banks at
  // or after it, so that a second grant taken from a lower level never skips
  // banks of that level.
  logic [LEVELS-1:0][BANKS-1:0] start_q;
  logic [LEVELS-1:0][BANKS-1:0] start_next;

  // ---------------------------------------------------------------- request decode
  logic [BANKS-1:0][PRIO_W-1:0] level;
  logic [LEVELS-1:0][BANKS-1:0] request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      level[b] = prio_enable ? rel_prio[b] : '0;
    end
    for (int p = 0; p < LEVELS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        request[p][b] = rel_valid[b] & (level[b] == PRIO_W'(p));
      end
    end
  end

  // ---------------------------------------------------------------- rank within a level
  // The requests of a level are laid out in round-robin order, banks at or
  // after the pointer first, and a log-depth prefix gives each position
  // whether one, or two or more, requests come before it.
  logic [LEVELS-1:0][SPAN-1:0]  ordered;
  logic [LEVELS-1:0][BANKS-1:0] first;
  logic [LEVELS-1:0][BANKS-1:0] second;
  logic [LEVELS-1:0]            level_any;
  logic [LEVELS-1:0]            level_two;

  for (genvar p = 0; p < LEVELS; p++) begin : g_level
    logic [STAGES:0][SPAN-1:0] any_prefix;
    logic [STAGES:0][SPAN-1:0] two_prefix;
    logic [SPAN-1:0]           any_before;
    logic [SPAN-1:0]           two_before;
    logic [SPAN-1:0]           first_position;
    logic [SPAN-1:0]           second_position;

    assign ordered[p] = {request[p] & ~start_q[p], request[p] & start_q[p]};

    // Inclusive prefix, Kogge-Stone
    assign any_prefix[0] = ordered[p];
    assign two_prefix[0] = '0;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      for (genvar i = 0; i < SPAN; i++) begin : g_bit
        if (i >= (1 << s)) begin : g_merge
          assign any_prefix[s+1][i] = any_prefix[s][i] | any_prefix[s][i-(1<<s)];
          assign two_prefix[s+1][i] = two_prefix[s][i] | two_prefix[s][i-(1<<s)] | (any_prefix[s][i] & any_prefix[s][i-(1<<s)]);
        end
        else begin : g_pass
          assign any_prefix[s+1][i] = any_prefix[s][i];
          assign two_prefix[s+1][i] = two_prefix[s][i];
        end
      end
    end

    // Exclusive prefix and position picks
    assign any_before      = {any_prefix[STAGES][SPAN-2:0], 1'b0};
    assign two_before      = {two_prefix[STAGES][SPAN-2:0], 1'b0};
    assign first_position  = ordered[p] & ~any_before;
    assign second_position = ordered[p] & any_before & ~two_before;

    assign first[p]  = first_position[BANKS-1:0] | first_position[SPAN-1:BANKS];
    assign second[p] = second_position[BANKS-1:0] | second_position[SPAN-1:BANKS];

    assign level_any[p] = any_prefix[STAGES][SPAN-1];
    assign level_two[p] = two_prefix[STAGES][SPAN-1];
  end

  // ---------------------------------------------------------------- requests above each level
  // Saturating count of requests at higher levels: none, exactly one, or more.
  logic [LEVELS-1:0] above_any;
  logic [LEVELS-1:0] above_two;
  logic [LEVELS-1:0] none_above;
  logic [LEVELS-1:0] one_above;

  always_comb begin
    above_any[LEVELS-1] = 1'b0;
    above_two[LEVELS-1] = 1'b0;
    for (int p = LEVELS - 2; p >= 0; p--) begin
      above_any[p] = above_any[p+1] | level_any[p+1];
      above_two[p] = above_two[p+1] | level_two[p+1] | (above_any[p+1] & level_any[p+1]);
    end
    none_above = ~above_any;
    one_above  = above_any & ~above_two;
  end

  // ---------------------------------------------------------------- two grants
  logic [BANKS-1:0] grant0;
  logic [BANKS-1:0] grant1;

  always_comb begin
    grant0 = '0;
    grant1 = '0;
    for (int p = 0; p < LEVELS; p++) begin
      grant0 = grant0 | (first[p] & {BANKS{none_above[p]}});
      grant1 = grant1 | (second[p] & {BANKS{none_above[p]}}) | (first[p] & {BANKS{one_above[p]}});
    end
  end

  // ---------------------------------------------------------------- lane assignment
  // Grant 0 takes lane 0 when it has room, otherwise lane 1.
  logic             open0;
  logic             open1;
  logic             any_valid;
  logic             two_valid;
  logic [BANKS-1:0] lane0_grant;
  logic [BANKS-1:0] lane1_grant;

  assign open0     = release_enable & lane_room[0];
  assign open1     = release_enable & lane_room[1];
  assign any_valid = |level_any;
  assign two_valid = above_two[0] | level_two[0] | (above_any[0] & level_any[0]);

  assign lane0_grant = grant0 & {BANKS{open0}};
  assign lane1_grant = (grant1 & {BANKS{open0 & open1}}) | (grant0 & {BANKS{~open0 & open1}});
  assign rel_pop     = lane0_grant | lane1_grant;

  assign lane_valid[0] = open0 & any_valid;
  assign lane_valid[1] = (open0 & open1 & two_valid) | (~open0 & open1 & any_valid);

  // ---------------------------------------------------------------- AND-OR lane buses
  always_comb begin
    lane_data0 = '0;
    lane_data1 = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_data0 = lane_data0 | ({CMD_W{lane0_grant[b]}} & {BANK_ID_W'(b), rel_data[b]});
      lane_data1 = lane_data1 | ({CMD_W{lane1_grant[b]}} & {BANK_ID_W'(b), rel_data[b]});
    end
  end

  // ---------------------------------------------------------------- pointer update
  // The new start of a level is the bank after the last one granted there, in
  // round-robin order. Grants below the old pointer come later in that order.
  for (genvar p = 0; p < LEVELS; p++) begin : g_pointer
    logic [BANKS-1:0] taken;
    logic [BANKS-1:0] wrapped;
    logic [BANKS-1:0] last_part;

    assign wrapped   = taken & ~start_q[p];
    assign last_part = (|wrapped) ? wrapped : taken;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign taken[b]         = rel_pop[b] & (level[b] == PRIO_W'(p));
      assign start_next[p][b] = (|taken) ? ~(|last_part[BANKS-1:b]) : start_q[p][b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= '1;
    end
    else begin
      start_q <= start_next;
    end
  end

endmodule
