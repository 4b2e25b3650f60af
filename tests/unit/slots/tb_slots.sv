// =============================================================================
// tb_slots.sv : self-checking unit testbench of the slot bits and scan
// =============================================================================

module tb_slots;

  import cxs_pkg::*;

  localparam int GROUPS     = SLOTS / 8;
  localparam int MAX_REPORT = 30;

  // ---------------------------------------------------------------- clock and DUT
  logic clk = 1'b0;
  always #500 clk = ~clk;

  logic              rst;
  logic [1:0]        wake_valid;
  logic [SLOT_W-1:0] wake_slot [2];
  logic [1:0]        wake_gen;
  logic              push_valid;
  logic [SLOT_W-1:0] push_slot;
  logic              push_gen;
  logic              take_valid;
  logic [SLOT_W-1:0] take_slot;
  logic              take_gen;
  logic [SLOT_W-1:0] lookup_slot;
  logic              lookup_seen;
  logic              lookup_last_gen;
  logic [1:0]        lookup_stack;
  logic [1:0]        lookup_woken;
  logic [1:0]        wake_hits_stack;
  logic              cand_valid;
  logic [SLOT_W-1:0] cand_slot;
  logic              cand_gen;
  logic              scan_busy;

  cxs_bank_slots dut (
    .clk             (clk),
    .rst             (rst),
    .wake_valid      (wake_valid),
    .wake_slot       (wake_slot),
    .wake_gen        (wake_gen),
    .push_valid      (push_valid),
    .push_slot       (push_slot),
    .push_gen        (push_gen),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .take_gen        (take_gen),
    .lookup_slot     (lookup_slot),
    .lookup_seen     (lookup_seen),
    .lookup_last_gen (lookup_last_gen),
    .lookup_stack    (lookup_stack),
    .lookup_woken    (lookup_woken),
    .wake_hits_stack (wake_hits_stack),
    .cand_valid      (cand_valid),
    .cand_slot       (cand_slot),
    .cand_gen        (cand_gen),
    .scan_busy       (scan_busy)
  );

  // ---------------------------------------------------------------- reference model
  bit [SLOTS-1:0]  model_stack [2];
  bit [SLOTS-1:0]  model_woken [2];
  bit [SLOTS-1:0]  model_seen;
  bit [SLOTS-1:0]  model_last_gen;
  bit [SLOTS-1:0]  model_gen_known;
  bit [GROUPS-1:0] model_group_any;
  bit              model_choice_valid;
  int              model_choice;
  bit              model_cand_valid;
  int              model_cand_group;

  bit              previous_take_valid;
  int              previous_take_slot;
  bit              previous_take_gen;

  int  cycle;
  int  errors;
  int  checks;
  bit  checking;

  // ---------------------------------------------------------------- coverage counts
  int cover_candidates;
  int cover_scan_takes;
  int cover_fast_takes;
  int cover_two_wakes;
  int cover_idle_returns;
  int cover_wraps;
  int cover_resets;

  // ---------------------------------------------------------------- reporting
  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORT) begin
      $display("SLOTS FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // ---------------------------------------------------------------- model functions
  function automatic bit group_live(int group);
    return (|model_woken[0][group*8 +: 8]) || (|model_woken[1][group*8 +: 8]);
  endfunction

  function automatic bit any_woken();
    return (|model_woken[0]) || (|model_woken[1]);
  endfunction

  function automatic bit model_busy();
    return (|model_group_any) || model_choice_valid || model_cand_valid;
  endfunction

  function automatic int round_robin(bit [GROUPS-1:0] set, int last);
    for (int step = 1; step <= GROUPS; step++) begin
      if (set[(last + step) % GROUPS]) begin
        return (last + step) % GROUPS;
      end
    end
    return last;
  endfunction

  // ---------------------------------------------------------------- model clock edge
  // Called just after the rising edge, while the inputs still hold the values
  // of the cycle that ended.
  task automatic model_clock();
    bit [SLOTS-1:0]  stack_next [2];
    bit [SLOTS-1:0]  woken_next [2];
    bit [GROUPS-1:0] group_next;
    bit              was_busy;
    int              slot;
    int              gen;

    was_busy = model_busy();
    previous_take_valid = take_valid === 1'b1;
    previous_take_slot  = int'(take_slot);
    previous_take_gen   = take_gen;

    if (rst) begin
      model_stack        = '{default: '0};
      model_woken        = '{default: '0};
      model_seen         = '0;
      model_group_any    = '0;
      model_choice_valid = 1'b0;
      model_choice       = 0;
      model_cand_valid   = 1'b0;
      cover_resets++;
      return;
    end

    // scan registers, from this cycle's state
    model_cand_valid = model_choice_valid && group_live(model_choice) && !take_valid;
    model_cand_group = model_choice;
    if (|model_group_any) begin
      if (round_robin(model_group_any, model_choice) < model_choice && model_choice_valid) begin
        cover_wraps++;
      end
      model_choice = round_robin(model_group_any, model_choice);
    end
    model_choice_valid = |model_group_any;

    // slot bits
    stack_next = model_stack;
    woken_next = model_woken;
    for (int port = 0; port < 2; port++) begin
      if (wake_valid[port]) begin
        slot = int'(wake_slot[port]);
        gen  = int'(wake_gen[port]);
        model_last_gen[slot]  = 1'(gen);
        model_gen_known[slot] = 1'b1;
        model_seen[slot]      = 1'b1;
        if (model_stack[gen][slot]) begin
          woken_next[gen][slot] = 1'b1;
        end
      end
    end
    if (push_valid) begin
      stack_next[push_gen][push_slot] = 1'b1;
    end
    if (take_valid) begin
      stack_next[take_gen][take_slot] = 1'b0;
      woken_next[take_gen][take_slot] = 1'b0;
    end
    model_stack = stack_next;
    model_woken = woken_next;

    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = group_live(group);
    end
    model_group_any = group_next;

    if (was_busy && !model_busy()) begin
      cover_idle_returns++;
    end
  endtask

  // ---------------------------------------------------------------- output checks
  task automatic check_outputs();
    int slot;

    check(scan_busy === model_busy(),
          $sformatf("scan_busy %b, expected %b (groups %08x, choice %0d valid %b, candidate %b)",
                    scan_busy, model_busy(), model_group_any, model_choice, model_choice_valid, model_cand_valid));
    check(cand_valid === model_cand_valid,
          $sformatf("cand_valid %b, expected %b (candidate group %0d, live %b)",
                    cand_valid, model_cand_valid, model_cand_group, group_live(model_cand_group)));

    if (cand_valid === 1'b1) begin
      cover_candidates++;
      slot = int'(cand_slot);
      if ($isunknown({cand_slot, cand_gen})) begin
        fail($sformatf("candidate unknown (%b, %b)", cand_slot, cand_gen));
      end
      else begin
        if (model_cand_valid) begin
          check(slot / 8 == model_cand_group,
                $sformatf("candidate slot %0d gen %0d in group %0d, expected group %0d",
                          slot, cand_gen, slot / 8, model_cand_group));
        end
        check(model_woken[cand_gen][slot],
              $sformatf("candidate slot %0d gen %0d is not woken", slot, cand_gen));
        check(!(previous_take_valid && previous_take_slot == slot && previous_take_gen == cand_gen),
              $sformatf("candidate slot %0d gen %0d was taken in the cycle before", slot, cand_gen));
      end
    end

    for (int port = 0; port < 2; port++) begin
      check(wake_hits_stack[port] === (wake_valid[port] && model_stack[wake_gen[port]][wake_slot[port]]),
            $sformatf("wake_hits_stack[%0d] %b for slot %0d gen %0d, stack %b",
                      port, wake_hits_stack[port], wake_slot[port], wake_gen[port],
                      model_stack[wake_gen[port]][wake_slot[port]]));
    end

    // every slot through the lookup port
    for (int s = 0; s < SLOTS; s++) begin
      lookup_slot = SLOT_W'(s);
      #1;
      checks++;
      if (lookup_seen !== model_seen[s]
          || lookup_stack !== {model_stack[1][s], model_stack[0][s]}
          || lookup_woken !== {model_woken[1][s], model_woken[0][s]}
          || (model_gen_known[s] && lookup_last_gen !== model_last_gen[s])) begin
        fail($sformatf("slot %0d: seen %b stack %b woken %b last_gen %b, expected %b %b%b %b%b %s",
                       s, lookup_seen, lookup_stack, lookup_woken, lookup_last_gen,
                       model_seen[s], model_stack[1][s], model_stack[0][s], model_woken[1][s], model_woken[0][s],
                       model_gen_known[s] ? (model_last_gen[s] ? "1" : "0") : "x"));
      end
    end
  endtask

  // ---------------------------------------------------------------- stimulus
  task automatic idle();
    wake_valid   = '0;
    wake_slot[0] = '0;
    wake_slot[1] = '0;
    wake_gen     = '0;
    push_valid   = 1'b0;
    push_slot    = '0;
    push_gen     = 1'b0;
    take_valid   = 1'b0;
    take_slot    = '0;
    take_gen     = 1'b0;
  endtask

  task automatic wake(int port, int slot, int gen);
    wake_valid[port] = 1'b1;
    wake_slot[port]  = SLOT_W'(slot);
    wake_gen[port]   = 1'(gen);
  endtask

  task automatic push(int slot, int gen);
    push_valid = 1'b1;
    push_slot  = SLOT_W'(slot);
    push_gen   = 1'(gen);
  endtask

  task automatic take(int slot, int gen);
    take_valid = 1'b1;
    take_slot  = SLOT_W'(slot);
    take_gen   = 1'(gen);
  endtask

  // Checks the cycle whose inputs are driven, then moves to the next cycle and
  // returns one step after its rising edge with every input idle.
  task automatic tick();
    #1;
    if (checking) begin
      check_outputs();
    end
    if (wake_valid == 2'b11) begin
      cover_two_wakes++;
    end
    @(posedge clk);
    model_clock();
    checking = 1'b1;
    cycle++;
    #1;
    idle();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic reset_slots(int count);
    rst = 1'b1;
    ticks(count);
    rst = 1'b0;
  endtask

  task automatic wait_candidate(int limit);
    for (int i = 0; i < limit && cand_valid !== 1'b1; i++) begin
      tick();
    end
  endtask

  task automatic expect_candidate(int slot, int gen, string where);
    check(cand_valid === 1'b1 && int'(cand_slot) == slot && cand_gen == 1'(gen),
          $sformatf("%s: candidate %b slot %0d gen %b, expected slot %0d gen %0d",
                    where, cand_valid, cand_slot, cand_gen, slot, gen));
  endtask

  task automatic expect_group(int group, string where);
    check(cand_valid === 1'b1 && int'(cand_slot) / 8 == group,
          $sformatf("%s: candidate %b in group %0d, expected group %0d",
                    where, cand_valid, int'(cand_slot) / 8, group));
  endtask

  // Take the candidate shown in this cycle
  task automatic take_candidate();
    take(int'(cand_slot), int'(cand_gen));
    cover_scan_takes++;
    tick();
  endtask

  task automatic drain(int limit);
    for (int i = 0; i < limit && (model_busy() || any_woken()); i++) begin
      if (cand_valid === 1'b1) begin
        take_candidate();
      end
      else begin
        tick();
      end
    end
    check(!model_busy() && !any_woken(), "drain: scan still busy");
  endtask

  // ---------------------------------------------------------------- directed cases
  // Group 5 is served, the scan goes idle, then groups 3 and 7 wake together.
  task automatic test_idle_then_two_groups();
    int wake_cycle;

    push(42, 0);
    tick();
    wake(0, 42, 0);
    tick();
    wait_candidate(8);
    expect_candidate(42, 0, "group 5");
    take_candidate();

    ticks(10);
    check(scan_busy === 1'b0, "idle: scan_busy still set");

    push(27, 0);
    tick();
    push(58, 1);
    tick();
    ticks(3);
    wake(0, 27, 0);
    wake(1, 58, 1);
    wake_cycle = cycle;
    tick();
    wait_candidate(8);
    check(cycle - wake_cycle == 3,
          $sformatf("first candidate %0d cycles after the wakeups, expected 3", cycle - wake_cycle));
    expect_candidate(58, 1, "groups 3 and 7 after group 5");
    take_candidate();
    check(cand_valid === 1'b0, "candidate in the cycle after a take");
    wait_candidate(8);
    expect_candidate(27, 0, "group 3 after group 7");
    take_candidate();
    drain(20);
  endtask

  // A group holding only generation 1 woken stacks, beside a gen 0 stack that is not woken
  task automatic test_generation_one();
    push(97, 1);
    tick();
    push(101, 1);
    tick();
    push(99, 0);
    tick();
    wake(0, 97, 1);
    wake(1, 101, 1);
    tick();
    wake(0, 99, 1);
    tick();
    wait_candidate(8);
    expect_group(12, "generation 1 group");
    check(cand_gen === 1'b1, "generation 1 group: candidate not of generation 1");
    take_candidate();
    tick();
    expect_group(12, "second generation 1 stack");
    check(cand_gen === 1'b1, "second generation 1 stack: candidate not of generation 1");
    take_candidate();
    ticks(6);
    check(cand_valid === 1'b0 && scan_busy === 1'b0, "group with no woken stack still scanned");
    check(model_stack[0][99] && !model_woken[0][99], "slot 99 gen 0 should stay set and not woken");

    wake(1, 99, 0);
    tick();
    wait_candidate(8);
    expect_candidate(99, 0, "slot 99 gen 0 after its wakeup");
    take_candidate();
    drain(20);
  endtask

  // The take empties the chosen group, and the choice is still valid one cycle later
  task automatic test_take_empties_group();
    push(163, 0);
    tick();
    wake(0, 163, 0);
    tick();
    wait_candidate(8);
    expect_candidate(163, 0, "group 20");
    take_candidate();
    check(model_choice_valid && model_choice == 20 && !group_live(20),
          "group 20 emptied: choice not held one cycle after the take");
    check(cand_valid === 1'b0, "candidate in the cycle of the emptied group");
    tick();
    check(cand_valid === 1'b0, "candidate for the emptied group 20");
    tick();
    check(cand_valid === 1'b0 && scan_busy === 1'b0, "emptied group 20: scan still busy");

    // any take clears the third register
    push(170, 0);
    tick();
    push(171, 1);
    tick();
    wake(0, 170, 0);
    tick();
    wait_candidate(8);
    expect_candidate(170, 0, "group 21");
    push(200, 0);
    tick();
    wake(0, 200, 0);
    take(200, 0);
    cover_fast_takes++;
    tick();
    check(cand_valid === 1'b0, "candidate in the cycle after a take of another stack");
    check(!model_woken[0][200] && !model_stack[0][200], "take lost to a wakeup of the same stack");
    tick();
    expect_candidate(170, 0, "group 21 after the other take");
    take_candidate();
    drain(20);
  endtask

  // A woken stack keeps its mark under wakeups of the other generation
  task automatic test_other_generation();
    push(201, 0);
    tick();
    wake(0, 201, 0);
    tick();
    wake(1, 201, 1);
    tick();
    wake(0, 201, 1);
    wake(1, 9, 0);
    tick();
    check(model_woken[0][201] && model_last_gen[201], "slot 201: gen 0 mark lost or last_gen not 1");
    wait_candidate(8);
    expect_candidate(201, 0, "slot 201 gen 0");
    take_candidate();
    drain(20);
  endtask

  // The round-robin wraps from group 31 to the lowest set group
  task automatic test_wrap();
    push(245, 1);
    tick();
    wake(0, 245, 1);
    tick();
    wait_candidate(8);
    expect_candidate(245, 1, "group 30");
    take_candidate();
    ticks(4);
    push(250, 0);
    tick();
    push(17, 1);
    tick();
    wake(0, 17, 1);
    wake(1, 250, 0);
    tick();
    wait_candidate(8);
    expect_candidate(250, 0, "group 31 after group 30");
    take_candidate();
    wait_candidate(8);
    expect_candidate(17, 1, "group 2 after group 31");
    take_candidate();
    drain(20);
  endtask

  // Reset keeps last_gen and clears the rest
  task automatic test_reset();
    push(60, 1);
    tick();
    wake(0, 60, 1);
    wake(1, 61, 0);
    tick();
    ticks(2);
    reset_slots(2);
    check(model_gen_known[60] && model_last_gen[60] && model_gen_known[61] && !model_last_gen[61]
          && !model_seen[60] && !model_stack[1][60], "reset: model state unexpected");
    ticks(3);
  endtask

  // ---------------------------------------------------------------- random phase
  int pool [6];
  int walker_wait;

  function automatic int pick_slot();
    if ($urandom_range(0, 9) == 0) begin
      return $urandom_range(0, SLOTS - 1);
    end
    return pool[$urandom_range(0, 5)] * 8 + $urandom_range(0, 7);
  endfunction

  // A stack that is set, or a random slot when none was found in a few tries
  task automatic pick_stack(output int slot, output int gen);
    for (int i = 0; i < 8; i++) begin
      slot = pick_slot();
      gen  = $urandom_range(0, 1);
      if (model_stack[gen][slot]) begin
        return;
      end
    end
  endtask

  task automatic random_cycle(int mode);
    int  percent_wake;
    int  percent_push;
    int  slot;
    int  gen;
    int  other;
    bit  taken;

    // modes: 0 fill, 1 drain, 2 idle
    percent_wake = mode == 0 ? 35 : (mode == 1 ? 10 : 0);
    percent_push = mode == 0 ? 50 : 0;

    // wakeups, never both on one slot
    other = -1;
    for (int port = 0; port < 2; port++) begin
      if ($urandom_range(1, 100) <= percent_wake) begin
        pick_stack(slot, gen);
        if (slot != other) begin
          wake(port, slot, gen);
          other = slot;
        end
      end
    end

    // take: candidate, fast path or any woken stack, when the walker is free
    taken = 1'b0;
    if (walker_wait > 0) begin
      walker_wait--;
    end
    else if (mode != 2) begin
      if (cand_valid === 1'b1 && $urandom_range(0, 3) != 0) begin
        take(int'(cand_slot), int'(cand_gen));
        cover_scan_takes++;
        taken = 1'b1;
      end
      else begin
        for (int port = 0; port < 2 && !taken; port++) begin
          if (wake_valid[port] && model_stack[wake_gen[port]][wake_slot[port]] && $urandom_range(0, 1)) begin
            take(int'(wake_slot[port]), int'(wake_gen[port]));
            cover_fast_takes++;
            taken = 1'b1;
          end
        end
        if (!taken && $urandom_range(0, 4) == 0) begin
          for (int i = 0; i < 8 && !taken; i++) begin
            slot = pick_slot();
            gen  = $urandom_range(0, 1);
            if (model_woken[gen][slot]) begin
              take(slot, gen);
              taken = 1'b1;
            end
          end
        end
      end
      if (taken) begin
        walker_wait = mode == 0 ? $urandom_range(0, 8) : $urandom_range(0, 1);
      end
    end

    // push, only where the bank would commit one
    if ($urandom_range(1, 100) <= percent_push) begin
      slot = pick_slot();
      gen  = $urandom_range(0, 1);
      if (!model_woken[gen][slot]
          && !(wake_valid[0] && int'(wake_slot[0]) == slot && wake_gen[0] == 1'(gen))
          && !(wake_valid[1] && int'(wake_slot[1]) == slot && wake_gen[1] == 1'(gen))
          && !(take_valid && int'(take_slot) == slot && take_gen == 1'(gen))) begin
        push(slot, gen);
      end
    end

    tick();
  endtask

  task automatic test_random(int length);
    int start;
    int reset_at;
    int mode;
    int mode_left;

    for (int i = 0; i < 6; i++) begin
      pool[i] = $urandom_range(0, GROUPS - 1);
    end
    pool[5] = GROUPS - 1;
    walker_wait = 0;
    start = cycle;
    reset_at = start + $urandom_range(length / 4, 3 * length / 4);
    mode = 0;
    mode_left = $urandom_range(20, 150);

    while (cycle - start < length) begin
      if (cycle == reset_at) begin
        reset_slots($urandom_range(1, 3));
      end
      random_cycle(mode);
      mode_left--;
      if (mode == 1 && !any_woken() && !model_busy()) begin
        mode_left = 0;
      end
      if (mode_left <= 0) begin
        mode = (mode + 1) % 3;
        mode_left = mode == 0 ? $urandom_range(20, 150) : (mode == 1 ? 200 : $urandom_range(2, 12));
        if (mode == 0 && $urandom_range(0, 3) == 0) begin
          pool[$urandom_range(0, 5)] = $urandom_range(0, GROUPS - 1);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- main
  int seed;
  int length;

  initial begin
    errors   = 0;
    checks   = 0;
    cycle    = 0;
    checking = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", length)) length = 4000;
    void'($urandom(seed));
    idle();
    lookup_slot = '0;

    #1;
    reset_slots(3);
    test_idle_then_two_groups();
    test_generation_one();
    test_take_empties_group();
    test_other_generation();
    test_wrap();
    test_reset();
    test_random(length);

    $display("COVER candidates=%0d scan_takes=%0d fast_takes=%0d two_wakes=%0d idle_returns=%0d wraps=%0d resets=%0d",
             cover_candidates, cover_scan_takes, cover_fast_takes,
             cover_two_wakes, cover_idle_returns, cover_wraps, cover_resets);
    check(cover_scan_takes > 50 && cover_fast_takes > 20 && cover_two_wakes > 50
          && cover_idle_returns > 5 && cover_wraps > 10, "random phase too thin, see COVER");
    $display("seed %0d, %0d cycles, %0d checks, %0d errors", seed, cycle, checks, errors);
    if (errors != 0) begin
      $display("SLOTS FAIL %0d errors", errors);
      $fatal(1, "slots testbench failed");
    end
    $display("SLOTS PASS");
    $finish;
  end

endmodule
