// =============================================================================
// tb_scoreboard.sv : scoreboard unit testbench with a reference model
// =============================================================================

module tb_scoreboard;

  // ---------------------------------------------------------------- clock and ports
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        comp0_valid = 1'b0;
  logic        comp0_ready;
  logic [31:0] comp0_data = '0;
  logic        comp1_valid = 1'b0;
  logic        comp1_ready;
  logic [31:0] comp1_data = '0;
  logic        arm_valid = 1'b0;
  logic        arm_ready;
  logic [7:0]  arm_slot = '0;
  logic        arm_gen = 1'b0;
  logic [4:0]  arm_coll = '0;
  logic [15:0] arm_count = '0;
  logic        wake0_valid;
  logic [7:0]  wake0_slot;
  logic        wake0_gen;
  logic        wake1_valid;
  logic [7:0]  wake1_slot;
  logic        wake1_gen;
  logic        err_rearm;
  logic        err_coll;
  logic        err_over;
  logic        err_gen;
  logic [1:0]  evt_comp;
  logic [1:0]  evt_wake;

  always #5 clk = ~clk;

  cxs_scoreboard dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .comp0_valid (comp0_valid),
    .comp0_ready (comp0_ready),
    .comp0_data  (comp0_data),
    .comp1_valid (comp1_valid),
    .comp1_ready (comp1_ready),
    .comp1_data  (comp1_data),
    .arm_valid   (arm_valid),
    .arm_ready   (arm_ready),
    .arm_slot    (arm_slot),
    .arm_gen     (arm_gen),
    .arm_coll    (arm_coll),
    .arm_count   (arm_count),
    .wake0_valid (wake0_valid),
    .wake0_slot  (wake0_slot),
    .wake0_gen   (wake0_gen),
    .wake1_valid (wake1_valid),
    .wake1_slot  (wake1_slot),
    .wake1_gen   (wake1_gen),
    .err_rearm   (err_rearm),
    .err_coll    (err_coll),
    .err_over    (err_over),
    .err_gen     (err_gen),
    .evt_comp    (evt_comp),
    .evt_wake    (evt_wake)
  );

  // ---------------------------------------------------------------- reference model
  typedef struct {
    bit valid;
    bit gen;
    bit armed;
    int expected;
    int arrived;
    int early;
    int coll;
  } slot_t;

  typedef struct packed {
    bit        is_arm;
    bit [7:0]  slot;
    bit        gen;
    bit [4:0]  coll;
    bit [15:0] count;
  } event_t;

  slot_t  slots [256];
  event_t queue0 [$];
  event_t queue1 [$];
  event_t queue2 [$];
  int     errors = 0;
  int     cycle = 0;

  // Expected outputs by cycle, two cycles after dispatch
  bit       exp_wake     [4][2];
  int       exp_slot     [4][2];
  bit       exp_gen      [4][2];
  bit [3:0] exp_err      [4];
  int       exp_evt_comp [4];

  // Coverage counters
  int n_wake = 0;
  int n_merge = 0;
  int n_forward = 0;
  int n_rearm = 0;
  int n_coll = 0;
  int n_over = 0;
  int n_gen = 0;
  int n_early = 0;
  int n_first = 0;
  int n_arm_wait = 0;
  int n_saturate = 0;
  int arm_held = 0;

  function automatic int saturate(int value);
    if (value > 65535) begin
      n_saturate++;
      return 65535;
    end
    return value;
  endfunction

  // Applies one event and returns {wake, rearm, coll, over, gen}
  function automatic bit [4:0] apply(event_t e);
    bit wake = 0;
    bit [3:0] err = '0;
    bit done;
    done = slots[e.slot].armed && slots[e.slot].arrived >= slots[e.slot].expected;
    if (!e.is_arm) begin
      if (!slots[e.slot].valid) begin
        n_first++;
        slots[e.slot].valid = 1;
        slots[e.slot].gen = !e.gen;
        slots[e.slot].armed = 0;
        slots[e.slot].arrived = 0;
        slots[e.slot].early = saturate(e.count);
      end
      else if (e.gen == slots[e.slot].gen && slots[e.slot].armed && !done) begin
        if (e.coll != slots[e.slot].coll) begin
          err[2] = 1;
        end
        else begin
          int sum = slots[e.slot].arrived + e.count;
          slots[e.slot].arrived = saturate(sum);
          if (sum > slots[e.slot].expected) err[1] = 1;
          if (sum >= slots[e.slot].expected) wake = 1;
        end
      end
      else if (e.gen == slots[e.slot].gen) begin
        err[1] = 1;
      end
      else begin
        int sum = slots[e.slot].early + e.count;
        n_early++;
        slots[e.slot].early = saturate(sum);
        if (sum > 65535) err[1] = 1;
      end
    end
    else begin
      if (slots[e.slot].valid && slots[e.slot].armed && !done) begin
        err[3] = 1;
      end
      else if (slots[e.slot].valid && e.gen == slots[e.slot].gen) begin
        err[0] = 1;
      end
      else begin
        slots[e.slot].arrived = slots[e.slot].valid ? slots[e.slot].early : 0;
        slots[e.slot].early = 0;
        slots[e.slot].valid = 1;
        slots[e.slot].gen = e.gen;
        slots[e.slot].armed = 1;
        slots[e.slot].expected = e.count;
        slots[e.slot].coll = e.coll;
        if (slots[e.slot].arrived >= e.count) wake = 1;
        if (slots[e.slot].arrived > e.count) err[1] = 1;
      end
    end
    return {wake, err};
  endfunction

  task automatic model_reset();
    foreach (slots[s]) begin
      slots[s].valid = 0;
    end
    queue0.delete();
    queue1.delete();
    queue2.delete();
    for (int k = 0; k < 4; k++) begin
      exp_wake[k][0] = 0;
      exp_wake[k][1] = 0;
      exp_err[k] = '0;
      exp_evt_comp[k] = 0;
    end
  endtask

  // ---------------------------------------------------------------- checker
  // Runs at the falling edge: compares this cycle's outputs, then applies
  // the requests that the dispatcher grants in this cycle.
  task automatic check_and_dispatch();
    int now = cycle % 4;
    int later = (cycle + 2) % 4;
    bit [3:0] err_seen;
    bit [4:0] result;
    bit [1:0] wake_seen;
    int       slot_seen [2];
    bit       gen_seen [2];

    wake_seen = {wake1_valid, wake0_valid};
    slot_seen[0] = wake0_slot;
    slot_seen[1] = wake1_slot;
    gen_seen[0] = wake0_gen;
    gen_seen[1] = wake1_gen;
    err_seen = {err_rearm, err_coll, err_over, err_gen};

    for (int r = 0; r < 2; r++) begin
      if (wake_seen[r] != exp_wake[now][r]) begin
        $display("ERROR cycle %0d: wake%0d valid %0d, expected %0d", cycle, r, wake_seen[r], exp_wake[now][r]);
        errors++;
      end
      else if (wake_seen[r] && (slot_seen[r] != exp_slot[now][r] || gen_seen[r] != exp_gen[now][r])) begin
        $display("ERROR cycle %0d: wake%0d (%0d, %0d), expected (%0d, %0d)", cycle, r, slot_seen[r], gen_seen[r], exp_slot[now][r], exp_gen[now][r]);
        errors++;
      end
    end
    if (err_seen != exp_err[now]) begin
      $display("ERROR cycle %0d: error pulses %b, expected %b", cycle, err_seen, exp_err[now]);
      errors++;
    end
    if (evt_comp != 2'(exp_evt_comp[now])) begin
      $display("ERROR cycle %0d: evt_comp %0d, expected %0d", cycle, evt_comp, exp_evt_comp[now]);
      errors++;
    end
    if (evt_wake != wake_seen) begin
      $display("ERROR cycle %0d: evt_wake %0d", cycle, evt_wake);
      errors++;
    end
    n_wake += int'(wake_seen[0]) + int'(wake_seen[1]);
    n_rearm += int'(err_seen[3]);
    n_coll += int'(err_seen[2]);
    n_over += int'(err_seen[1]);
    n_gen += int'(err_seen[0]);

    exp_wake[later][0] = 0;
    exp_wake[later][1] = 0;
    exp_err[later] = '0;
    if (rst) begin
      arm_held = 0;
      return;
    end

    // An arm at the head of its queue loses at most one cycle
    if (dut.head_valid[2] && !dut.head_pop[2]) begin
      arm_held++;
    end
    else begin
      arm_held = 0;
    end
    if (arm_held > 1) begin
      $display("ERROR cycle %0d: arm held back for %0d cycles", cycle, arm_held);
      errors++;
    end

    // A pair for one slot goes port 0 first
    if (dut.same_slot && dut.head_pop[1] && !dut.head_pop[0]) begin
      $display("ERROR cycle %0d: port 1 taken before port 0 for one slot", cycle);
      errors++;
    end

    if (dut.merge && dut.head_pop[0]) begin
      n_merge++;
    end
    if (dut.arm_wait && dut.head_pop[2]) begin
      n_arm_wait++;
    end
    if (dut.g_update[0].u_update.forward_hit && dut.g_update[0].u_update.update_valid) begin
      n_forward++;
    end
    if (dut.g_update[1].u_update.forward_hit && dut.g_update[1].u_update.update_valid) begin
      n_forward++;
    end

    // Each queue head serves at most one register file, and a merge pops both
    for (int r = 0; r < 2; r++) begin
      for (int q = 0; q < 3; q++) begin
        bit     granted;
        bit     empty;
        event_t e;
        case (q)
          0: granted = dut.grant0[r];
          1: granted = dut.grant1[r];
          default: granted = dut.grant_arm[r];
        endcase
        case (q)
          0: empty = (queue0.size() == 0);
          1: empty = (queue1.size() == 0);
          default: empty = (queue2.size() == 0);
        endcase
        if (granted && empty) begin
          $display("ERROR cycle %0d: queue %0d granted while empty", cycle, q);
          errors++;
        end
        else if (granted) begin
          case (q)
            0: e = queue0.pop_front();
            1: e = queue1.pop_front();
            default: e = queue2.pop_front();
          endcase
          if (int'(e.slot[0]) != r) begin
            $display("ERROR cycle %0d: slot %0d sent to register file %0d", cycle, e.slot, r);
            errors++;
          end
          result = apply(e);
          exp_err[later] |= result[3:0];
          if (result[4]) begin
            if (exp_wake[later][r]) begin
              $display("ERROR cycle %0d: two wakeups from register file %0d", cycle, r);
              errors++;
            end
            exp_wake[later][r] = 1;
            exp_slot[later][r] = int'(e.slot);
            exp_gen[later][r] = e.gen;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- stimulus tasks
  int slot_range = 8;
  int count_max = 3;
  int load = 50;

  function automatic logic [31:0] completion(int s, bit g, int c, int n);
    logic [31:0] word;
    word = '0;
    word[7:0] = 8'(s);
    word[8] = g;
    word[13:9] = 5'(c);
    word[15:14] = 2'($urandom_range(0, 3));
    word[31:16] = 16'(n);
    return word;
  endfunction

  // Drives the inputs for the next edge and records what will be accepted there
  task automatic record_accepts();
    int later = (cycle + 1) % 4;
    int accepted = 0;
    // One event bit per port
    event_t e;
    if (comp0_valid && comp0_ready) begin
      e.is_arm = 0;
      e.slot = comp0_data[7:0];
      e.gen = comp0_data[8];
      e.coll = comp0_data[13:9];
      e.count = comp0_data[31:16];
      queue0.push_back(e);
      accepted += 1;
    end
    if (comp1_valid && comp1_ready) begin
      e.is_arm = 0;
      e.slot = comp1_data[7:0];
      e.gen = comp1_data[8];
      e.coll = comp1_data[13:9];
      e.count = comp1_data[31:16];
      queue1.push_back(e);
      accepted += 2;
    end
    if (arm_valid && arm_ready) begin
      e.is_arm = 1;
      e.slot = arm_slot;
      e.gen = arm_gen;
      e.coll = arm_coll;
      e.count = arm_count;
      queue2.push_back(e);
    end
    exp_evt_comp[later] = accepted;
  endtask

  // Records what the next edge accepts, then moves to the next falling edge
  task automatic tick();
    record_accepts();
    cycle++;
    @(negedge clk);
    if (rst && (comp0_ready || comp1_ready || arm_ready)) begin
      $display("ERROR cycle %0d: ready during reset", cycle);
      errors++;
    end
    check_and_dispatch();
  endtask

  task automatic idle_inputs();
    comp0_valid = 0;
    comp1_valid = 0;
    arm_valid = 0;
  endtask

  task automatic run_idle(int n);
    idle_inputs();
    repeat (n) begin
      tick();
    end
  endtask

  task automatic random_inputs();
    int s;
    bit g;
    // Completions mostly follow the current use, some are early, stale or wrong
    if (!comp0_valid || comp0_ready) begin
      comp0_valid = ($urandom_range(0, 99) < load);
      s = $urandom_range(0, slot_range - 1);
      g = ($urandom_range(0, 9) < 8) ? slots[s].gen : !slots[s].gen;
      comp0_data = completion(s, g, ($urandom_range(0, 19) == 0) ? 1 : 0, ($urandom_range(0, 199) == 0) ? 65530 : $urandom_range(0, count_max));
    end
    if (!comp1_valid || comp1_ready) begin
      comp1_valid = ($urandom_range(0, 99) < load);
      s = $urandom_range(0, slot_range - 1);
      g = ($urandom_range(0, 9) < 8) ? slots[s].gen : !slots[s].gen;
      comp1_data = completion(s, g, ($urandom_range(0, 19) == 0) ? 1 : 0, $urandom_range(0, count_max));
      if ($urandom_range(0, 3) == 0 && comp0_valid) begin
        comp1_data = completion(int'(comp0_data[7:0]), comp0_data[8], int'(comp0_data[13:9]), $urandom_range(0, count_max));
      end
    end
    if (!arm_valid || arm_ready) begin
      arm_valid = ($urandom_range(0, 99) < load / 3);
      s = $urandom_range(0, slot_range - 1);
      arm_slot = 8'(s);
      arm_gen = ($urandom_range(0, 9) < 8) ? !slots[s].gen : slots[s].gen;
      arm_coll = ($urandom_range(0, 19) == 0) ? 5'd1 : 5'd0;
      arm_count = 16'($urandom_range(0, 4));
    end
  endtask

  // ---------------------------------------------------------------- directed cases
  task automatic arm(int s, bit g, int c, int e);
    bit taken;
    idle_inputs();
    arm_valid = 1;
    arm_slot = 8'(s);
    arm_gen = g;
    arm_coll = 5'(c);
    arm_count = 16'(e);
    do begin
      taken = arm_ready;
      tick();
    end while (!taken);
    run_idle(4);
  endtask

  // Sends completions in one cycle and returns the cycle count to the wakeup of slot s
  task automatic complete(bit use0, logic [31:0] data0, bit use1, logic [31:0] data1, int s, output int seen);
    int start;
    idle_inputs();
    comp0_valid = use0;
    comp0_data = data0;
    comp1_valid = use1;
    comp1_data = data1;
    start = cycle;
    seen = -1;
    tick();
    idle_inputs();
    for (int k = 0; k < 6; k++) begin
      if (seen < 0 && ((wake0_valid && wake0_slot == 8'(s)) || (wake1_valid && wake1_slot == 8'(s)))) begin
        seen = cycle - start;
      end
      tick();
    end
  endtask

  task automatic expect_latency(string name, int seen, int bound);
    if (seen != bound) begin
      $display("ERROR %s: wakeup %0d cycles after the handshake, expected %0d", name, seen, bound);
      errors++;
    end
  endtask

  task automatic directed();
    int seen;

    // Completion to an armed slot: handshake at cycle 0, broadcast at cycle 3
    arm(10, 1, 3, 1);
    complete(1, completion(10, 1, 3, 1), 0, '0, 10, seen);
    expect_latency("port 0", seen, 3);
    arm(11, 1, 3, 2);
    complete(0, '0, 1, completion(11, 1, 3, 2), 11, seen);
    expect_latency("port 1", seen, 3);

    // Both ports finish one slot in one cycle: one update, same bound
    arm(20, 0, 4, 5);
    complete(1, completion(20, 0, 4, 2), 1, completion(20, 0, 4, 3), 20, seen);
    expect_latency("merged pair", seen, 3);
    if (n_merge == 0) begin
      $display("ERROR merged pair was not merged");
      errors++;
    end

    // Both ports, two slots in different register files
    arm(22, 0, 4, 1);
    arm(23, 0, 4, 1);
    complete(1, completion(22, 0, 4, 1), 1, completion(23, 0, 4, 1), 23, seen);
    expect_latency("two files", seen, 3);

    // Back-to-back completions to one slot take the forwarded counts
    arm(30, 1, 0, 3);
    idle_inputs();
    comp0_valid = 1;
    comp0_data = completion(30, 1, 0, 1);
    repeat (3) begin
      tick();
    end
    run_idle(6);

    // Early completions before the arm, on a fresh slot and on a reused slot
    complete(1, completion(40, 0, 2, 2), 0, '0, 40, seen);
    arm(40, 0, 2, 2);
    arm(40, 0, 2, 2);
    arm(40, 1, 2, 3);
    arm(40, 1, 2, 3);
    complete(0, '0, 1, completion(40, 0, 2, 1), 40, seen);

    // An arm that finds its count reached, in the same cycle as a completion
    // that finishes a slot in the other register file
    arm(51, 1, 0, 1);
    complete(1, completion(50, 1, 0, 1), 0, '0, 50, seen);
    idle_inputs();
    arm_valid = 1;
    arm_slot = 8'd50;
    arm_gen = 1;
    arm_coll = 5'd0;
    arm_count = 16'd1;
    comp1_valid = 1;
    comp1_data = completion(51, 1, 0, 1);
    tick();
    run_idle(6);

    // Pairs with a zero count: port 0 is applied first, so only a zero on
    // port 1 after port 0 finished the use is an over-count
    arm(70, 0, 1, 2);
    complete(1, completion(70, 0, 1, 1), 0, '0, 70, seen);
    complete(1, completion(70, 0, 1, 0), 1, completion(70, 0, 1, 1), 70, seen);
    expect_latency("pair 0 then 1", seen, 3);
    arm(72, 0, 1, 2);
    complete(1, completion(72, 0, 1, 1), 0, '0, 72, seen);
    complete(1, completion(72, 0, 1, 1), 1, completion(72, 0, 1, 0), 72, seen);
    expect_latency("pair 1 then 0", seen, 3);

    // A pair for one slot with different generations is not merged
    arm(74, 1, 1, 1);
    complete(1, completion(74, 0, 1, 1), 1, completion(74, 1, 1, 1), 74, seen);

    // Collective mismatch, saturation, extra completion, early saturation
    arm(60, 0, 7, 2);
    complete(1, completion(60, 0, 6, 1), 0, '0, 60, seen);
    complete(1, completion(60, 0, 7, 65535), 0, '0, 60, seen);
    complete(1, completion(60, 0, 7, 1), 0, '0, 60, seen);
    complete(1, completion(60, 1, 7, 65535), 1, completion(60, 1, 7, 65535), 60, seen);
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    int cycles = 20000;
    void'($value$plusargs("cycles=%d", cycles));
    model_reset();
    @(negedge clk);
    run_idle(3);
    rst = 0;
    tick();

    directed();
    if (n_wake == 0 || n_forward == 0 || n_merge == 0 || n_coll == 0 || n_over == 0 || n_gen == 0 || n_rearm == 0) begin
      $display("ERROR directed cases missed a rule: wake %0d forward %0d merge %0d coll %0d over %0d gen %0d rearm %0d",
               n_wake, n_forward, n_merge, n_coll, n_over, n_gen, n_rearm);
      errors++;
    end

    // Random traffic, with load changes and one reset in the middle
    for (int k = 0; k < cycles; k++) begin
      if (k == cycles / 2) begin
        rst = 1;
        #1;
        if (comp0_ready || comp1_ready || arm_ready) begin
          $display("ERROR cycle %0d: ready stays high after reset is asserted", cycle);
          errors++;
        end
        model_reset();
        idle_inputs();
      end
      else if (k == cycles / 2 + 3) begin
        rst = 0;
      end
      else if (!rst) begin
        if (k % 2000 == 0) begin
          load = $urandom_range(20, 100);
          slot_range = ($urandom_range(0, 1) == 1) ? 4 : 64;
        end
        random_inputs();
      end
      tick();
    end
    run_idle(20);
    if (queue0.size() + queue1.size() + queue2.size() != 0) begin
      $display("ERROR queues still hold %0d, %0d, %0d requests", queue0.size(), queue1.size(), queue2.size());
      errors++;
    end

    $display("coverage: wake %0d merge %0d forward %0d first %0d early %0d arm_wait %0d saturate %0d rearm %0d coll %0d over %0d gen %0d",
             n_wake, n_merge, n_forward, n_first, n_early, n_arm_wait, n_saturate, n_rearm, n_coll, n_over, n_gen);
    if (n_arm_wait == 0 || n_first == 0 || n_early == 0 || n_saturate == 0) begin
      $display("ERROR random traffic missed a case");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_scoreboard, %0d cycles", cycle);
    end
    else begin
      $display("FAIL tb_scoreboard, %0d errors", errors);
    end
    $finish;
  end

endmodule
