// =============================================================================
// cxs_bank.sv : descriptor bank with link-and-walk engine
// =============================================================================

module cxs_bank
  import cxs_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK_ID = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 app_valid,
  output logic                 app_ready,
  input  logic [125:0]         app_data,

  input  logic                 wake0_valid,
  input  logic [SLOT_W-1:0]    wake0_slot,
  input  logic                 wake0_gen,
  input  logic                 wake1_valid,
  input  logic [SLOT_W-1:0]    wake1_slot,
  input  logic                 wake1_gen,

  output logic                 rel_valid,
  output logic [PRIO_W-1:0]    rel_prio,
  output logic [RELEASE_W-1:0] rel_data,
  input  logic                 rel_pop,

  output logic [8:0]           free_count
);

  localparam int FREE_QUEUE    = 10;
  localparam int RELEASE_QUEUE = 4;
  localparam int READY_BURST   = 2;

  // ---------------------------------------------------------------- engine clock gate
  logic gated_clk;
  logic engine_enable;
  logic engine_busy;

  cxs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------- wakeup registers
  logic [1:0]        wake_valid;
  logic [SLOT_W-1:0] wake_slot [2];
  logic [1:0]        wake_gen;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_valid <= '0;
    end
    else begin
      wake_valid <= {wake1_valid, wake0_valid};
    end
  end

  always_ff @(posedge clk) begin
    wake_slot[0] <= wake0_slot;
    wake_slot[1] <= wake1_slot;
    wake_gen     <= {wake1_gen, wake0_gen};
  end

  // ---------------------------------------------------------------- entry register (free clock)
  logic                 entry_valid;
  logic                 entry_wait;
  logic [SLOT_W-1:0]    entry_slot;
  logic                 entry_gen;
  logic [PAYLOAD_W-1:0] entry_payload;
  logic [ENTRY_W-1:0]   entry_index;
  logic                 push_pending;
  logic [1:0]           push_stack;
  logic                 app_ready_q;
  logic [8:0]           free_count_q;

  // ---------------------------------------------------------------- engine registers (gated clock)
  logic                 held_valid;
  logic [SLOT_W-1:0]    held_slot;
  logic [31:0]          held_word;

  logic                 tail_valid;
  logic [PAYLOAD_W-1:0] tail_payload;
  logic [ENTRY_W-1:0]   tail_entry;
  logic [8:0]           ready_count;
  logic [ENTRY_W-1:0]   ready_head;

  logic                 take_pending;
  logic [SLOT_W-1:0]    take_pending_slot;
  logic                 take_pending_gen;
  logic [8:0]           walk_count;
  logic [ENTRY_W-1:0]   walk_pointer;
  logic                 walk_wait;
  logic [1:0]           ready_streak;
  logic                 read_valid;
  logic                 read_ready_list;
  logic [ENTRY_W-1:0]   read_entry;

  logic                 queue_valid [RELEASE_QUEUE];
  logic [RELEASE_W-1:0] queue_data [RELEASE_QUEUE];

  // ---------------------------------------------------------------- memories
  logic                 desc_ce;
  logic                 desc_we;
  logic [ENTRY_W-1:0]   desc_addr;
  logic [DESC_W-1:0]    desc_wd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DESC_W-1:0]    desc_rd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 wait_ce;
  logic                 wait_we;
  logic [SLOT_W-1:0]    wait_addr;
  logic [31:0]          wait_wd;
  logic [31:0]          wait_rd;

  cxs_ram_desc u_ram_desc (
    .clk     (clk),
    .ce_in   (desc_ce),
    .we_in   (desc_we),
    .addr_in (desc_addr),
    .wd_in   (desc_wd),
    .rd_out  (desc_rd)
  );

  cxs_ram_wait u_ram_wait (
    .clk     (clk),
    .ce_in   (wait_ce),
    .we_in   (wait_we),
    .addr_in (wait_addr),
    .wd_in   (wait_wd),
    .rd_out  (wait_rd)
  );

  // ---------------------------------------------------------------- slot bits
  logic              take;
  logic [SLOT_W-1:0] take_slot;
  logic              take_gen;
  logic              push_commit;
  logic              slot_seen;
  logic              slot_last_gen;
  logic [1:0]        slot_stack;
  logic [1:0]        slot_woken;
  logic [1:0]        wake_hits_stack;
  logic              cand_valid;
  logic [SLOT_W-1:0] cand_slot;
  logic              cand_gen;
  logic              scan_busy;

  cxs_bank_slots u_slots (
    .clk             (gated_clk),
    .rst             (rst),
    .wake_valid      (wake_valid),
    .wake_slot       (wake_slot),
    .wake_gen        (wake_gen),
    .push_valid      (push_commit),
    .push_slot       (entry_slot),
    .push_gen        (entry_gen),
    .take_valid      (take),
    .take_slot       (take_slot),
    .take_gen        (take_gen),
    .lookup_slot     (entry_slot),
    .lookup_seen     (slot_seen),
    .lookup_last_gen (slot_last_gen),
    .lookup_stack    (slot_stack),
    .lookup_woken    (slot_woken),
    .wake_hits_stack (wake_hits_stack),
    .cand_valid      (cand_valid),
    .cand_slot       (cand_slot),
    .cand_gen        (cand_gen),
    .scan_busy       (scan_busy)
  );

  // ---------------------------------------------------------------- free entries
  logic               accept;
  logic [ENTRY_W-1:0] alloc_entry;
  logic               avail_next;
  logic               spill_want;
  logic               spill;
  logic [ENTRY_W-1:0] spill_entry;
  logic               pop_want;
  logic               pop_issue;
  logic [ENTRY_W-1:0] list_head;
  logic [3:0]         free_pending;

  cxs_bank_free #(
    .QUEUE    (FREE_QUEUE),
    .SPILL_AT (4),
    .POP_AT   (1)
  ) u_free (
    .clk           (clk),
    .rst           (rst),
    .release_pop   (rel_pop),
    .release_entry (queue_data[0][RELEASE_W-1 -: ENTRY_W]),
    .alloc         (accept),
    .alloc_entry   (alloc_entry),
    .avail_next    (avail_next),
    .spill_want    (spill_want),
    .spill         (spill),
    .spill_entry   (spill_entry),
    .pop_want      (pop_want),
    .pop           (pop_issue),
    .pop_link      (desc_rd[PAYLOAD_W +: ENTRY_W]),
    .list_head     (list_head),
    .pending       (free_pending)
  );

  // ---------------------------------------------------------------- ready test
  logic wake_matches;
  logic ready;

  assign wake_matches = (wake_valid[0] && (wake_slot[0] == entry_slot) && (wake_gen[0] == entry_gen))
                     || (wake_valid[1] && (wake_slot[1] == entry_slot) && (wake_gen[1] == entry_gen));

  assign ready = entry_valid && !push_pending
              && (!entry_wait || wake_matches || (slot_seen && (slot_last_gen == entry_gen)));

  // ---------------------------------------------------------------- take
  logic walker_idle;

  assign walker_idle = !take_pending && (walk_count == '0) && !walk_wait;
  assign take        = walker_idle && (cand_valid || wake_hits_stack[0] || wake_hits_stack[1]);

  always_comb begin
    if (cand_valid) begin
      take_slot = cand_slot;
      take_gen  = cand_gen;
    end
    else if (wake_hits_stack[0]) begin
      take_slot = wake_slot[0];
      take_gen  = wake_gen[0];
    end
    else begin
      take_slot = wake_slot[1];
      take_gen  = wake_gen[1];
    end
  end

  // take read data, bypassed from the held write of the same slot
  logic [31:0]        take_word;
  logic [ENTRY_W-1:0] take_head;
  logic [ENTRY_W-1:0] take_count;

  assign take_word  = (held_valid && (held_slot == take_pending_slot)) ? held_word : wait_rd;
  assign take_head  = take_pending_gen ? take_word[31:24] : take_word[15:8];
  assign take_count = take_pending_gen ? take_word[23:16] : take_word[7:0];

  // ---------------------------------------------------------------- walker deliveries
  logic       tail_write;
  logic       port_free;
  logic [2:0] queue_count;
  logic       queue_room;
  logic [4:0] reserve;
  logic       reserve_room;
  logic       head_read;
  logic       ready_any;
  logic       walk_any;
  logic       deliver_ok;
  logic       pick_ready;
  logic       ready_read;
  logic       walk_read;
  logic       tail_move;
  logic       ready_link_live;
  logic       walk_link_live;

  assign tail_write   = ready && tail_valid && !tail_move;
  assign port_free    = !push_pending && !(ready && tail_valid);
  always_comb begin
    queue_count = '0;
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  assign queue_room   = (queue_count + 3'(read_valid)) < 3'(RELEASE_QUEUE);
  assign reserve      = 5'(free_pending) + 5'(queue_count) + 5'(read_valid);
  assign reserve_room = reserve < 5'(FREE_QUEUE);

  assign head_read  = take_pending && port_free && queue_room && reserve_room;

  // read data returning for each list
  assign ready_link_live = read_valid && read_ready_list;
  assign walk_link_live  = read_valid && !read_ready_list;

  assign ready_any  = ((ready_count != '0) && port_free)
                   || ((ready_count == '0) && tail_valid && !read_valid);
  assign walk_any   = (walk_count != '0) && port_free;
  assign deliver_ok = !take_pending && queue_room && reserve_room;
  assign pick_ready = ready_any && (!walk_any || (ready_streak < 2'(READY_BURST)));
  assign ready_read = deliver_ok && pick_ready && (ready_count != '0);
  assign tail_move  = deliver_ok && pick_ready && (ready_count == '0);
  assign walk_read  = deliver_ok && !pick_ready && walk_any;

  // ---------------------------------------------------------------- entry register commit
  logic ready_commit;

  assign ready_commit = ready;
  assign push_commit  = entry_valid && !push_pending && !ready && !slot_woken[entry_gen]
                     && !held_valid && !take;

  // ---------------------------------------------------------------- free list use of idle cycles
  logic port_idle;

  assign port_idle = port_free && !head_read && !ready_read && !walk_read;
  assign pop_issue = port_idle && pop_want && ((reserve + 5'd1) < 5'(FREE_QUEUE));
  assign spill     = port_idle && !pop_issue && spill_want;

  // ---------------------------------------------------------------- push word
  logic [31:0] push_word;
  logic [7:0]  push_link;

  always_comb begin
    push_word = '0;
    if (push_stack[0]) begin
      push_word[15:0] = wait_rd[15:0];
    end
    if (push_stack[1]) begin
      push_word[31:16] = wait_rd[31:16];
    end
    if (entry_gen) begin
      push_word[31:24] = entry_index;
      push_word[23:16] = push_stack[1] ? wait_rd[23:16] + 8'd1 : 8'd0;
    end
    else begin
      push_word[15:8]  = entry_index;
      push_word[7:0]   = push_stack[0] ? wait_rd[7:0] + 8'd1 : 8'd0;
    end
    push_link = '0;
    if (push_stack[entry_gen]) begin
      push_link = entry_gen ? wait_rd[31:24] : wait_rd[15:8];
    end
  end

  // ---------------------------------------------------------------- descriptor memory port
  logic [ENTRY_W-1:0] desc_addr_early;
  logic [ENTRY_W-1:0] desc_link;
  logic [ENTRY_W-1:0] read_link;
  logic               link_read;

  assign read_link = desc_rd[PAYLOAD_W +: ENTRY_W];
  assign link_read = (ready_read && ready_link_live) || (walk_read && walk_link_live);

  always_comb begin
    if (push_pending) begin
      desc_addr_early = entry_index;
    end
    else if (ready && tail_valid) begin
      desc_addr_early = tail_entry;
    end
    else if (ready_read) begin
      desc_addr_early = ready_head;
    end
    else if (walk_read) begin
      desc_addr_early = walk_pointer;
    end
    else if (pop_issue) begin
      desc_addr_early = list_head;
    end
    else begin
      desc_addr_early = spill_entry;
    end

    if (push_pending) begin
      desc_link = push_link;
    end
    else if (ready && tail_valid) begin
      desc_link = entry_index;
    end
    else begin
      desc_link = list_head;
    end
  end

  // The take head and a returning link arrive late from the memories, so they enter the
  // address mux last. A take and a delivery never share a cycle.
  always_comb begin
    if (head_read) begin
      desc_addr = take_head;
    end
    else if (link_read) begin
      desc_addr = read_link;
    end
    else begin
      desc_addr = desc_addr_early;
    end
  end

  assign desc_ce   = push_pending || tail_write || head_read || ready_read || walk_read || pop_issue || spill;
  assign desc_we   = push_pending || tail_write || spill;
  assign desc_wd   = {4'b0, desc_link, push_pending ? entry_payload : tail_payload};

  // ---------------------------------------------------------------- wait-list memory port
  assign wait_ce   = take || held_valid || push_pending || push_commit;
  assign wait_we   = !take && (held_valid || push_pending);
  assign wait_addr = take ? take_slot : (held_valid ? held_slot : entry_slot);
  assign wait_wd   = held_valid ? held_word : push_word;

  // ---------------------------------------------------------------- held wait write
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end
    else if (push_pending && take) begin
      held_valid <= 1'b1;
    end
    else if (!take) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push_pending && take) begin
      held_slot <= entry_slot;
      held_word <= push_word;
    end
  end

  // ---------------------------------------------------------------- ready list
  logic [8:0] ready_count_next;

  always_comb begin
    ready_count_next = ready_count;
    if (ready_read) begin
      ready_count_next = ready_count_next - 9'd1;
    end
    if (tail_write) begin
      ready_count_next = ready_count_next + 9'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tail_valid  <= 1'b0;
      ready_count <= '0;
    end
    else begin
      ready_count <= ready_count_next;
      if (ready_commit) begin
        tail_valid <= 1'b1;
      end
      else if (tail_move) begin
        tail_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ready_commit) begin
      tail_payload <= entry_payload;
      tail_entry   <= entry_index;
    end
    if (tail_write && (ready_count == '0)) begin
      ready_head <= tail_entry;
    end
    else if (ready_link_live && (ready_count != '0)) begin
      ready_head <= read_link;
    end
  end

  // ---------------------------------------------------------------- walker
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      take_pending <= 1'b0;
      walk_count   <= '0;
      walk_wait    <= 1'b0;
      ready_streak <= '0;
      read_valid   <= 1'b0;
    end
    else begin
      take_pending <= take;
      read_valid   <= head_read || ready_read || walk_read;
      if (read_valid && !read_ready_list) begin
        walk_wait <= 1'b0;
      end
      if (head_read) begin
        walk_count <= {1'b0, take_count};
        walk_wait  <= 1'b1;
      end
      else if (take_pending) begin
        walk_count <= {1'b0, take_count} + 9'd1;
      end
      else if (walk_read) begin
        walk_count <= walk_count - 9'd1;
        walk_wait  <= 1'b1;
      end
      if (walk_read) begin
        ready_streak <= '0;
      end
      else if ((ready_read || tail_move) && (ready_streak != 2'(READY_BURST))) begin
        ready_streak <= ready_streak + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    take_pending_slot <= take_slot;
    take_pending_gen  <= take_gen;
    if (take_pending && !head_read) begin
      walk_pointer <= take_head;
    end
    else if (walk_link_live && (walk_count != '0)) begin
      walk_pointer <= read_link;
    end
    if (head_read || ready_read || walk_read) begin
      read_entry      <= desc_addr;
      read_ready_list <= ready_read;
    end
  end

  // ---------------------------------------------------------------- release queue
  logic                 incoming_valid;
  logic [RELEASE_W-1:0] incoming_data;

  assign incoming_valid = read_valid || tail_move;
  assign incoming_data  = read_valid ? {read_entry, desc_rd[PAYLOAD_W-1:0]} : {tail_entry, tail_payload};

  logic                 shift_valid [RELEASE_QUEUE];
  logic [RELEASE_W-1:0] shift_data [RELEASE_QUEUE];
  logic                 prior_valid [RELEASE_QUEUE];

  always_comb begin
    for (int i = 0; i < RELEASE_QUEUE - 1; i++) begin
      shift_valid[i] = queue_valid[i + 1];
      shift_data[i]  = queue_data[i + 1];
    end
    shift_valid[RELEASE_QUEUE - 1] = 1'b0;
    shift_data[RELEASE_QUEUE - 1]  = incoming_data;

    prior_valid[0] = 1'b1;
    for (int i = 1; i < RELEASE_QUEUE; i++) begin
      prior_valid[i] = queue_valid[i - 1];
    end
  end

  // The pop only selects between two values of each place, to keep the crossbar path short
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      if (rst) begin
        queue_valid[i] <= 1'b0;
      end
      else if (rel_pop) begin
        queue_valid[i] <= shift_valid[i] || (incoming_valid && queue_valid[i]);
      end
      else begin
        queue_valid[i] <= queue_valid[i] || (incoming_valid && prior_valid[i]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      if (rel_pop) begin
        queue_data[i] <= shift_valid[i] ? shift_data[i] : incoming_data;
      end
      else if (!queue_valid[i]) begin
        queue_data[i] <= incoming_data;
      end
    end
  end

  assign rel_valid = queue_valid[0];
  assign rel_data  = queue_data[0];
  assign rel_prio  = queue_data[0][CHUNK_PRIO_LSB +: PRIO_W];

  // ---------------------------------------------------------------- entry register
  logic entry_leaves;
  logic entry_valid_next;

  assign accept           = app_valid && app_ready_q;
  assign entry_leaves     = ready_commit || push_pending;
  assign entry_valid_next = accept || (entry_valid && !entry_leaves);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= 1'b0;
      push_pending <= 1'b0;
      app_ready_q  <= 1'b0;
      free_count_q <= 9'(ENTRIES);
    end
    else begin
      entry_valid  <= entry_valid_next;
      push_pending <= push_commit;
      app_ready_q  <= (!entry_valid_next || push_commit) && avail_next;
      free_count_q <= free_count_q - 9'(accept) + 9'(rel_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_wait    <= app_data[CHUNK_WAIT_BIT];
      entry_slot    <= app_data[CHUNK_SLOT_LSB +: SLOT_W];
      entry_gen     <= app_data[CHUNK_GEN_BIT];
      entry_payload <= app_data[PAYLOAD_W-1:0];
      entry_index   <= alloc_entry;
    end
    if (push_commit) begin
      push_stack <= slot_stack;
    end
  end

  assign app_ready  = app_ready_q;
  assign free_count = free_count_q;

  // ---------------------------------------------------------------- clock enable
  assign engine_busy = take_pending || (walk_count != '0) || walk_wait || read_valid || tail_valid
                    || (ready_count != '0) || (queue_count != '0) || held_valid
                    || scan_busy || spill_want || pop_want || push_pending;

  assign engine_enable = rst || (|wake_valid) || entry_valid || engine_busy;

endmodule
