// =============================================================================
// cxs_bank_free.sv : bank free entries, queue, counter and list
// =============================================================================

module cxs_bank_free
  import cxs_pkg::*;
#(
  parameter int QUEUE    = 6,
  parameter int SPILL_AT = 4,
  parameter int POP_AT   = 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               release_pop,
  input  logic [ENTRY_W-1:0] release_entry,

  input  logic               alloc,
  output logic [ENTRY_W-1:0] alloc_entry,
  output logic               avail_next,

  output logic               spill_want,
  input  logic               spill,
  output logic [ENTRY_W-1:0] spill_entry,

  output logic               pop_want,
  input  logic               pop,
  input  logic [ENTRY_W-1:0] pop_link,

  output logic [ENTRY_W-1:0] list_head,
  output logic [3:0]         pending
);

  localparam int QUEUE_W = $clog2(QUEUE + 1);
  localparam int INDEX_W = $clog2(QUEUE);

  // ---------------------------------------------------------------- state
  logic               freed_valid;
  logic [ENTRY_W-1:0] freed_entry;
  logic [QUEUE-1:0]   queue_valid;
  logic [ENTRY_W-1:0] queue_entry [QUEUE];
  logic [ENTRY_W:0]   never_used;
  logic [ENTRY_W:0]   list_count;
  logic               pop_valid;
  logic [ENTRY_W-1:0] pop_entry;
  logic [ENTRY_W-1:0] list_head_q;

  // ---------------------------------------------------------------- queue slots
  logic [QUEUE_W-1:0] queue_count;
  logic               queue_any;
  logic [INDEX_W-1:0] lowest_valid;
  logic [INDEX_W-1:0] highest_valid;
  logic [INDEX_W-1:0] lowest_free;
  logic [INDEX_W-1:0] highest_free;

  always_comb begin
    queue_count   = '0;
    lowest_valid  = '0;
    highest_valid = '0;
    lowest_free   = '0;
    highest_free  = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      queue_count = queue_count + QUEUE_W'(queue_valid[i]);
      if (queue_valid[i]) begin
        lowest_valid = INDEX_W'(i);
      end
      else begin
        lowest_free = INDEX_W'(i);
      end
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_valid[i]) begin
        highest_valid = INDEX_W'(i);
      end
      else begin
        highest_free = INDEX_W'(i);
      end
    end
  end

  assign queue_any = |queue_valid;

  // ---------------------------------------------------------------- allocation
  logic from_queue;
  logic from_counter;

  assign from_queue   = alloc && !freed_valid && queue_any;
  assign from_counter = alloc && !freed_valid && !queue_any;

  always_comb begin
    if (freed_valid) begin
      alloc_entry = freed_entry;
    end
    else if (queue_any) begin
      alloc_entry = queue_entry[lowest_valid];
    end
    else begin
      alloc_entry = never_used[ENTRY_W-1:0];
    end
  end

  // ---------------------------------------------------------------- spill and pop requests
  assign spill_want  = (queue_count >= QUEUE_W'(SPILL_AT)) && !pop_valid;
  assign spill_entry = queue_entry[highest_valid];
  assign pop_want    = (queue_count <= QUEUE_W'(POP_AT)) && !pop_valid && never_used[ENTRY_W]
                       && (list_count != '0);
  assign list_head   = list_head_q;
  assign pending     = 4'(queue_count) + 4'(freed_valid) + 4'(pop_valid);

  // ---------------------------------------------------------------- queue update
  logic               keep_freed;
  logic [QUEUE-1:0]   queue_valid_next;

  assign keep_freed = freed_valid && !alloc;

  always_comb begin
    queue_valid_next = queue_valid;
    if (from_queue) begin
      queue_valid_next[lowest_valid] = 1'b0;
    end
    if (spill) begin
      queue_valid_next[highest_valid] = 1'b0;
    end
    if (keep_freed) begin
      queue_valid_next[lowest_free] = 1'b1;
    end
    if (pop_valid) begin
      queue_valid_next[highest_free] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end
    else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_freed) begin
      queue_entry[lowest_free] <= freed_entry;
    end
    if (pop_valid) begin
      queue_entry[highest_free] <= pop_entry;
    end
  end

  // ---------------------------------------------------------------- freed entry, counter and list
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
      never_used  <= '0;
      list_count  <= '0;
      list_head_q <= '0;
      pop_valid   <= 1'b0;
    end
    else begin
      freed_valid <= release_pop;
      pop_valid   <= pop;
      if (from_counter) begin
        never_used <= never_used + 1'b1;
      end
      if (spill) begin
        list_head_q <= spill_entry;
      end
      else if (pop_valid && (list_count != '0)) begin
        list_head_q <= pop_link;
      end
      if (spill && !pop) begin
        list_count <= list_count + 1'b1;
      end
      else if (pop && !spill) begin
        list_count <= list_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    freed_entry <= release_entry;
    pop_entry   <= list_head_q;
  end

  // ---------------------------------------------------------------- availability in the next cycle
  logic counter_next_left;

  assign counter_next_left = !never_used[ENTRY_W] && !(from_counter && (never_used[ENTRY_W-1:0] == '1));
  assign avail_next        = release_pop || (|queue_valid_next) || counter_next_left;

endmodule
