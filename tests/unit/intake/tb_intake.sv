// =============================================================================
// tb_intake.sv : intake unit testbench with stream checks
// =============================================================================

module tb_intake;

  localparam int BANKS = 8;

  // ---------------------------------------------------------------- clock and ports
  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [255:0]       s_desc_tdata = '0;
  logic [31:0]        s_desc_tkeep = '0;
  logic               s_desc_tvalid = 1'b0;
  logic               s_desc_tready;
  logic               s_desc_tlast = 1'b0;
  logic               intake_enable = 1'b1;
  logic               arm_valid;
  logic               arm_ready = 1'b0;
  logic [7:0]         arm_slot;
  logic               arm_gen;
  logic [4:0]         arm_coll;
  logic [15:0]        arm_count;
  logic [125:0]       bus0_data;
  logic [125:0]       bus1_data;
  logic [BANKS-1:0]   app_valid;
  logic [BANKS-1:0]   app_sel;
  logic [BANKS-1:0]   app_ready = '0;
  logic               err_bad_type;
  logic               err_bad_keep;
  logic               evt_arm;
  logic [1:0]         evt_chunk;
  logic               evt_batch;

  always #5 clk = ~clk;

  cxs_intake #(
    .BANKS (BANKS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .s_desc_tdata  (s_desc_tdata),
    .s_desc_tkeep  (s_desc_tkeep),
    .s_desc_tvalid (s_desc_tvalid),
    .s_desc_tready (s_desc_tready),
    .s_desc_tlast  (s_desc_tlast),
    .intake_enable (intake_enable),
    .arm_valid     (arm_valid),
    .arm_ready     (arm_ready),
    .arm_slot      (arm_slot),
    .arm_gen       (arm_gen),
    .arm_coll      (arm_coll),
    .arm_count     (arm_count),
    .bus0_data     (bus0_data),
    .bus1_data     (bus1_data),
    .app_valid     (app_valid),
    .app_sel       (app_sel),
    .app_ready     (app_ready),
    .err_bad_type  (err_bad_type),
    .err_bad_keep  (err_bad_keep),
    .evt_arm       (evt_arm),
    .evt_chunk     (evt_chunk),
    .evt_batch     (evt_batch)
  );

  // ---------------------------------------------------------------- stream bookkeeping
  // Every descriptor gets a stream index. A chunk carries its index and the
  // reset epoch in its opaque bits, so each arrival can be traced back.
  localparam int MAX_ITEMS = 400000;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } beat_t;

  typedef struct packed {
    int unsigned index;
    logic [29:0] fields;
  } arm_t;

  beat_t  beats [$];
  arm_t   arms [$];
  bit     is_chunk [MAX_ITEMS];
  bit     chunk_accepted [MAX_ITEMS];
  logic [125:0] chunk_data [MAX_ITEMS];

  int unsigned next_index = 0;
  int unsigned oldest_open = 0;
  int epoch = 0;
  int errors = 0;
  int cycle = 0;

  int sent_chunks = 0;
  int sent_arms = 0;
  int sent_bad_type_beats = 0;
  int sent_bad_keep_beats = 0;
  int sent_last_beats = 0;
  int got_chunks = 0;
  int got_arms = 0;
  int seen_bad_type = 0;
  int seen_bad_keep = 0;
  int seen_evt_arm = 0;
  int seen_evt_chunk = 0;
  int seen_batch = 0;
  int bank_hits [BANKS];
  int ordered_arms = 0;
  bit arm_was_valid = 0;
  bit arm_was_taken = 0;

  int mix_chunk = 60;
  int mix_arm = 15;
  int mix_other = 25;
  int valid_rate = 80;
  int ready_rate = 50;
  int arm_rate = 50;

  function automatic logic [127:0] make_chunk(int unsigned index);
    logic [127:0] d;
    d = {$urandom, $urandom, $urandom, $urandom};
    d[127:126] = 2'b10;
    d[31:0] = index;
    d[47:32] = 16'(epoch);
    return d;
  endfunction

  // Builds one beat and records what it should produce
  task automatic make_beat(bit only_chunks);
    beat_t b;
    bit bad_type = 0;
    bit bad_keep = 0;
    b.last = ($urandom_range(0, 7) == 0);
    for (int h = 0; h < 2; h++) begin
      int pick = only_chunks ? 0 : $urandom_range(0, mix_chunk + mix_arm + mix_other - 1);
      logic [127:0] d = {$urandom, $urandom, $urandom, $urandom};
      logic [15:0] k = 16'hFFFF;
      if (pick < mix_chunk) begin
        d = make_chunk(next_index);
        is_chunk[next_index] = 1;
        chunk_accepted[next_index] = 0;
        chunk_data[next_index] = d[125:0];
        sent_chunks++;
        next_index++;
      end
      else if (pick < mix_chunk + mix_arm) begin
        arm_t a;
        d[127:126] = 2'b01;
        a.index = next_index;
        a.fields = {d[31:16], d[13:9], d[8], d[7:0]};
        arms.push_back(a);
        is_chunk[next_index] = 0;
        sent_arms++;
        next_index++;
      end
      else begin
        case ($urandom_range(0, 3))
          0: d[127:126] = 2'b00;
          1: begin
            d[127:126] = 2'b11;
            bad_type = 1;
          end
          2: k = 16'h0000;
          default: begin
            k = 16'($urandom_range(1, 65534));
            bad_keep = 1;
          end
        endcase
      end
      b.data[h*128 +: 128] = d;
      b.keep[h*16 +: 16] = k;
    end
    sent_bad_type_beats += int'(bad_type);
    sent_bad_keep_beats += int'(bad_keep);
    sent_last_beats += int'(b.last);
    beats.push_back(b);
  endtask

  // ---------------------------------------------------------------- checks at the falling edge
  task automatic check_cycle();
    int in_cycle = 0;

    if (rst) begin
      if (s_desc_tready) begin
        $display("ERROR cycle %0d: tready during reset", cycle);
        errors++;
      end
      return;
    end

    // A new arm must find every earlier chunk accepted
    if (arm_valid && (!arm_was_valid || arm_was_taken)) begin
      arm_t a;
      if (arms.size() == 0) begin
        $display("ERROR cycle %0d: unexpected arm", cycle);
        errors++;
      end
      else begin
        a = arms[0];
        if ({arm_count, arm_coll, arm_gen, arm_slot} != a.fields) begin
          $display("ERROR cycle %0d: arm fields %h, expected %h", cycle, {arm_count, arm_coll, arm_gen, arm_slot}, a.fields);
          errors++;
        end
        while (oldest_open < next_index && (!is_chunk[oldest_open] || chunk_accepted[oldest_open])) begin
          oldest_open++;
        end
        if (oldest_open < a.index) begin
          $display("ERROR cycle %0d: arm %0d passed before chunk %0d was accepted", cycle, a.index, oldest_open);
          errors++;
        end
        ordered_arms++;
      end
    end
    arm_was_valid = arm_valid;
    arm_was_taken = arm_valid && arm_ready;
    if (arm_valid && arm_ready) begin
      if (arms.size() != 0) begin
        void'(arms.pop_front());
      end
      got_arms++;
    end

    // Chunks accepted at the next edge
    for (int b = 0; b < BANKS; b++) begin
      if (app_valid[b] && !app_ready[b]) begin
        $display("ERROR cycle %0d: bank %0d offered a chunk while not ready", cycle, b);
        errors++;
      end
      if (app_valid[b] && app_ready[b]) begin
        logic [125:0] d = app_sel[b] ? bus1_data : bus0_data;
        int unsigned index = d[31:0];
        in_cycle++;
        bank_hits[b]++;
        if (int'(d[47:32]) != epoch || index >= next_index || !is_chunk[index]) begin
          $display("ERROR cycle %0d: bank %0d got an unknown chunk %h", cycle, b, d);
          errors++;
        end
        else if (chunk_accepted[index]) begin
          $display("ERROR cycle %0d: chunk %0d accepted twice", cycle, index);
          errors++;
        end
        else if (chunk_data[index] != d) begin
          $display("ERROR cycle %0d: chunk %0d corrupted", cycle, index);
          errors++;
        end
        else begin
          chunk_accepted[index] = 1;
        end
        got_chunks++;
      end
    end
    if (in_cycle > 2) begin
      $display("ERROR cycle %0d: %0d chunks in one cycle", cycle, in_cycle);
      errors++;
    end

    seen_bad_type += int'(err_bad_type);
    seen_bad_keep += int'(err_bad_keep);
    seen_evt_arm += int'(evt_arm);
    seen_evt_chunk += int'(evt_chunk);
    seen_batch += int'(evt_batch);
  endtask

  // ---------------------------------------------------------------- drivers
  bit beat_taken = 0;
  logic [BANKS-1:0] ready_only = '0;

  task automatic drive_inputs();
    // The source holds a beat until it is taken
    if (beat_taken) begin
      void'(beats.pop_front());
    end
    if (beats.size() != 0 && (s_desc_tvalid || $urandom_range(0, 99) < valid_rate)) begin
      s_desc_tvalid = 1;
      s_desc_tdata = beats[0].data;
      s_desc_tkeep = beats[0].keep;
      s_desc_tlast = beats[0].last;
    end
    else begin
      s_desc_tvalid = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      app_ready[b] = ($urandom_range(0, 99) < ready_rate);
    end
    if (ready_only != '0) begin
      app_ready = ready_only;
    end
    arm_ready = ($urandom_range(0, 99) < arm_rate);
  endtask

  // Drives the inputs for the next edge, then checks what that edge will take
  task automatic tick();
    cycle++;
    @(negedge clk);
    drive_inputs();
    #1;
    beat_taken = s_desc_tvalid && s_desc_tready;
    check_cycle();
  endtask

  task automatic run_cycles(int n);
    repeat (n) begin
      tick();
    end
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    int cycles = 20000;
    int reset_at = -1;
    int start_chunks;
    int start_cycle;
    real rate;
    void'($value$plusargs("cycles=%d", cycles));
    foreach (bank_hits[b]) begin
      bank_hits[b] = 0;
    end
    @(negedge clk);
    run_cycles(3);
    rst = 0;

    // Sustained rate: chunk-only beats, every bank ready
    ready_rate = 100;
    arm_rate = 100;
    valid_rate = 100;
    repeat (1200) begin
      make_beat(1);
    end
    run_cycles(100);
    start_chunks = got_chunks;
    start_cycle = cycle;
    foreach (bank_hits[b]) begin
      bank_hits[b] = 0;
    end
    run_cycles(1000);
    rate = real'(got_chunks - start_chunks) / real'(cycle - start_cycle);
    $display("FIGURE intake_chunks_per_cycle %0.3f", rate);
    if (rate < 1.99) begin
      $display("ERROR sustained rate %0.3f chunks per cycle", rate);
      errors++;
    end
    foreach (bank_hits[b]) begin
      if (bank_hits[b] < 249 || bank_hits[b] > 251) begin
        $display("ERROR round-robin: bank %0d got %0d of 2000 chunks", b, bank_hits[b]);
        errors++;
      end
    end
    run_cycles(400);

    // Two ready banks still give two chunks a cycle
    repeat (300) begin
      make_beat(1);
    end
    ready_rate = 0;
    start_chunks = got_chunks;
    start_cycle = cycle;
    ready_only = 8'b0010_0100;
    run_cycles(200);
    ready_only = '0;
    rate = real'(got_chunks - start_chunks) / 200.0;
    if (rate < 1.95) begin
      $display("ERROR two ready banks gave %0.3f chunks per cycle", rate);
      errors++;
    end
    ready_rate = 100;
    run_cycles(200);

    // Intake enable low holds tready low
    intake_enable = 0;
    run_cycles(3);
    repeat (20) begin
      if (s_desc_tready) begin
        $display("ERROR cycle %0d: tready with the intake disabled", cycle);
        errors++;
      end
      tick();
    end
    intake_enable = 1;

    // Random mix with back-pressure everywhere, and a reset in mid-traffic
    for (int k = 0; k < cycles; k++) begin
      if (k % 500 == 0) begin
        valid_rate = $urandom_range(30, 100);
        ready_rate = $urandom_range(10, 100);
        arm_rate = $urandom_range(10, 100);
        mix_arm = $urandom_range(0, 40);
      end
      while (beats.size() < 8) begin
        make_beat(0);
      end
      if (k >= cycles / 2 && reset_at < 0 && s_desc_tready) begin
        reset_at = k;
        rst = 1;
        #1;
        if (s_desc_tready) begin
          $display("ERROR cycle %0d: tready stays high after reset is asserted", cycle);
          errors++;
        end
      end
      if (reset_at >= 0 && k == reset_at + 3) begin
        // Whatever was in flight is dropped, so restart the bookkeeping
        rst = 0;
        epoch++;
        beats.delete();
        beat_taken = 0;
        arms.delete();
        oldest_open = next_index;
        s_desc_tvalid = 0;
        arm_was_valid = 0;
        sent_chunks = 0;
        sent_arms = 0;
        got_chunks = 0;
        got_arms = 0;
        seen_evt_arm = 0;
        seen_evt_chunk = 0;
        sent_bad_type_beats = 0;
        sent_bad_keep_beats = 0;
        sent_last_beats = 0;
        seen_bad_type = 0;
        seen_bad_keep = 0;
        seen_batch = 0;
      end
      tick();
    end

    // Drain
    ready_rate = 100;
    arm_rate = 100;
    while (beats.size() != 0) begin
      tick();
    end
    run_cycles(20);

    if (got_chunks != sent_chunks || seen_evt_chunk != sent_chunks) begin
      $display("ERROR chunks: %0d sent, %0d accepted, %0d counted", sent_chunks, got_chunks, seen_evt_chunk);
      errors++;
    end
    if (got_arms != sent_arms || seen_evt_arm != sent_arms || arms.size() != 0) begin
      $display("ERROR arms: %0d sent, %0d passed, %0d counted", sent_arms, got_arms, seen_evt_arm);
      errors++;
    end
    if (seen_bad_type != sent_bad_type_beats || seen_bad_keep != sent_bad_keep_beats || seen_batch != sent_last_beats) begin
      $display("ERROR pulses: bad type %0d of %0d, bad keep %0d of %0d, batch %0d of %0d",
               seen_bad_type, sent_bad_type_beats, seen_bad_keep, sent_bad_keep_beats, seen_batch, sent_last_beats);
      errors++;
    end
    $display("coverage: chunks %0d arms %0d ordered arms %0d bad type %0d bad keep %0d batches %0d",
             got_chunks, got_arms, ordered_arms, seen_bad_type, seen_bad_keep, seen_batch);
    if (errors == 0) begin
      $display("PASS tb_intake, %0d cycles", cycle);
    end
    else begin
      $display("FAIL tb_intake, %0d errors", errors);
    end
    $finish;
  end

endmodule
