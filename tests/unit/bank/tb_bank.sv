// =============================================================================
// tb_bank.sv : self-checking unit testbench of the descriptor bank
// =============================================================================

module tb_bank;

  import cxs_pkg::*;

  // ---------------------------------------------------------------- clock and DUT
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                 rst;
  logic                 scan_en;
  logic                 app_valid;
  logic                 app_ready;
  logic [125:0]         app_data;
  logic                 wake0_valid;
  logic [SLOT_W-1:0]    wake0_slot;
  logic                 wake0_gen;
  logic                 wake1_valid;
  logic [SLOT_W-1:0]    wake1_slot;
  logic                 wake1_gen;
  logic                 rel_valid;
  logic [PRIO_W-1:0]    rel_prio;
  logic [RELEASE_W-1:0] rel_data;
  logic                 rel_pop;
  logic [8:0]           free_count;

  cxs_bank #(
    .BANK_ID (3)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .app_valid   (app_valid),
    .app_ready   (app_ready),
    .app_data    (app_data),
    .wake0_valid (wake0_valid),
    .wake0_slot  (wake0_slot),
    .wake0_gen   (wake0_gen),
    .wake1_valid (wake1_valid),
    .wake1_slot  (wake1_slot),
    .wake1_gen   (wake1_gen),
    .rel_valid   (rel_valid),
    .rel_prio    (rel_prio),
    .rel_data    (rel_data),
    .rel_pop     (rel_pop),
    .free_count  (free_count)
  );

  // ---------------------------------------------------------------- host and scoreboard state
  localparam int MAX_CHUNKS = 1 << 16;

  int cycle;
  int errors;
  int checks;

  int slot_gen   [SLOTS];
  int slot_use   [SLOTS];
  int slot_woken [SLOTS];

  int  chunk_slot     [MAX_CHUNKS];
  int  chunk_use      [MAX_CHUNKS];
  bit  chunk_waits    [MAX_CHUNKS];
  int  chunk_state    [MAX_CHUNKS];
  int  chunk_accepted [MAX_CHUNKS];
  int  chunk_released [MAX_CHUNKS];
  int  chunk_prio     [MAX_CHUNKS];
  int  born;
  int  released;
  int  last_ready_id;
  int  entry_freed    [ENTRIES];
  int  last_latency;

  // offers waiting to be accepted: slot, or -1 for a chunk that waits on nothing
  int  offer_slot [$];
  bit  pop_always;
  int  pop_percent;
  int  wake_queue_cycle [$];
  int  wake_queue_slot  [$];
  int  accepts_total;
  int  pops_total;
  longint unsigned trace_hash;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // ---------------------------------------------------------------- host actions
  task automatic offer(int slot);
    offer_slot.push_back(slot);
  endtask

  task automatic wake_at(int at, int slot);
    wake_queue_cycle.push_back(at);
    wake_queue_slot.push_back(slot);
  endtask

  // Re-arm is legal once the current use's wakeup has been sent
  function automatic bit rearm(int slot);
    if (slot_woken[slot] < 0 || slot_woken[slot] >= cycle) begin
      return 1'b0;
    end
    slot_gen[slot]   = 1 - slot_gen[slot];
    slot_use[slot]   = slot_use[slot] + 1;
    slot_woken[slot] = -1;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- one cycle
  task automatic tick();
    int id;
    int entry;
    int slot;
    bit [125:0] data;
    int woke [2];
    int nwake;

    // append
    app_valid = 1'b0;
    app_data  = '0;
    if (offer_slot.size() != 0) begin
      slot = offer_slot[0];
      id = born + 1;
      data = '0;
      data[31:0] = 32'(id);
      data[CHUNK_PRIO_LSB +: 2] = 2'($urandom_range(0, 3));
      data[CHUNK_LAST_BIT] = 1'($urandom_range(0, 1));
      data[112:32] = {$urandom, $urandom, $urandom};
      if (slot >= 0) begin
        data[CHUNK_WAIT_BIT] = 1'b1;
        data[CHUNK_SLOT_LSB +: SLOT_W] = SLOT_W'(slot);
        data[CHUNK_GEN_BIT] = 1'(slot_gen[slot]);
      end
      app_valid = 1'b1;
      app_data  = data;
      if (app_ready) begin
        void'(offer_slot.pop_front());
        born = id;
        chunk_slot[id]     = slot;
        chunk_waits[id]    = slot >= 0;
        chunk_use[id]      = slot >= 0 ? slot_use[slot] : 0;
        chunk_state[id]    = 1;
        chunk_accepted[id] = cycle;
        chunk_prio[id]     = int'(data[CHUNK_PRIO_LSB +: 2]);
        accepts_total++;
      end
    end

    // wakeups due this cycle, at most two
    wake0_valid = 1'b0;
    wake1_valid = 1'b0;
    wake0_slot  = '0;
    wake1_slot  = '0;
    wake0_gen   = 1'b0;
    wake1_gen   = 1'b0;
    nwake = 0;
    for (int i = 0; i < wake_queue_cycle.size(); i++) begin
      if (wake_queue_cycle[i] <= cycle && nwake < 2 && slot_woken[wake_queue_slot[i]] < 0
          && !(nwake == 1 && woke[0] == wake_queue_slot[i])) begin
        woke[nwake] = wake_queue_slot[i];
        nwake++;
        wake_queue_cycle.delete(i);
        wake_queue_slot.delete(i);
        i--;
      end
    end
    if (nwake > 0) begin
      wake0_valid = 1'b1;
      wake0_slot  = SLOT_W'(woke[0]);
      wake0_gen   = 1'(slot_gen[woke[0]]);
      slot_woken[woke[0]] = cycle;
    end
    if (nwake > 1) begin
      wake1_valid = 1'b1;
      wake1_slot  = SLOT_W'(woke[1]);
      wake1_gen   = 1'(slot_gen[woke[1]]);
      slot_woken[woke[1]] = cycle;
    end

    // release
    rel_pop = rel_valid && (pop_always || ($urandom_range(1, 100) <= pop_percent));
    if (rel_pop) begin
      id = int'(rel_data[31:0]);
      entry = int'(rel_data[RELEASE_W-1 -: ENTRY_W]);
      pops_total++;
      if (id < 1 || id > born || chunk_state[id] != 1) begin
        fail($sformatf("release of unknown or repeated chunk %0d", id));
      end
      else begin
        check(rel_prio == 2'(chunk_prio[id]), "release priority");
        if (chunk_waits[id]) begin
          slot = chunk_slot[id];
          check(chunk_use[id] < slot_use[slot] || (slot_woken[slot] >= 0 && slot_woken[slot] + 3 <= cycle),
                $sformatf("chunk %0d released before its wakeup", id));
          if (chunk_use[id] == slot_use[slot] && slot_woken[slot] >= 0) begin
            last_latency = cycle - slot_woken[slot];
          end
        end
        else begin
          check(id > last_ready_id, $sformatf("ready chunk %0d out of order", id));
          last_ready_id = id;
        end
        check(entry_freed[entry] < chunk_accepted[id],
              $sformatf("entry %0d of chunk %0d was still in use", entry, id));
        entry_freed[entry] = cycle;
        chunk_state[id] = 2;
        chunk_released[id] = cycle;
        released++;
      end
    end

    @(posedge clk);
    #1;
    cycle++;
    trace_hash = trace_hash * 64'd1099511628211
               ^ {app_ready, rel_valid, free_count, 32'(rel_valid ? rel_data[31:0] : '0)};
    check(int'(free_count) == ENTRIES - (born - released),
          $sformatf("free count %0d, expected %0d", free_count, ENTRIES - (born - released)));
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic run_until_idle(int limit);
    int n;
    n = 0;
    while ((released != born || offer_slot.size() != 0 || wake_queue_cycle.size() != 0) && n < limit) begin
      tick();
      n++;
    end
    check(released == born, $sformatf("%0d chunks never released", born - released));
    run(8);
    check(free_count == 9'(ENTRIES), "free count after drain");
    check(app_ready, "app_ready after drain");
  endtask

  task automatic reset_bank();
    rst = 1'b1;
    app_valid = 1'b0;
    app_data = '0;
    wake0_valid = 1'b0;
    wake1_valid = 1'b0;
    rel_pop = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_gen[s] = 0;
      slot_use[s] = 1;
      slot_woken[s] = -1;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_freed[e] = -1;
    end
    offer_slot.delete();
    wake_queue_cycle.delete();
    wake_queue_slot.delete();
    born = 0;
    released = 0;
    last_ready_id = 0;
    pop_always = 1'b1;
    pop_percent = 100;
    run(2);
  endtask

  // ---------------------------------------------------------------- directed cases

  // Ready chunks at the full append rate, popped at once
  task automatic test_ready_stream();
    int start;
    int pops;
    for (int i = 0; i < 200; i++) offer(-1);
    start = cycle;
    pops = pops_total;
    run(300);
    $display("FIGURE ready_stream accepts=%0d releases=%0d cycles=300", born, pops_total - pops);
    check(born == 150, $sformatf("append rate: %0d accepted in 300 cycles", born));
    run_until_idle(2000);
  endtask

  // 256 chunks on one stack, then one wakeup
  task automatic test_one_slot_256();
    int start;
    int last;
    for (int i = 0; i < 256; i++) offer(7);
    run_until_idle_appends(2000);
    check(free_count == 0, "bank full after 256 chunks");
    check(!app_ready, "app_ready low when full");
    offer(7);
    run(20);
    check(born == 256, "no chunk accepted beyond 256");
    offer_slot.delete();
    wake_at(cycle, 7);
    start = cycle;
    run_until_idle(3000);
    last = 0;
    for (int id = 1; id <= 256; id++) begin
      if (chunk_released[id] > last) last = chunk_released[id];
    end
    $display("FIGURE one_slot_256 drain_cycles=%0d", last - start);
    check(last - start <= 2 * 256 + 8, "256 chunks drained at one every two cycles");
    for (int id = 2; id <= 256; id++) begin
      check(chunk_released[id] < chunk_released[id - 1], "stack order is newest first");
    end
  endtask

  task automatic run_until_idle_appends(int limit);
    int n;
    n = 0;
    while (offer_slot.size() != 0 && n < limit) begin
      tick();
      n++;
    end
    run(4);
  endtask

  // One chunk on each of 128 slots, then a wakeup for each
  task automatic test_128_slots();
    for (int s = 0; s < 128; s++) offer(2 * s + 1);
    run_until_idle_appends(2000);
    check(free_count == 9'(ENTRIES - 128), "128 chunks held");
    for (int s = 0; s < 128; s++) wake_at(cycle + s / 2, 2 * s + 1);
    run_until_idle(3000);
  endtask

  // Fill with waiting chunks, drain, refill while releasing
  task automatic test_fill_drain_refill();
    int start;
    for (int i = 0; i < 256; i++) offer(i % 4);
    run_until_idle_appends(2000);
    check(free_count == 0, "filled");
    for (int s = 0; s < 4; s++) wake_at(cycle, s);
    start = cycle;
    run(40);
    for (int s = 0; s < 4; s++) void'(rearm(s));
    for (int i = 0; i < 300; i++) offer(-1);
    run_until_idle(4000);
    $display("FIGURE fill_drain_refill cycles=%0d chunks=%0d", cycle - start, born);
    check(cycle - start <= 1300, "drain and refill at full rate");
  endtask

  // Append of a waiting chunk and the wakeup of its slot at offsets -3 to +3
  task automatic test_offsets();
    for (int d = -3; d <= 3; d++) begin
      for (int pad = 0; pad < 2; pad++) begin
        int s;
        s = 20 + (d + 3) * 2 + pad;
        // a second chunk already on the stack makes the take real
        offer(s);
        run(6);
        repeat (pad) tick();
        wake_at(cycle + 3 + d, s);
        offer(s);
        run(12);
        run_until_idle(200);
      end
    end
  endtask

  // Wakeup to rel_valid with nothing else in the bank, at both cycle parities
  task automatic test_latency();
    for (int k = 0; k < 4; k++) begin
      int s;
      int at;
      s = 60 + k;
      offer(s);
      run(6 + k);
      at = cycle;
      wake_at(cycle, s);
      while (!rel_valid && cycle < at + 20) tick();
      $display("FIGURE wake_to_rel_valid=%0d", cycle - at);
      check(cycle - at <= 4, $sformatf("wakeup latency %0d cycles", cycle - at));
      run_until_idle(100);
    end
  endtask

  // Case 1: a later use's chunk meets a woken stack that the walker has not taken
  task automatic test_case1();
    // keep the walker busy on a long stack with the release port held
    for (int i = 0; i < 40; i++) offer(100);
    offer(101);
    run_until_idle_appends(400);
    pop_always = 1'b0;
    pop_percent = 0;
    wake_at(cycle, 100);
    run(6);
    wake_at(cycle, 101);
    run(3);
    void'(rearm(101));
    wake_at(cycle + 1, 101);
    run(3);
    void'(rearm(101));
    // this chunk waits on the third use of slot 101, same generation as the woken stack
    offer(101);
    run(30);
    check(chunk_state[born] == 1, "held chunk still in the bank");
    pop_always = 1'b1;
    pop_percent = 100;
    run(200);
    check(chunk_state[born] == 1, "held chunk not released before its own wakeup");
    wake_at(cycle, 101);
    run_until_idle(500);
  endtask

  // Case 3: a take meets a push write, and the next push waits for the held write
  task automatic test_case3();
    for (int n = 0; n < 6; n++) begin
      offer(110);
      offer(111);
      run(3);
    end
    run(10);
    for (int k = 0; k < 8; k++) begin
      offer(112 + k % 2);
      offer(112 + k % 2);
      offer(110 + k % 2);
      wake_at(cycle + k % 4, 110 + (k % 2));
      run(k % 3 + 1);
    end
    run(40);
    for (int s = 110; s < 114; s++) begin
      if (slot_woken[s] < 0) wake_at(cycle, s);
    end
    run_until_idle(2000);
  endtask

  // Two busy lists: rate with the release port popped every cycle
  task automatic test_release_rate();
    int pops;
    int start;
    for (int i = 0; i < 120; i++) offer(i % 2 == 0 ? 130 : -1);
    pop_always = 1'b0;
    pop_percent = 0;
    run_until_idle_appends(1000);
    pop_always = 1'b1;
    wake_at(cycle, 130);
    pops = pops_total;
    start = cycle;
    run(100);
    $display("FIGURE releases_per_cycle_one_bank=%0d/100", pops_total - pops);
    check(pops_total - pops >= 50, "one bank releases at least one every two cycles");
    run_until_idle(1000);
  endtask

  // Freed entries pile up while the walk and the appends hold the descriptor port
  task automatic test_free_bound();
    int places;
    int releases;
    int accepts;
    int start;
    int window;
    int round_start;
    int round_released;
    int round_entries;

    places            = $bits(dut.u_free.queue_valid);
    free_max_reserve  = 0;
    free_max_pending  = 0;
    free_deliveries   = 0;
    free_five_waiting = 0;
    free_six_waiting  = 0;
    free_spills       = 0;
    free_pops         = 0;

    // four stacks fill the bank
    for (int i = 0; i < ENTRIES; i++) offer(170 + i % 4);
    run_until_idle_appends(2000);
    check(free_count == 0, "bank full before the free queue test");

    // two ready chunks to one waiting chunk at the full append rate, stacks woken
    for (int i = 0; i < 400; i++) offer(i % 3 == 2 ? 174 + i % 2 : -1);
    for (int s = 0; s < 4; s++) wake_at(cycle, 170 + s);
    releases   = pops_total;
    accepts    = accepts_total;
    start      = cycle;
    free_watch = 1'b1;
    while (offer_slot.size() != 0 && cycle < start + 1600) tick();
    free_watch = 1'b0;
    window     = cycle - start;
    releases   = pops_total - releases;
    accepts    = accepts_total - accepts;

    // remaining stacks
    wake_at(cycle, 174);
    wake_at(cycle, 175);
    run_until_idle(4000);

    $display("FIGURE free_bound cycles=%0d releases=%0d accepts=%0d spills=%0d pops=%0d",
             window, releases, accepts, free_spills, free_pops);
    $display("FIGURE free_bound max_reserve=%0d max_free_pending=%0d places=%0d",
             free_max_reserve, free_max_pending, places);
    $display("FIGURE free_bound deliveries=%0d five_waiting=%0d six_waiting=%0d",
             free_deliveries, free_five_waiting, free_six_waiting);

    check(releases >= accepts + 60, $sformatf("releases %0d do not outpace accepts %0d", releases, accepts));
    check(free_spills > 0 && free_pops > 0, "no spill or no free-list pop under load");
    check(free_max_reserve <= places,
          $sformatf("largest reserve %0d exceeds the %0d places of the free queue", free_max_reserve, places));
    check(free_max_reserve >= places - 1,
          $sformatf("largest reserve %0d stays below the free queue bound %0d", free_max_reserve, places));
    // Seven places allow a delivery while six entries wait only with the release queue empty
    // and no read in flight, and six places never, so this count is near zero below eight.
    check(free_six_waiting >= 250,
          $sformatf("only %0d deliveries started with six or more free entries waiting", free_six_waiting));

    // every entry handed out and released once more
    round_start    = cycle;
    round_released = released;
    for (int i = 0; i < ENTRIES; i++) offer(176);
    run_until_idle_appends(2000);
    check(free_count == 0, "bank not full again after the free queue test");
    wake_at(cycle, 176);
    run_until_idle(2000);
    round_entries = 0;
    for (int e = 0; e < ENTRIES; e++) round_entries += int'(entry_freed[e] >= round_start);
    check(released - round_released == ENTRIES && round_entries == ENTRIES,
          $sformatf("%0d chunks released on %0d distinct entries, expected %0d on %0d",
                    released - round_released, round_entries, ENTRIES, ENTRIES));
  endtask

  // Random traffic under the host rules
  task automatic test_random(int length);
    int active [8];
    for (int i = 0; i < 8; i++) active[i] = 140 + i;
    pop_always = 1'b0;
    pop_percent = 70;
    for (int n = 0; n < length; n++) begin
      int s;
      int r;
      r = $urandom_range(0, 99);
      s = active[$urandom_range(0, 7)];
      if (offer_slot.size() < 3 && r < 45) begin
        offer($urandom_range(0, 4) == 0 ? -1 : s);
      end
      else if (r < 60) begin
        if (slot_woken[s] < 0 && !wake_pending(s)) wake_at(cycle + $urandom_range(0, 3), s);
      end
      else if (r < 75) begin
        if (offer_not_waiting_on(s)) void'(rearm(s));
      end
      if ($urandom_range(0, 199) == 0) begin
        pop_percent = $urandom_range(0, 100);
      end
      tick();
    end
    pop_percent = 100;
    for (int i = 0; i < 8; i++) begin
      if (slot_woken[active[i]] < 0 && !wake_pending(active[i])) wake_at(cycle, active[i]);
    end
    run_until_idle(5000);
  endtask

  function automatic bit wake_pending(int slot);
    foreach (wake_queue_slot[i]) begin
      if (wake_queue_slot[i] == slot) return 1'b1;
    end
    return 1'b0;
  endfunction

  // All chunks of a use are offered before the slot's next arm
  function automatic bit offer_not_waiting_on(int slot);
    foreach (offer_slot[i]) begin
      if (offer_slot[i] == slot) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- coverage of internal events
  int cover_held_write;
  int cover_held_bypass;
  int cover_case3;
  int cover_case1;
  int cover_fast_take;
  int cover_scan_take;
  int cover_spill;
  int cover_pop;
  int cover_tail_move;
  int cover_two_wakes;

  always @(posedge clk) begin
    if (!rst) begin
      cover_held_write  += int'(dut.push_pending && dut.take);
      cover_held_bypass += int'(dut.take_pending && dut.held_valid && (dut.held_slot == dut.take_pending_slot));
      cover_case3       += int'(dut.entry_valid && !dut.push_pending && !dut.ready && dut.held_valid);
      cover_case1       += int'(dut.entry_valid && !dut.push_pending && !dut.ready && dut.slot_woken[dut.entry_gen]);
      cover_fast_take   += int'(dut.take && !dut.cand_valid);
      cover_scan_take   += int'(dut.take && dut.cand_valid);
      cover_spill       += int'(dut.spill);
      cover_pop         += int'(dut.pop_issue);
      cover_tail_move   += int'(dut.tail_move);
      cover_two_wakes   += int'(dut.wake_valid == 2'b11);
    end
  end

  // ---------------------------------------------------------------- free queue monitor
  bit free_watch;
  int free_max_reserve;
  int free_max_pending;
  int free_deliveries;
  int free_five_waiting;
  int free_six_waiting;
  int free_spills;
  int free_pops;

  always @(posedge clk) begin
    if (!rst) begin
      int places;
      int held;
      int writes;
      bit delivery;

      places = $bits(dut.u_free.queue_valid);
      held   = $countones(dut.u_free.queue_valid);
      writes = int'(dut.u_free.keep_freed) + int'(dut.u_free.pop_valid);
      check(held + writes <= places,
            $sformatf("free queue overflow, %0d written with %0d of %0d places held", writes, held, places));

      // An entry written over in a full queue leaves free_count above the entries left to hand out
      check(int'(free_count) == held + int'(dut.u_free.freed_valid) + int'(dut.u_free.pop_valid)
                                + int'(dut.u_free.list_count) + ENTRIES - int'(dut.u_free.never_used),
            $sformatf("free entry lost, free count %0d against %0d held, %0d listed, %0d never used",
                      free_count, held, dut.u_free.list_count, ENTRIES - int'(dut.u_free.never_used)));

      if (free_watch) begin
        delivery = dut.head_read || dut.ready_read || dut.walk_read || dut.tail_move;
        if (int'(dut.reserve) > free_max_reserve) free_max_reserve = int'(dut.reserve);
        if (int'(dut.free_pending) > free_max_pending) free_max_pending = int'(dut.free_pending);
        free_deliveries   += int'(delivery);
        free_five_waiting += int'(delivery && (dut.free_pending >= 4'd5));
        free_six_waiting  += int'(delivery && (dut.free_pending >= 4'd6));
        free_spills       += int'(dut.spill);
        free_pops         += int'(dut.pop_issue);
      end
    end
  end

  // ---------------------------------------------------------------- main
  string test_name;
  int    seed;

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    trace_hash = 64'hcbf29ce484222325;
    pops_total = 0;
    accepts_total = 0;
    scan_en = 1'b0;
    if ($test$plusargs("ungated")) scan_en = 1'b1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";

    reset_bank();
    if (test_name == "all" || test_name == "ready_stream")  begin test_ready_stream();     reset_bank(); end
    if (test_name == "all" || test_name == "one_slot_256")  begin test_one_slot_256();     reset_bank(); end
    if (test_name == "all" || test_name == "slots_128")     begin test_128_slots();        reset_bank(); end
    if (test_name == "all" || test_name == "fill_drain")    begin test_fill_drain_refill(); reset_bank(); end
    if (test_name == "all" || test_name == "offsets")       begin test_offsets();          reset_bank(); end
    if (test_name == "all" || test_name == "latency")       begin test_latency();          reset_bank(); end
    if (test_name == "all" || test_name == "case1")         begin test_case1();            reset_bank(); end
    if (test_name == "all" || test_name == "case3")         begin test_case3();            reset_bank(); end
    if (test_name == "all" || test_name == "release_rate")  begin test_release_rate();     reset_bank(); end
    if (test_name == "all" || test_name == "random")        begin test_random(20000);      reset_bank(); end
    if (test_name == "all" || test_name == "free_bound")    begin test_free_bound(); end

    $display("COVER case3=%0d", cover_case3);
    $display("COVER held_write=%0d held_bypass=%0d case1=%0d fast_take=%0d scan_take=%0d spill=%0d pop=%0d tail_move=%0d two_wakes=%0d",
             cover_held_write, cover_held_bypass, cover_case1, cover_fast_take, cover_scan_take,
             cover_spill, cover_pop, cover_tail_move, cover_two_wakes);
    $display("TRACE %016x", trace_hash);
    if (checks == 0) begin
      $display("ERROR no check ran");
      errors++;
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end
    else begin
      $display("0 passed, 1 failed");
      $fatal(1, "bank testbench failed");
    end
    $finish;
  end

endmodule
