// =============================================================================
// divot_cxs_tb.sv : self-checking top-level testbench for divot_cxs
// =============================================================================

`timescale 1ns / 1ps

module divot_cxs_tb;

  // ---------------------------------------------------------------- sizes
  localparam int  MAX_BANKS      = 16;
  localparam int  NODE_ID        = 0;
  localparam int  MAX_EVENTS     = 32768;
  localparam int  MAX_CHUNKS     = 16384;
  localparam int  NONE           = 'hFFFF;
  localparam int  MAX_ERRORS     = 20;
  localparam int  WAIT_LIMIT     = 60000;
  localparam int  FINAL_DRAIN    = 20000;
  localparam int  RING_TRIES     = 64;
  localparam int  WAKEUP_BOUND   = 9;
  localparam int  READY_EDGE     = 8;
  localparam int  RING_QUIET     = 4;
  localparam int  ACCESS_EDGE    = 3;
  localparam int  FLAG_EDGE      = 3;
  localparam int  COUNT_EDGE     = 2;
  localparam int  HISTORY        = 1024;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS    = 400000.0;

  // ---------------------------------------------------------------- event kinds
  localparam int EV_END        = 0;
  localparam int EV_BEAT       = 1;
  localparam int EV_COMP       = 2;
  localparam int EV_RING       = 3;
  localparam int EV_DRAIN      = 4;
  localparam int EV_IDLE       = 5;
  localparam int EV_CORE_RESET = 6;
  localparam int EV_RING_RESET = 7;
  localparam int EV_LANE_MODE  = 8;
  localparam int EV_WINDOW     = 9;
  localparam int EV_INPUT_MODE = 10;
  localparam int EV_QUIET      = 11;
  localparam int EV_FAIR       = 12;
  localparam int EV_CONFIG     = 13;
  localparam int EV_RELEASED   = 14;

  localparam int BEAT_BLOCKED  = 1;
  localparam int BEAT_DEADLINE = 2;
  localparam int BEAT_DEFERRED = 4;

  localparam int RESET_TRAFFIC = 1;
  localparam int RESET_DIRECT  = 2;

  localparam int RING_WRITE   = 0;
  localparam int RING_CHECK   = 1;
  localparam int RING_RAW     = 2;
  localparam int RING_PENDING = 3;
  localparam int RING_RACE    = 4;
  localparam int RING_COUNT   = 5;

  localparam int ACCEPT_MUST   = 0;
  localparam int ACCEPT_NEVER  = 1;
  localparam int ACCEPT_EITHER = 2;

  localparam int LANE_READY   = 0;
  localparam int LANE_PATTERN = 1;
  localparam int LANE_RANDOM  = 2;
  localparam int LANE_STOPPED = 3;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] WORD_REQUEST  = 2'b01;
  localparam logic [1:0] WORD_ACCEPTED = 2'b10;
  localparam logic [1:0] WORD_REFUSED  = 2'b11;

  localparam logic [7:0] LANE_PATTERN_BITS = 8'b1001_0111;

  // ---------------------------------------------------------------- ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_desc_tdata = '0;
  logic [31:0]  s_desc_tkeep = '0;
  logic         s_desc_tvalid = 1'b0;
  logic         s_desc_tready;
  logic         s_desc_tlast = 1'b0;
  logic         comp0_valid = 1'b0;
  logic         comp0_ready;
  logic [31:0]  comp0_data = '0;
  logic         comp1_valid = 1'b0;
  logic         comp1_ready;
  logic [31:0]  comp1_data = '0;
  logic [127:0] m_cmd0_tdata;
  logic         m_cmd0_tvalid;
  logic         m_cmd0_tlast;
  logic [127:0] m_cmd1_tdata;
  logic         m_cmd1_tvalid;
  logic         m_cmd1_tlast;
  logic [1:0]   lane_ready = 2'b00;
  wire          m_cmd0_tready = lane_ready[0];
  wire          m_cmd1_tready = lane_ready[1];
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in = '0;
  logic [15:0]  ring_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  divot_cxs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_desc_tdata  (s_desc_tdata),
    .s_desc_tkeep  (s_desc_tkeep),
    .s_desc_tvalid (s_desc_tvalid),
    .s_desc_tready (s_desc_tready),
    .s_desc_tlast  (s_desc_tlast),
    .comp0_valid   (comp0_valid),
    .comp0_ready   (comp0_ready),
    .comp0_data    (comp0_data),
    .comp1_valid   (comp1_valid),
    .comp1_ready   (comp1_ready),
    .comp1_data    (comp1_data),
    .m_cmd0_tdata  (m_cmd0_tdata),
    .m_cmd0_tvalid (m_cmd0_tvalid),
    .m_cmd0_tready (m_cmd0_tready),
    .m_cmd0_tlast  (m_cmd0_tlast),
    .m_cmd1_tdata  (m_cmd1_tdata),
    .m_cmd1_tvalid (m_cmd1_tvalid),
    .m_cmd1_tready (m_cmd1_tready),
    .m_cmd1_tlast  (m_cmd1_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- lane views
  wire [1:0]   lane_valid = {m_cmd1_tvalid, m_cmd0_tvalid};
  wire [1:0]   lane_last  = {m_cmd1_tlast, m_cmd0_tlast};
  wire [127:0] lane_data [2];
  assign lane_data[0] = m_cmd0_tdata;
  assign lane_data[1] = m_cmd1_tdata;

  // ---------------------------------------------------------------- case data
  logic [351:0] events [MAX_EVENTS];
  logic [63:0]  chunk_info [MAX_CHUNKS];
  int           accepted_at [MAX_EVENTS];
  int           started_at [MAX_EVENTS];
  bit           discarded [MAX_EVENTS];

  // ---------------------------------------------------------------- chunk state
  bit           posted [MAX_CHUNKS];
  bit           released [MAX_CHUNKS];
  bit           dead [MAX_CHUNKS];
  logic [115:0] payload [MAX_CHUNKS];
  int           posted_at [MAX_CHUNKS];
  int           released_at [MAX_CHUNKS];
  int           first_valid_at [MAX_CHUNKS];
  int           entry_owner [MAX_BANKS * 256];
  int           group_bank [16];
  int           chunk_count;

  // ---------------------------------------------------------------- run state
  string  test_name = "";
  int     banks = 0;
  real    period_ns = 1.111;
  int     cycle = 0;
  int     errors = 0;
  int     total_released = 0;
  int     lane_count [2];
  bit     entry_check = 1'b1;
  int     outstanding = 0;
  int     window_start = -1;
  int     window_end = -1;
  int     window_start_count = 0;
  int     window_end_count = 0;
  bit     window_open = 1'b0;
  logic [15:0] window_banks = '0;
  int     window_histogram [3];
  int     releases_now = 0;
  int     quiet_until = -1;
  int     fair_left = 0;
  logic [15:0] fair_banks = '0;
  int     fair_count [MAX_BANKS];
  bit     fair_active = 1'b0;
  bit     running = 1'b0;
  real    clk_half_ns = 0.5555;
  real    clk_rise_ns = 0.0;
  real    clk_step_ns = 0.0;
  int     comp_total = 0;
  int     comp_history [HISTORY];
  int     seed = 0;
  logic [31:0] random_state = 32'h1234_5678;

  event   monitor_done;
  event   ring_monitor_done;

  // channel state
  int     desc_queue [$];
  int     comp_queue [$];
  int     ring_queue [$];
  int     desc_current = -1;
  int     comp_current [2];
  int     desc_gap = 0;
  int     comp_gap = 0;
  int     lane_mode = LANE_READY;
  int     lane_percent = 100;
  logic [1:0] lane_mask = 2'b11;
  logic [1:0] lane_held = 2'b00;
  logic [127:0] lane_held_data [2];

  // core reset as the logic sees it
  int     core_edges = 0;
  bit     core_quiet = 1'b1;
  bit     reset_direct = 1'b0;
  bit     first_access_check = 1'b0;

  // ring state
  int     ring_cycle = 0;
  int     ring_edges = 0;
  int     ring_resets = 0;
  bit     ring_prev_reset = 1'b1;
  bit     ring_prev_data = 1'b0;
  bit     ring_prev_header = 1'b0;
  bit     ring_prev_mine = 1'b0;
  logic [15:0] ring_prev_word = '0;
  logic [15:0] ring_header_word = '0;
  int     response_count = 0;
  logic [1:0]  response_kind = '0;
  logic [15:0] response_data = '0;
  logic [15:0] last_read_value = '0;
  bit     last_read_valid = 1'b0;

  // =============================================================================
  // Tasks and functions
  // =============================================================================

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int field(int index, int lsb, int width);
    logic [351:0] word;
    word = events[index] >> lsb;
    return int'(word[31:0] & ((33'd1 << width) - 1));
  endfunction

  function automatic int kind_of(int index);
    return field(index, 320, 4);
  endfunction

  function automatic int sub_of(int index);
    return field(index, 324, 4);
  endfunction

  function automatic int param_of(int index);
    return field(index, 336, 16);
  endfunction

  function automatic bit chance(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  function automatic bit event_done(int index, bit from_start);
    if (from_start)
      return started_at[index] >= 0;
    return accepted_at[index] >= 0;
  endfunction

  function automatic void accept_event(int index);
    accepted_at[index] = cycle;
    if (kind_of(index) == EV_BEAT || kind_of(index) == EV_COMP)
      outstanding--;
  endfunction

  function automatic void check_outputs_low(string when);
    if (s_desc_tready !== 1'b0)
      fail($sformatf("s_desc_tready is %b %s", s_desc_tready, when));
    if (comp0_ready !== 1'b0)
      fail($sformatf("comp0_ready is %b %s", comp0_ready, when));
    if (comp1_ready !== 1'b0)
      fail($sformatf("comp1_ready is %b %s", comp1_ready, when));
    if (m_cmd0_tvalid !== 1'b0)
      fail($sformatf("m_cmd0_tvalid is %b %s", m_cmd0_tvalid, when));
    if (m_cmd1_tvalid !== 1'b0)
      fail($sformatf("m_cmd1_tvalid is %b %s", m_cmd1_tvalid, when));
  endfunction

  // =============================================================================
  // Clocks and watchdog
  // =============================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(RING_PERIOD_NS / 3.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // =============================================================================
  // Core monitor
  // =============================================================================

  function automatic void take_beat(int index);
    logic [127:0] word;
    logic [15:0]  keep;
    int           ident;
    for (int half = 0; half < 2; half++) begin
      word = events[index][128 * half +: 128];
      keep = events[index][256 + 16 * half +: 16];
      if (keep != 16'hFFFF || word[127:126] != 2'b10)
        continue;
      ident = int'(word[19:0]);
      if (ident >= MAX_CHUNKS || chunk_info[ident] === '1) begin
        fail($sformatf("event %0d carries chunk %0d that the chunk table lacks", index, ident));
        continue;
      end
      if (posted[ident]) begin
        fail($sformatf("chunk %0d posted twice", ident));
        continue;
      end
      posted[ident] = 1'b1;
      posted_at[ident] = cycle;
      payload[ident] = word[115:0];
    end
  endfunction

  function automatic void take_command(int lane, logic [127:0] command);
    int          ident;
    int          bank;
    int          entry;
    int          need_desc;
    int          need_comp;
    int          owner;
    logic [63:0] info;
    ident = int'(command[19:0]);
    bank = int'(command[127:124]);
    entry = int'(command[123:116]);
    if (ident >= MAX_CHUNKS || !posted[ident]) begin
      fail($sformatf("lane %0d sent %h, which was never posted", lane, command));
      return;
    end
    if (released[ident]) begin
      fail($sformatf("lane %0d sent chunk %0d again (first at cycle %0d)", lane, ident,
                     released_at[ident]));
      return;
    end
    if (dead[ident]) begin
      fail($sformatf("lane %0d sent chunk %0d that a core reset had discarded", lane, ident));
      return;
    end
    if (command[115:0] !== payload[ident])
      fail($sformatf("lane %0d chunk %0d payload %h, posted %h", lane, ident,
                     command[115:0], payload[ident]));
    if (bank >= banks)
      fail($sformatf("lane %0d chunk %0d names bank %0d", lane, ident, bank));

    // release only after the events that complete its use
    info = chunk_info[ident];
    need_desc = int'(info[15:0]);
    need_comp = int'(info[31:16]);
    if (info[32])
      fail($sformatf("lane %0d sent chunk %0d whose use is never done", lane, ident));
    else begin
      if (accepted_at[need_desc] < 0 || accepted_at[need_desc] >= cycle)
        fail($sformatf("lane %0d sent chunk %0d before event %0d was accepted", lane, ident,
                       need_desc));
      if (need_comp != NONE && (accepted_at[need_comp] < 0 || accepted_at[need_comp] >= cycle))
        fail($sformatf("lane %0d sent chunk %0d before completion event %0d was accepted",
                       lane, ident, need_comp));
    end

    // every chunk of a marked group leaves from one bank
    if (info[35]) begin
      if (group_bank[int'(info[39:36])] < 0)
        group_bank[int'(info[39:36])] = bank;
      else if (group_bank[int'(info[39:36])] != bank)
        fail($sformatf("lane %0d sent chunk %0d from bank %0d, its group left from bank %0d",
                       lane, ident, bank, group_bank[int'(info[39:36])]));
    end

    // an entry is never shared by two chunks held at once
    if (entry_check && bank < banks) begin
      owner = entry_owner[bank * 256 + entry];
      if (owner >= 0 && posted_at[ident] < posted_at[owner])
        fail($sformatf("bank %0d entry %0d held chunks %0d and %0d at once", bank, entry,
                       owner, ident));
      entry_owner[bank * 256 + entry] = ident;
    end

    released[ident] = 1'b1;
    released_at[ident] = cycle;
    lane_count[lane]++;
    total_released++;
    releases_now++;

    // round-robin reaches every bank within the marked releases
    if (fair_left > 0) begin
      fair_banks[bank] = 1'b1;
      fair_count[bank]++;
      fair_left--;
      if (fair_left == 0 && fair_banks != 16'((1 << banks) - 1))
        fail($sformatf("banks %b granted in a round-robin window, every bank holds work",
                       fair_banks));
    end
    if (window_open)
      window_banks[bank] = 1'b1;
  endfunction

  // In a window marked even, both lanes take a command every cycle and every
  // bank holds more ready chunks of one priority than the window takes. Each
  // bank refills faster than its round-robin share, so no bank may get two
  // grants ahead of another. Checked once per cycle, because the order of the
  // two grants of one cycle is free.
  function automatic void check_fair_spread();
    int most;
    int least;
    if (!fair_active)
      return;
    most = 0;
    least = NONE;
    for (int bank = 0; bank < banks; bank++) begin
      if (fair_count[bank] > most)
        most = fair_count[bank];
      if (fair_count[bank] < least)
        least = fair_count[bank];
    end
    if (most - least > 1) begin
      fail($sformatf("round-robin window: a bank has %0d grants while another has %0d",
                     most, least));
      fair_active = 1'b0;
    end
    if (fair_left == 0)
      fair_active = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (clk_rise_ns > 0.0)
      clk_step_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;

    // reset state of the core logic at this edge
    if (!rst_n)
      core_edges = 0;
    else if (core_edges < 1000)
      core_edges++;
    core_quiet = !rst_n || core_edges <= (reset_direct ? 1 : 2);
    if (cycle > 2 && core_quiet)
      check_outputs_low("while the core is in reset");
    if (first_access_check && core_edges == READY_EDGE) begin
      first_access_check = 1'b0;
      if (s_desc_tready !== 1'b1)
        fail($sformatf("s_desc_tready still low %0d edges after the core reset", READY_EDGE));
      if (comp0_ready !== 1'b1)
        fail($sformatf("comp0_ready still low %0d edges after the core reset", READY_EDGE));
      if (comp1_ready !== 1'b1)
        fail($sformatf("comp1_ready still low %0d edges after the core reset", READY_EDGE));
    end

    // intake
    if (s_desc_tvalid && s_desc_tready === 1'b1) begin
      if (desc_current < 0)
        fail("intake took a beat that was not offered");
      else begin
        if ((sub_of(desc_current) & BEAT_BLOCKED) != 0
            && cycle - started_at[desc_current] <= param_of(desc_current))
          fail($sformatf("beat %0d accepted after %0d cycles, expected blocked for %0d",
                         desc_current, cycle - started_at[desc_current],
                         param_of(desc_current)));
        accept_event(desc_current);
        take_beat(desc_current);
        desc_current = -1;
      end
    end

    // a beat with a deadline must not wait longer
    if (desc_current >= 0 && (sub_of(desc_current) & BEAT_DEADLINE) != 0
        && cycle - started_at[desc_current] == param_of(desc_current) + 1)
      fail($sformatf("beat %0d still waits %0d cycles after it was offered", desc_current,
                     param_of(desc_current) + 1));

    // completions
    if (comp0_valid && comp0_ready === 1'b1) begin
      accept_event(comp_current[0]);
      comp_current[0] = -1;
      comp_total++;
    end
    if (comp1_valid && comp1_ready === 1'b1) begin
      accept_event(comp_current[1]);
      comp_current[1] = -1;
      comp_total++;
    end
    comp_history[cycle % HISTORY] = comp_total;

    // command lanes
    releases_now = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (core_quiet) begin
        lane_held[lane] = 1'b0;
        continue;
      end
      if (lane_held[lane]) begin
        if (lane_valid[lane] !== 1'b1)
          fail($sformatf("lane %0d dropped tvalid before its transfer", lane));
        else if (lane_data[lane] !== lane_held_data[lane])
          fail($sformatf("lane %0d changed tdata before its transfer", lane));
      end
      if (lane_valid[lane] === 1'b1) begin
        int ident;
        ident = int'(lane_data[lane][19:0]);
        if (ident < MAX_CHUNKS && posted[ident] && first_valid_at[ident] < 0)
          first_valid_at[ident] = cycle;
        if (lane_last[lane] !== lane_data[lane][113])
          fail($sformatf("lane %0d tlast %b, command bit 113 is %b", lane, lane_last[lane],
                         lane_data[lane][113]));
        if (quiet_until >= cycle)
          fail($sformatf("lane %0d offers a command while release is disabled", lane));
        if (lane_ready[lane])
          take_command(lane, lane_data[lane]);
      end
      lane_held[lane] = lane_valid[lane] === 1'b1 && !lane_ready[lane];
      lane_held_data[lane] = lane_data[lane];
    end
    if (window_open)
      window_histogram[releases_now]++;
    check_fair_spread();

    -> monitor_done;
  end

  // =============================================================================
  // Core drivers
  // =============================================================================

  function automatic bit lane_mode_ready(int lane);
    if (!lane_mask[lane])
      return 1'b1;
    case (lane_mode)
      LANE_PATTERN: return LANE_PATTERN_BITS[(cycle + 3 * lane) % 8];
      LANE_RANDOM:  return chance(lane_percent);
      LANE_STOPPED: return 1'b0;
      default:      return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    int first;
    int port;

    // intake beat, held until taken
    if (running && desc_current < 0 && desc_queue.size() > 0 && !chance(desc_gap)) begin
      desc_current = desc_queue.pop_front();
      started_at[desc_current] = cycle;
    end
    s_desc_tvalid = desc_current >= 0;
    if (desc_current >= 0) begin
      s_desc_tdata = events[desc_current][255:0];
      s_desc_tkeep = events[desc_current][287:256];
      s_desc_tlast = events[desc_current][328];
    end else begin
      s_desc_tdata = {8{random_state}};
      s_desc_tkeep = random_state;
      s_desc_tlast = random_state[3];
    end

    // completions in file order, two at once only on different ports
    if (running && comp_current[0] < 0 && comp_current[1] < 0 && comp_queue.size() > 0
        && !chance(comp_gap)) begin
      first = comp_queue.pop_front();
      port = sub_of(first) & 1;
      comp_current[port] = first;
      started_at[first] = cycle;
      if (comp_queue.size() > 0 && (sub_of(comp_queue[0]) & 1) != port
          && (sub_of(comp_queue[0]) & 2) == 0) begin
        comp_current[1 - port] = comp_queue.pop_front();
        started_at[comp_current[1 - port]] = cycle;
      end
    end
    comp0_valid = comp_current[0] >= 0;
    comp1_valid = comp_current[1] >= 0;
    comp0_data = comp_current[0] >= 0 ? events[comp_current[0]][31:0] : random_state;
    comp1_data = comp_current[1] >= 0 ? events[comp_current[1]][31:0] : ~random_state;

    // lane readiness
    for (int lane = 0; lane < 2; lane++)
      lane_ready[lane] = lane_mode_ready(lane);
  end

  // =============================================================================
  // Ring monitor
  // =============================================================================

  always @(posedge ring_clk) begin
    bit in_reset;
    bit is_data;
    ring_cycle++;
    if (!ring_rst_n)
      ring_edges = 0;
    else if (ring_edges < 1000)
      ring_edges++;
    in_reset = !ring_rst_n || ring_edges <= RING_QUIET;

    // ring_out holds what the node made of the previous word
    if (ring_cycle > 2) begin
      if (ring_prev_reset || !ring_rst_n) begin
        if (ring_out !== 16'h0000)
          fail($sformatf("ring_out %h while the ring domain is in reset", ring_out));
      end else if (ring_prev_data && ring_prev_mine) begin
        response_data = ring_out;
        response_count++;
        if (ring_header_word[13:12] == OP_WRITE && ring_out !== ring_prev_word)
          fail($sformatf("write data %h echoed as %h", ring_prev_word, ring_out));
        if (ring_header_word[13:12] == OP_RESERVED && ring_out !== ring_prev_word)
          fail($sformatf("data %h of a reserved request came out as %h", ring_prev_word,
                         ring_out));
      end else if (ring_prev_header && ring_prev_word[11:8] == NODE_ID[3:0]) begin
        response_kind = ring_out[15:14];
        if (ring_out[13:0] !== ring_prev_word[13:0] || ring_out[15] !== 1'b1)
          fail($sformatf("request %h answered with %h", ring_prev_word, ring_out));
      end else if (ring_out !== ring_prev_word)
        fail($sformatf("ring word %h came out as %h", ring_prev_word, ring_out));
    end

    // classify the word the node takes at this edge
    is_data = !in_reset && ring_prev_header && !ring_prev_reset;
    ring_prev_mine = is_data && ring_prev_word[11:8] == NODE_ID[3:0];
    if (ring_prev_mine)
      ring_header_word = ring_prev_word;
    ring_prev_header = !in_reset && !is_data && ring_in[15:14] == WORD_REQUEST;
    ring_prev_data = is_data;
    ring_prev_word = ring_in;
    ring_prev_reset = in_reset;
    -> ring_monitor_done;
  end

  // =============================================================================
  // Ring driver
  // =============================================================================

  // One request frame sent from a falling edge. Returns the answer kind, or
  // idle when the frame passed without an answer.
  task automatic ring_request(input logic [1:0] op, input logic [3:0] node,
                              input logic [7:0] addr, input logic [15:0] data,
                              output logic [1:0] kind, output logic [15:0] answer,
                              output bit aborted);
    int count;
    int resets;
    count = response_count;
    resets = ring_resets;
    ring_in = {WORD_REQUEST, op, node, addr};
    @(negedge ring_clk);
    ring_in = data;
    @(negedge ring_clk);
    ring_in = '0;
    @(ring_monitor_done);
    aborted = ring_resets != resets;
    if (response_count != count) begin
      kind = response_kind;
      answer = response_data;
    end else begin
      kind = 2'b00;
      answer = '0;
    end
  endtask

  // The clk edge at which a request sent from this falling ring_clk edge reaches
  // the registers, counted from the ring_clk edge that takes its data word.
  function automatic int access_edge();
    real data_ns;
    data_ns = $realtime + 1.5 * RING_PERIOD_NS;
    return cycle + int'($floor((data_ns - clk_rise_ns) / clk_step_ns)) + ACCESS_EDGE;
  endfunction

  // Request sent from this falling edge, with its access edge planned ahead and
  // then counted out on the clocks.
  task automatic timed_request(input logic [1:0] op, input logic [7:0] addr,
                               input logic [15:0] data, output logic [1:0] kind,
                               output logic [15:0] answer, output bit aborted,
                               output int planned);
    int counted;
    counted = -1;
    planned = access_edge();
    fork
      begin
        repeat (2) @(posedge ring_clk);
        repeat (ACCESS_EDGE) @(monitor_done);
        counted = cycle;
      end
    join_none
    ring_request(op, NODE_ID[3:0], addr, data, kind, answer, aborted);
    while (counted < 0)
      @(monitor_done);
    if (!aborted && kind == WORD_ACCEPTED && counted != planned)
      fail($sformatf("ring access planned for clk edge %0d came at edge %0d", planned, counted));
  endtask

  task automatic ring_pause(int cycles);
    repeat (cycles) @(negedge ring_clk);
    while (!ring_rst_n || ring_edges < RING_QUIET)
      @(negedge ring_clk);
  endtask

  task automatic register_write(input logic [7:0] addr, input logic [15:0] data);
    logic [1:0]  kind;
    logic [15:0] answer;
    bit          aborted;
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      ring_request(OP_WRITE, NODE_ID[3:0], addr, data, kind, answer, aborted);
      if (aborted || kind == WORD_ACCEPTED)
        return;
      ring_pause(2);
    end
    fail($sformatf("ring write of %h to register %h never accepted", data, addr));
  endtask

  task automatic register_read(input logic [7:0] addr, output logic [15:0] value,
                               output bit ok);
    logic [1:0]  kind;
    logic [15:0] answer;
    bit          aborted;
    ok = 1'b0;
    value = '0;
    for (int attempt = 0; attempt <= RING_TRIES; attempt++) begin
      if (attempt == RING_TRIES) begin
        fail($sformatf("ring read of register %h never accepted", addr));
        return;
      end
      ring_request(OP_READ, NODE_ID[3:0], addr, 16'h0000, kind, answer, aborted);
      if (aborted)
        return;
      if (kind == WORD_ACCEPTED) begin
        if (last_read_valid && answer !== last_read_value)
          fail($sformatf("read answered %h, the previous read gave %h", answer,
                         last_read_value));
        last_read_valid = 1'b0;
        break;
      end
      ring_pause(2);
    end
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      ring_pause(1);
      ring_request(OP_FETCH, NODE_ID[3:0], 8'h00, 16'h0000, kind, answer, aborted);
      if (aborted)
        return;
      if (kind == WORD_ACCEPTED) begin
        value = answer;
        last_read_value = answer;
        last_read_valid = 1'b1;
        ok = 1'b1;
        return;
      end
    end
    fail($sformatf("fetch of register %h never accepted", addr));
  endtask

  // The cases are generated for one bank count, which must be the design's.
  task automatic check_config(int index);
    logic [15:0] value;
    bit          ok;
    banks = param_of(index);
    wait_ring_ready();
    register_read(8'h00, value, ok);
    if (ok && int'(value[15:12]) != banks) begin
      fail($sformatf("cases are generated for %0d banks, the design has %0d: run model/gen_cases.py",
                     banks, value[15:12]));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_ring_ready();
    do
      @(negedge ring_clk);
    while (!ring_rst_n || ring_edges < RING_QUIET);
  endtask

  task automatic run_ring(int index);
    logic [15:0] data;
    logic [15:0] mask;
    logic [7:0]  addr;
    logic [1:0]  op;
    logic [3:0]  node;
    int          accept;
    int          source;
    logic [15:0] value;
    logic [15:0] expected;
    logic [1:0]  kind;
    bit          ok;
    bit          aborted;
    data = events[index][15:0];
    mask = events[index][31:16];
    addr = events[index][39:32];
    op = events[index][41:40];
    node = events[index][45:42];
    accept = int'(events[index][47:46]);
    source = int'(events[index][51:48]);
    case (sub_of(index))
      RING_WRITE: register_write(addr, data);
      RING_CHECK: begin
        register_read(addr, value, ok);
        expected = source == 1 ? 16'(lane_count[0]) : source == 2 ? 16'(lane_count[1]) : data;
        if (ok && (value & mask) !== (expected & mask))
          fail($sformatf("register %h reads %h, expected %h (event %0d)", addr, value,
                         expected, index));
      end
      RING_RAW: begin
        ring_request(op, node, addr, data, kind, value, aborted);
        if (!aborted) begin
          if (accept == ACCEPT_MUST && kind != WORD_ACCEPTED)
            fail($sformatf("ring request %h answered %b, expected accepted (event %0d)",
                           {WORD_REQUEST, op, node, addr}, kind, index));
          if (accept == ACCEPT_NEVER && kind == WORD_ACCEPTED)
            fail($sformatf("ring request %h accepted, expected refused (event %0d)",
                           {WORD_REQUEST, op, node, addr}, index));
          if (node == NODE_ID[3:0] && kind == 2'b00)
            fail($sformatf("ring request %h got no answer", {WORD_REQUEST, op, node, addr}));
          if (kind == WORD_ACCEPTED && op == OP_FETCH && mask != 0) begin
            if ((value & mask) !== (data & mask))
              fail($sformatf("fetch gave %h, expected %h (event %0d)", value, data, index));
          end
          if (kind == WORD_ACCEPTED && op == OP_FETCH) begin
            last_read_value = value;
            last_read_valid = 1'b1;
          end
          if (kind == WORD_ACCEPTED && op == OP_READ)
            last_read_valid = 1'b0;
        end
      end
      RING_PENDING: begin
        for (int attempt = 0; attempt <= RING_TRIES; attempt++) begin
          if (attempt == RING_TRIES) begin
            fail("ring request for the pending test never accepted");
            return;
          end
          ring_request(op, NODE_ID[3:0], addr, data, kind, value, aborted);
          if (aborted)
            return;
          if (kind == WORD_ACCEPTED)
            break;
          ring_pause(2);
        end
        if (op == OP_READ)
          last_read_valid = 1'b0;
        @(negedge ring_clk);
        ring_request(OP_READ, NODE_ID[3:0], 8'h00, 16'h0000, kind, value, aborted);
        if (!aborted && kind != WORD_REFUSED)
          fail($sformatf("request while another is pending answered %b", kind));
      end
      RING_RACE: register_race(index, addr, data);
      RING_COUNT: counter_read(index, addr, mask);
      default: fail($sformatf("event %0d has an unknown ring request", index));
    endcase
  endtask

  // A write whose access edge meets the flag of a beat taken `offset` cycles
  // later. The beat is held back from the intake until its planned edge.
  task automatic register_race(int index, logic [7:0] addr, logic [15:0] data);
    int          beat;
    int          offset;
    int          planned;
    int          take;
    logic [1:0]  kind;
    logic [15:0] answer;
    bit          aborted;
    beat = int'(events[index][79:64]);
    offset = int'($signed(events[index][87:80]));
    planned = access_edge();
    take = planned + offset - FLAG_EDGE;
    if (take <= cycle + 1 || desc_current >= 0 || desc_queue.size() > 0) begin
      fail($sformatf("race of event %0d cannot be placed (beat edge %0d at cycle %0d)", index,
                     take, cycle));
      return;
    end
    fork
      begin
        while (cycle < take - 1)
          @(monitor_done);
        outstanding++;
        started_at[beat] = cycle;
        desc_queue.push_front(beat);
      end
    join_none
    timed_request(OP_WRITE, addr, data, kind, answer, aborted, planned);
    if (!aborted && kind != WORD_ACCEPTED)
      fail($sformatf("race write of event %0d answered %b", index, kind));
    while (accepted_at[beat] < 0)
      @(monitor_done);
    if (accepted_at[beat] != take)
      fail($sformatf("race beat %0d taken at edge %0d, planned %0d", beat, accepted_at[beat],
                     take));
  endtask

  // A counter read while completions stream in. The register must return its
  // value from just before or just after the update at the access edge.
  task automatic counter_read(int index, logic [7:0] addr, logic [15:0] mask);
    int          planned;
    int          earlier;
    int          later;
    logic [1:0]  kind;
    logic [15:0] answer;
    logic [15:0] value;
    bit          aborted;
    bit          ok;
    planned = -1;
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      timed_request(OP_READ, addr, 16'h0000, kind, answer, aborted, planned);
      if (aborted)
        return;
      if (kind == WORD_ACCEPTED)
        break;
      planned = -1;
      ring_pause(2);
    end
    if (planned < 0) begin
      fail($sformatf("counter read of event %0d never accepted", index));
      return;
    end
    last_read_valid = 1'b0;
    value = '0;
    ok = 1'b0;
    for (int attempt = 0; attempt < RING_TRIES && !ok; attempt++) begin
      ring_pause(1);
      ring_request(OP_FETCH, NODE_ID[3:0], 8'h00, 16'h0000, kind, answer, aborted);
      if (aborted)
        return;
      if (kind == WORD_ACCEPTED) begin
        value = answer;
        last_read_value = answer;
        last_read_valid = 1'b1;
        ok = 1'b1;
      end
    end
    if (!ok) begin
      fail($sformatf("fetch of event %0d never accepted", index));
      return;
    end
    earlier = comp_history[(planned - 1 - COUNT_EDGE) % HISTORY];
    later = comp_history[(planned - COUNT_EDGE) % HISTORY];
    if (earlier == later)
      fail($sformatf("counter read of event %0d at edge %0d met no update", index, planned));
    if ((value & mask) !== (16'(earlier) & mask) && (value & mask) !== (16'(later) & mask))
      fail($sformatf("counter %h read %h at edge %0d, it held %h before and %h after", addr,
                     value, planned, 16'(earlier), 16'(later)));
  endtask

  initial begin : ring_driver
    int index;
    forever begin
      @(negedge ring_clk);
      if (ring_queue.size() > 0 && ring_rst_n && ring_edges >= RING_QUIET) begin
        index = ring_queue.pop_front();
        started_at[index] = cycle;
        run_ring(index);
        accepted_at[index] = cycle;
      end
    end
  end

  // =============================================================================
  // Sequencer
  // =============================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(monitor_done);
  endtask

  task automatic wait_condition(int index);
    int after;
    int delay;
    bit from_start;
    int waited;
    int mark;
    after = field(index, 288, 16);
    delay = field(index, 304, 16);
    from_start = events[index][329];
    waited = 0;
    if (after == NONE) begin
      wait_cycles(delay);
      return;
    end
    forever begin
      if (discarded[after])
        return;
      mark = from_start ? started_at[after] : accepted_at[after];
      if (mark >= 0 && cycle >= mark + delay)
        return;
      @(monitor_done);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("event %0d still waits for event %0d", index, after));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic barrier(int index);
    int waited;
    waited = 0;
    while (outstanding > 0) begin
      @(monitor_done);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("event %0d: %0d intake or completion transfers never taken", index,
                       outstanding));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic bit chunk_due(int ident);
    logic [63:0] info;
    int          need_comp;
    if (!posted[ident] || released[ident] || dead[ident])
      return 1'b0;
    info = chunk_info[ident];
    if (info[32])
      return 1'b0;
    need_comp = int'(info[31:16]);
    if (accepted_at[int'(info[15:0])] < 0)
      return 1'b0;
    return need_comp == NONE || accepted_at[need_comp] >= 0;
  endfunction

  task automatic drain(int index, int limit);
    int start;
    int due;
    int shown;
    barrier(index);
    start = cycle;
    forever begin
      due = 0;
      for (int ident = 0; ident < chunk_count; ident++)
        due += chunk_due(ident);
      if (due == 0)
        return;
      if (cycle - start > limit) begin
        shown = 0;
        for (int ident = 0; ident < chunk_count && shown < 8; ident++)
          if (chunk_due(ident)) begin
            shown++;
            fail($sformatf("chunk %0d (posted cycle %0d, needs events %0d and %0d) never released",
                           ident, posted_at[ident], chunk_info[ident][15:0],
                           chunk_info[ident][31:16]));
          end
        fail($sformatf("drain at event %0d: %0d chunks due and not released", index, due));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic core_reset(int index);
    int hold;
    bit direct;
    hold = param_of(index);
    direct = (sub_of(index) & RESET_DIRECT) != 0;
    while (!rst_n || core_edges < READY_EDGE)
      @(monitor_done);

    // A pulse in test mode uses the shift period, because the reset paths are
    // untimed at speed.
    if (direct) begin
      clk_half_ns = TEST_PERIOD_NS / 2.0;
      repeat (2) @(monitor_done);
      @(negedge clk);
      test_mode = 1'b1;
      reset_direct = 1'b1;
    end
    @(posedge clk);
    #0.1;
    if ((sub_of(index) & RESET_TRAFFIC) != 0 && !(s_desc_tvalid && comp0_valid && comp1_valid))
      fail($sformatf("core reset found an input port without traffic (%b %b %b) %0d %0d", s_desc_tvalid, comp0_valid, comp1_valid, desc_queue.size(), comp_queue.size()));
    rst_n = 1'b0;
    #0.05;
    check_outputs_low("just after the core reset asserted");

    // the stream up to here is lost, later events go in after the reset
    foreach (desc_queue[position]) begin
      discarded[desc_queue[position]] = 1'b1;
      outstanding--;
    end
    foreach (comp_queue[position]) begin
      discarded[comp_queue[position]] = 1'b1;
      outstanding--;
    end
    desc_queue.delete();
    comp_queue.delete();
    if (desc_current >= 0) begin
      discarded[desc_current] = 1'b1;
      outstanding--;
      desc_current = -1;
    end
    for (int port = 0; port < 2; port++)
      if (comp_current[port] >= 0) begin
        discarded[comp_current[port]] = 1'b1;
        outstanding--;
        comp_current[port] = -1;
      end
    for (int ident = 0; ident < chunk_count; ident++)
      if (posted[ident] && !released[ident])
        dead[ident] = 1'b1;
    foreach (entry_owner[position])
      entry_owner[position] = -1;
    lane_held = 2'b00;
    lane_count[0] = 0;
    lane_count[1] = 0;
    comp_total = 0;
    last_read_valid = 1'b0;
    first_access_check = 1'b1;
    accepted_at[index] = cycle;
    if (direct) begin
      repeat (hold) @(negedge clk);
      rst_n = 1'b1;

      // leave test mode once the synchronizer that the pulse set has cleared
      repeat (ACCESS_EDGE) @(negedge clk);
      test_mode = 1'b0;
      reset_direct = 1'b0;
      clk_half_ns = period_ns / 2.0;
      return;
    end
    fork
      begin
        repeat (hold) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic ring_reset(int index);
    int hold;
    hold = param_of(index);
    while (!ring_rst_n || ring_edges < RING_QUIET)
      @(ring_monitor_done);
    @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1'b0;
    ring_resets++;
    #0.05;
    if (ring_out !== 16'h0000)
      fail($sformatf("ring_out %h just after the ring reset asserted", ring_out));
    last_read_valid = 1'b0;
    accepted_at[index] = cycle;
    fork
      begin
        repeat (hold) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic window_mark(int index);
    wait_condition(index);
    if (sub_of(index) == 0) begin
      window_start = cycle;
      window_start_count = total_released;
      window_open = 1'b1;
    end else begin
      window_end = cycle;
      window_end_count = total_released;
      window_open = 1'b0;
    end
    accepted_at[index] = cycle;
  endtask

  task automatic dispatch(int index);
    int kind;
    kind = kind_of(index);
    case (kind)
      EV_BEAT: begin
        if ((sub_of(index) & BEAT_DEFERRED) == 0) begin
          outstanding++;
          desc_queue.push_back(index);
        end
      end
      EV_COMP: begin
        outstanding++;
        comp_queue.push_back(index);
      end
      EV_RING: begin
        if (sub_of(index) == RING_CHECK)
          barrier(index);
        ring_queue.push_back(index);
        if (!events[index][330])
          while (accepted_at[index] < 0)
            @(monitor_done);
      end
      EV_DRAIN: begin
        drain(index, param_of(index));
        accepted_at[index] = cycle;
      end
      EV_IDLE: begin
        wait_cycles(param_of(index));
        accepted_at[index] = cycle;
      end
      EV_CORE_RESET: core_reset(index);
      EV_RING_RESET: ring_reset(index);
      EV_LANE_MODE: begin
        lane_mode = sub_of(index);
        lane_percent = param_of(index);
        lane_mask = events[index][1:0];
        if (lane_mode != LANE_READY)
          entry_check = 1'b0;
        accepted_at[index] = cycle;
      end
      EV_INPUT_MODE: begin
        if (sub_of(index) == 0)
          desc_gap = param_of(index);
        else
          comp_gap = param_of(index);
        accepted_at[index] = cycle;
      end
      EV_CONFIG: begin
        check_config(index);
        accepted_at[index] = cycle;
      end
      EV_FAIR: begin
        fair_left = param_of(index);
        fair_banks = '0;
        foreach (fair_count[bank])
          fair_count[bank] = 0;
        fair_active = fair_left > 0 && sub_of(index) == 1;
        accepted_at[index] = cycle;
      end
      EV_RELEASED: begin
        while (accepted_at[index] < 0) begin
          for (int ident = param_of(index); ident < param_of(index) + field(index, 0, 16); ident++)
            if (released[ident] && accepted_at[index] < 0)
              accepted_at[index] = released_at[ident];
          if (accepted_at[index] < 0)
            @(monitor_done);
        end
      end
      EV_QUIET: begin
        quiet_until = cycle + param_of(index);
        wait_cycles(param_of(index));
        accepted_at[index] = cycle;
      end
      default: fail($sformatf("event %0d has unknown kind %0d", index, kind));
    endcase
  endtask

  // =============================================================================
  // Results
  // =============================================================================

  task automatic report();
    int worst;
    int trials;
    int latency;
    logic [63:0] info;
    real rate;

    // sustained release rate over the marked window
    if (window_start >= 0) begin
      if (window_end <= window_start)
        fail("release window never closed");
      else begin
        rate = real'(window_end_count - window_start_count) / real'(window_end - window_start);
        $display("window cycles %0d to %0d, %0d releases, banks %b", window_start, window_end,
                 window_end_count - window_start_count, window_banks);
        $display("window cycles with 0, 1 and 2 releases: %0d %0d %0d", window_histogram[0],
                 window_histogram[1], window_histogram[2]);
        $display("FIGURE releases_per_cycle %0.3f", rate);
      end
    end

    // completion handshake to command valid
    worst = 0;
    trials = 0;
    for (int ident = 0; ident < chunk_count; ident++) begin
      info = chunk_info[ident];
      if (!(info[33] || info[34]) || dead[ident] || info[32] || !posted[ident])
        continue;
      if (info[31:16] == 16'hFFFF || first_valid_at[ident] < 0) begin
        fail($sformatf("latency of chunk %0d cannot be measured", ident));
        continue;
      end
      latency = first_valid_at[ident] - accepted_at[int'(info[31:16])];
      if (info[33] && latency > WAKEUP_BOUND)
        fail($sformatf("chunk %0d valid %0d cycles after its completion, bound %0d", ident,
                       latency, WAKEUP_BOUND));
      if (info[34]) begin
        trials++;
        $display("wakeup trial chunk %0d: %0d cycles", ident, latency);
        if (latency > worst)
          worst = latency;
      end
    end
    if (trials > 0)
      $display("FIGURE wakeup_cycles %0d", worst);
    $display("run %s: %0d cycles, %0d chunks posted, %0d released (lane 0 %0d, lane 1 %0d)",
             test_name, cycle, chunk_count, total_released, lane_count[0], lane_count[1]);
  endtask

  initial begin : sequencer
    string stem;
    int    index;

    // case files
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    stem = {"tests/cases/", test_name};
    foreach (events[position])
      events[position] = '1;
    foreach (chunk_info[position])
      chunk_info[position] = '1;
    $readmemh({stem, ".events.hex"}, events);
    $readmemh({stem, ".chunks.hex"}, chunk_info);
    chunk_count = 0;
    while (chunk_count < MAX_CHUNKS && chunk_info[chunk_count] !== '1)
      chunk_count++;
    foreach (accepted_at[position]) begin
      accepted_at[position] = -1;
      started_at[position] = -1;
      discarded[position] = 1'b0;
    end
    foreach (first_valid_at[position]) begin
      first_valid_at[position] = -1;
      posted_at[position] = -1;
      released_at[position] = -1;
      posted[position] = 1'b0;
      released[position] = 1'b0;
      dead[position] = 1'b0;
      payload[position] = '0;
    end
    foreach (window_histogram[position])
      window_histogram[position] = 0;
    foreach (entry_owner[position])
      entry_owner[position] = -1;
    foreach (group_bank[position])
      group_bank[position] = -1;
    foreach (comp_history[position])
      comp_history[position] = 0;
    comp_current[0] = -1;
    comp_current[1] = -1;
    lane_count[0] = 0;
    lane_count[1] = 0;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    random_state = random_state ^ (32'(test_name.len()) * 32'h85EB_CA6B);
    if (events[0] === '1 || kind_of(0) == EV_END) begin
      fail($sformatf("no events in %s.events.hex", stem));
      $display("BENCH FAIL");
      $finish;
    end

    // power-on reset of both domains
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (core_edges < READY_EDGE || ring_edges < RING_QUIET)
      @(monitor_done);
    running = 1'b1;

    // events in file order
    for (index = 0; index < MAX_EVENTS; index++) begin
      if (events[index] === '1 || kind_of(index) == EV_END)
        break;
      if (kind_of(index) == EV_WINDOW) begin
        fork
          automatic int marker = index;
          window_mark(marker);
        join_none
        continue;
      end
      wait_condition(index);
      dispatch(index);
    end

    // every chunk whose use is done leaves, and nothing else follows
    drain(index, FINAL_DRAIN);
    wait_cycles(40);
    while (ring_queue.size() > 0)
      @(monitor_done);
    report();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
