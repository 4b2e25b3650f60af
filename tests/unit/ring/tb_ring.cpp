// =============================================================================
// tb_ring.cpp : ring node and register file unit tests
// =============================================================================

#include "Vtb_ring.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <random>

// ---------------------------------------------------------------- ring words
static const int NODE_ID = 5;
static const int BANKS   = 8;

enum Kind { KIND_IDLE = 0, KIND_REQUEST = 1, KIND_ACCEPTED = 2, KIND_REFUSED = 3 };
enum Op { OP_WRITE = 0, OP_READ = 1, OP_FETCH = 2, OP_RESERVED = 3 };

static uint16_t header(int kind, int op, int node, int addr) {
  return (uint16_t)((kind << 14) | (op << 12) | (node << 8) | (addr & 0xff));
}

// ---------------------------------------------------------------- registers
enum Address {
  ADDR_ID = 0x00,
  ADDR_CTRL = 0x01,
  ADDR_ARB = 0x02,
  ADDR_ERR = 0x03,
  ADDR_FULL = 0x04,
  ADDR_FREE = 0x10,
  ADDR_CNT_ARM = 0x20,
  ADDR_CNT_CHUNK = 0x21,
  ADDR_CNT_COMP = 0x22,
  ADDR_CNT_WAKE = 0x23,
  ADDR_CNT_REL0 = 0x24,
  ADDR_CNT_REL1 = 0x25,
  ADDR_CNT_BATCH = 0x26
};

static const uint16_t ID_VALUE = (uint16_t)((BANKS << 12) | (NODE_ID << 8) | 0x01);

// ---------------------------------------------------------------- simulation state
static Vtb_ring *top;
static int errors;
static std::mt19937 rng(777);

static uint64_t now;
static uint64_t clk_half;
static uint64_t ring_half;
static uint64_t next_clk;
static uint64_t next_ring;
static uint64_t clk_cycles;
static uint64_t ring_cycles;

#define CHECK(cond, ...)                                                          \
  do {                                                                            \
    if (!(cond)) {                                                                \
      if (errors < 30) {                                                          \
        std::printf("ERROR ring cycle %llu: ", (unsigned long long)ring_cycles); \
        std::printf(__VA_ARGS__);                                                 \
        std::printf("\n");                                                        \
      }                                                                           \
      errors++;                                                                   \
    }                                                                             \
  } while (0)

// ---------------------------------------------------------------- core side
struct Core {
  bool events_on;
  uint16_t counts[7];
  uint16_t err;
  bool prev_ack;
  uint64_t ack_rises;
  int reset_countdown;
  int release_countdown;
  int pulse_cycles;
  bool reset_fired;
  std::function<void()> on_ack;

  // Assert the core reset pin, and release it after pulse_cycles clk edges
  // when that is set.
  void fire_reset() {
    top->rst_n = 0;
    reset_fired = true;
    release_countdown = pulse_cycles;
  }

  void clear_expected() {
    for (int i = 0; i < 7; i++) {
      counts[i] = 0;
    }
    err = 0;
  }

  // Called after every rising clk edge.
  void after_edge() {
    if (release_countdown > 0) {
      release_countdown--;
      if (release_countdown == 0) {
        top->rst_n = 1;
      }
    }
    if (reset_countdown > 0) {
      reset_countdown--;
      if (reset_countdown == 0) {
        fire_reset();
      }
    }

    bool ack = top->ack;
    if (ack && !prev_ack) {
      ack_rises++;
      if (on_ack) {
        on_ack();
      }
    }
    prev_ack = ack;

    top->err_bad_type = 0;
    top->err_bad_keep = 0;
    top->err_rearm = 0;
    top->err_coll = 0;
    top->err_over = 0;
    top->err_gen = 0;
    top->evt_arm = 0;
    top->evt_chunk = 0;
    top->evt_batch = 0;
    top->evt_comp = 0;
    top->evt_wake = 0;
    top->evt_rel = 0;
    if (!events_on) {
      return;
    }
    top->evt_arm = rng() % 3 == 0;
    top->evt_chunk = rng() % 3;
    top->evt_batch = rng() % 5 == 0;
    top->evt_comp = rng() % 4;
    top->evt_wake = rng() % 4;
    top->evt_rel = rng() % 4;
    int error_bit = rng() % 64;
    if (error_bit < 6) {
      err |= 1 << error_bit;
      top->err_bad_type = error_bit == 0;
      top->err_bad_keep = error_bit == 1;
      top->err_rearm = error_bit == 2;
      top->err_coll = error_bit == 3;
      top->err_over = error_bit == 4;
      top->err_gen = error_bit == 5;
    }
    counts[0] += top->evt_arm;
    counts[1] += top->evt_chunk;
    counts[2] += __builtin_popcount(top->evt_comp);
    counts[3] += __builtin_popcount(top->evt_wake);
    counts[4] += top->evt_rel & 1;
    counts[5] += (top->evt_rel >> 1) & 1;
    counts[6] += top->evt_batch;
  }
};

static Core core;

// ---------------------------------------------------------------- clocks
// Advance to the next rising edge of ring_clk, serving clk edges on the way.
static void step_to_ring_edge() {
  while (true) {
    uint64_t next = next_clk < next_ring ? next_clk : next_ring;
    now = next;
    bool ring_rising = false;
    bool clk_rising = false;
    if (next_clk == now) {
      top->clk = !top->clk;
      clk_rising = top->clk;
      next_clk += clk_half;
    }
    if (next_ring == now) {
      top->ring_clk = !top->ring_clk;
      ring_rising = top->ring_clk;
      next_ring += ring_half;
    }
    top->eval();
    if (clk_rising) {
      clk_cycles++;
      core.after_edge();
      top->eval();
    }
    if (ring_rising) {
      ring_cycles++;
      return;
    }
  }
}

// ---------------------------------------------------------------- ring master
struct Frame {
  int kind;
  uint16_t data;
};

static uint64_t accepted_accesses;

// Present one word for the next ring_clk edge and return the word the node
// sends after that edge.
static uint16_t ring_word(uint16_t word) {
  top->ring_in = word;
  top->eval();
  step_to_ring_edge();
  if (top->ring_rst) {
    CHECK(top->ring_out == 0, "ring_out %04x in ring reset", top->ring_out);
  }
  return top->ring_out;
}

static void idle(int cycles) {
  for (int i = 0; i < cycles; i++) {
    uint16_t out = ring_word(0);
    CHECK(out == 0, "idle word came out as %04x", out);
  }
}

static Frame access(int op, int addr, uint16_t data) {
  uint16_t word = header(KIND_REQUEST, op, NODE_ID, addr);
  uint16_t out_header = ring_word(word);
  uint16_t out_data = ring_word(data);
  Frame frame;
  frame.kind = out_header >> 14;
  frame.data = out_data;
  CHECK((out_header & 0x3fff) == (word & 0x3fff), "response header %04x for %04x", out_header, word);
  CHECK(frame.kind == KIND_ACCEPTED || frame.kind == KIND_REFUSED, "response kind %d", frame.kind);
  if ((op == OP_WRITE || op == OP_RESERVED) && !top->ring_rst) {
    CHECK(out_data == data, "write data %04x echoed as %04x", data, out_data);
  }
  if (op == OP_RESERVED) {
    CHECK(frame.kind == KIND_REFUSED, "reserved op accepted");
  }
  if (frame.kind == KIND_ACCEPTED && op != OP_FETCH) {
    accepted_accesses++;
  }
  return frame;
}

// Retry an access until it is accepted.
static Frame access_accepted(int op, int addr, uint16_t data, int *tries = nullptr) {
  for (int n = 0; n < 100; n++) {
    Frame frame = access(op, addr, data);
    if (frame.kind == KIND_ACCEPTED) {
      if (tries) {
        *tries = n + 1;
      }
      return frame;
    }
  }
  CHECK(false, "op %d at %02x never accepted", op, addr);
  return Frame{KIND_REFUSED, 0};
}

// Send headers until one is accepted, leaving its data word to the caller.
static void start_access(int op, int addr) {
  uint16_t word = header(KIND_REQUEST, op, NODE_ID, addr);
  for (int n = 0; n < 100; n++) {
    if (ring_word(word) >> 14 == KIND_ACCEPTED) {
      accepted_accesses++;
      return;
    }
    ring_word(0);
  }
  CHECK(false, "op %d at %02x never accepted", op, addr);
}

static uint16_t read_register(int addr) {
  access_accepted(OP_READ, addr, 0);
  return access_accepted(OP_FETCH, 0, 0).data;
}

static void write_register(int addr, uint16_t value) {
  access_accepted(OP_WRITE, addr, value);
}

// ---------------------------------------------------------------- resets
static void core_reset_pulse(int ring_cycles_low) {
  top->rst_n = 0;
  top->eval();
  idle(ring_cycles_low);
  top->rst_n = 1;
  top->eval();
}

static void wait_core_ready() {
  for (int n = 0; n < 20 && top->node_core_reset; n++) {
    idle(1);
  }
  CHECK(!top->node_core_reset, "core reset never released on ring_clk");
}

static void power_on() {
  top->rst_n = 0;
  top->ring_rst_n = 0;
  top->ring_in = 0;
  for (int i = 0; i < 3; i++) {
    top->free_count[i] = 0;
  }
  top->eval();
  for (int i = 0; i < 6; i++) {
    step_to_ring_edge();
  }
  top->rst_n = 1;
  top->ring_rst_n = 1;
  top->eval();
  for (int i = 0; i < 6; i++) {
    step_to_ring_edge();
  }
  core.clear_expected();
}

// ---------------------------------------------------------------- test: basic accesses
static void set_free_counts(const int free[BANKS]) {
  // Nine bits per bank, packed into 32-bit words
  uint32_t words[3] = {0, 0, 0};
  for (int b = 0; b < BANKS; b++) {
    for (int i = 0; i < 9; i++) {
      int bit = b * 9 + i;
      if ((free[b] >> i) & 1) {
        words[bit / 32] |= 1u << (bit % 32);
      }
    }
  }
  for (int i = 0; i < 3; i++) {
    top->free_count[i] = words[i];
  }
}

static void test_basic() {
  std::printf("  basic accesses\n");
  core_reset_pulse(3);
  wait_core_ready();
  core.clear_expected();

  CHECK(read_register(ADDR_ID) == ID_VALUE, "ID");
  CHECK(read_register(ADDR_CTRL) == 0x0003, "CTRL reset value");
  CHECK(read_register(ADDR_ARB) == 0x0001, "ARB reset value");
  CHECK(top->intake_enable && top->release_enable && top->prio_enable, "control outputs after reset");

  // A fetch right behind its read finds it pending
  access_accepted(OP_READ, ADDR_ID, 0);
  Frame pending = access(OP_FETCH, 0, 0);
  CHECK(pending.kind == KIND_REFUSED, "fetch accepted while the read is pending");
  Frame busy = access(OP_WRITE, ADDR_CTRL, 0);
  CHECK(busy.kind == KIND_REFUSED, "write accepted while a read is pending");
  int tries = 0;
  CHECK(access_accepted(OP_FETCH, 0, 0, &tries).data == ID_VALUE, "fetch after pending");
  std::printf("    fetch accepted after %d frames\n", tries + 1);

  // A read answers with the previous read's data
  Frame second = access_accepted(OP_READ, ADDR_CTRL, 0);
  CHECK(second.data == ID_VALUE, "read returned %04x, not the previous result", second.data);

  write_register(ADDR_CTRL, 0xfffe);
  write_register(ADDR_ARB, 0x0000);
  CHECK(read_register(ADDR_CTRL) == 0x0002, "CTRL after write");
  CHECK(read_register(ADDR_ARB) == 0x0000, "ARB after write");
  CHECK(!top->intake_enable && top->release_enable && !top->prio_enable, "control outputs after write");
  write_register(ADDR_CTRL, 0x0001);
  write_register(ADDR_ARB, 0x0001);
  CHECK(read_register(ADDR_CTRL) == 0x0001, "CTRL after second write");
  CHECK(top->intake_enable && !top->release_enable && top->prio_enable, "control outputs after second write");

  // Read-only and unmapped addresses
  write_register(ADDR_ID, 0x1234);
  write_register(0x30, 0x1234);
  CHECK(read_register(ADDR_ID) == ID_VALUE, "ID changed by a write");
  const int unmapped[] = {0x05, 0x0f, 0x18, 0x27, 0x30, 0xff};
  for (int addr : unmapped) {
    CHECK(read_register(addr) == 0, "unmapped %02x reads nonzero", addr);
  }

  // Free counts and the full flags
  int free[BANKS] = {256, 0, 17, 255, 0, 1, 128, 300 & 0x1ff};
  set_free_counts(free);
  int full = 0;
  for (int b = 0; b < BANKS; b++) {
    CHECK(read_register(ADDR_FREE + b) == free[b], "FREE_%d", b);
    full |= (free[b] == 0) << b;
  }
  CHECK(read_register(ADDR_FULL) == full, "FULL");

  Frame reserved = access(OP_RESERVED, ADDR_CTRL, 0x5555);
  CHECK(reserved.kind == KIND_REFUSED, "reserved op accepted");
}

// ---------------------------------------------------------------- test: counters and errors
static void test_counters() {
  std::printf("  counters and error flags\n");
  core.events_on = true;
  idle(600);
  core.events_on = false;
  idle(3);
  const int addresses[7] = {ADDR_CNT_ARM,  ADDR_CNT_CHUNK, ADDR_CNT_COMP, ADDR_CNT_WAKE,
                            ADDR_CNT_REL0, ADDR_CNT_REL1,  ADDR_CNT_BATCH};
  for (int i = 0; i < 7; i++) {
    uint16_t value = read_register(addresses[i]);
    CHECK(value == core.counts[i], "counter %02x is %u, expected %u", addresses[i], value, core.counts[i]);
    if (i == 0) {
      std::printf("    CNT_ARM %u\n", value);
    }
  }
  CHECK(read_register(ADDR_ERR) == core.err, "ERR");
  write_register(ADDR_ERR, 0x0015);
  core.err &= ~0x0015;
  CHECK(read_register(ADDR_ERR) == core.err, "ERR after clearing 0x15");
  write_register(ADDR_ERR, 0xffff);
  CHECK(read_register(ADDR_ERR) == 0, "ERR after clearing all");
}

// ---------------------------------------------------------------- test: pass-through
static void test_pass_through() {
  std::printf("  words for other nodes\n");
  for (int n = 0; n < 400; n++) {
    int node = rng() % 16;
    if (node == NODE_ID) {
      node = (node + 1) % 16;
    }
    int kind = rng() % 4;
    uint16_t word = header(kind, rng() % 4, node, rng() % 256);
    if (rng() % 4 == 0) {
      // A reply from some node, ours included, passes unchanged
      word = header(KIND_ACCEPTED + rng() % 2, rng() % 4, NODE_ID, rng() % 256);
    }
    uint16_t out = ring_word(word);
    CHECK(out == word, "word %04x came out as %04x", word, out);
    if ((word >> 14) != KIND_IDLE) {
      // The data word may look like a request to this node
      uint16_t data = header(KIND_REQUEST, rng() % 3, NODE_ID, rng() % 256);
      out = ring_word(data);
      CHECK(out == data, "data word %04x came out as %04x", data, out);
    }
  }
  uint64_t before = core.ack_rises;
  idle(10);
  CHECK(core.ack_rises == before, "a word for another node reached the registers");
}

// ---------------------------------------------------------------- test: core reset
static void test_core_reset() {
  std::printf("  core reset\n");
  write_register(ADDR_ARB, 0x0000);
  write_register(ADDR_CTRL, 0x0000);

  top->rst_n = 0;
  top->eval();
  idle(3);
  for (int op = 0; op < 4; op++) {
    Frame frame = access(op, ADDR_CTRL, 0x0003);
    CHECK(frame.kind == KIND_REFUSED, "op %d accepted in core reset", op);
  }
  CHECK(top->intake_enable && top->release_enable && top->prio_enable, "control outputs in reset");

  // First ring cycle after the pin rises: still seen in reset
  top->rst_n = 1;
  top->eval();
  Frame first = access(OP_READ, ADDR_CTRL, 0);
  CHECK(first.kind == KIND_REFUSED, "read accepted before the core reset state cleared");

  // First cycle in which the node sees the core out of reset
  for (int n = 0; n < 20 && top->node_core_reset; n++) {
    idle(1);
  }
  Frame ready = access(OP_READ, ADDR_ARB, 0);
  CHECK(ready.kind == KIND_ACCEPTED, "read refused in the first cycle after core reset");
  CHECK(access_accepted(OP_FETCH, 0, 0).data == 0x0001, "ARB not back to its reset value");
  CHECK(read_register(ADDR_CTRL) == 0x0003, "CTRL not back to its reset value");
  core.clear_expected();
}

// A core reset lands at an offset from the acknowledge of a write or read.
// Short pulses end before the node has seen them, with the request still up.
static void test_core_reset_race() {
  std::printf("  core reset around the acknowledge\n");
  int fetch_refused = 0;
  int fetch_accepted = 0;
  for (int round = 0; round < 96; round++) {
    int offset = round % 6;
    bool read = (round / 6) % 2;
    core.pulse_cycles = round < 48 ? 0 : 1 + (round / 12) % 3;
    core.reset_fired = false;
    wait_core_ready();
    write_register(ADDR_ARB, 0x0001);
    CHECK(read_register(ADDR_ARB) == 0x0001, "ARB setup");

    uint64_t acks_before = core.ack_rises;
    core.on_ack = [offset]() {
      if (offset == 0) {
        core.fire_reset();
      } else {
        core.reset_countdown = offset;
      }
      core.on_ack = nullptr;
    };
    if (read) {
      access_accepted(OP_READ, ADDR_ARB, 0);
    } else {
      access_accepted(OP_WRITE, ADDR_ARB, 0x0000);
    }
    for (int n = 0; n < 8 && !core.reset_fired; n++) {
      idle(1);
    }
    CHECK(core.reset_fired, "acknowledge never came");
    if (core.pulse_cycles == 0) {
      idle(2 + round % 5);
    }
    uint64_t acks_in_reset = core.ack_rises;
    top->rst_n = 1;
    top->eval();
    idle(12);
    CHECK(!top->req && !top->ack, "handshake not idle after core reset");
    CHECK(core.ack_rises == acks_before + 1 && acks_in_reset == core.ack_rises, "access replayed: %llu acks",
          (unsigned long long)(core.ack_rises - acks_before));

    // A read is either delivered with its data or reported lost
    if (read) {
      Frame fetch = access(OP_FETCH, 0, 0);
      if (fetch.kind == KIND_ACCEPTED) {
        fetch_accepted++;
        CHECK(fetch.data == 0x0001, "fetch after reset returned %04x", fetch.data);
      } else {
        fetch_refused++;
      }
    }
    CHECK(read_register(ADDR_ARB) == 0x0001, "ARB after reset in round %d", round);
  }
  std::printf("    reads cut by a reset: %d fetches refused, %d accepted\n", fetch_refused, fetch_accepted);
  core.clear_expected();
}

// A core reset while the request is up and not yet acknowledged.
static void test_core_reset_pending() {
  std::printf("  core reset with a request pending\n");
  for (int round = 0; round < 8; round++) {
    wait_core_ready();
    write_register(ADDR_CTRL, 0x0003);
    read_register(ADDR_CTRL);
    uint64_t acks_before = core.ack_rises;
    core.on_ack = nullptr;
    start_access(OP_READ, ADDR_ID);
    ring_word(0);
    idle(round);

    // Reset lands zero to seven ring cycles after the request rises
    top->rst_n = 0;
    top->eval();
    idle(5);
    top->rst_n = 1;
    top->eval();
    idle(12);
    CHECK(!top->req, "request still up after core reset");
    uint64_t acks = core.ack_rises - acks_before;
    CHECK(acks <= 1, "read served %llu times", (unsigned long long)acks);
    Frame fetch = access(OP_FETCH, 0, 0);
    if (fetch.kind == KIND_ACCEPTED) {
      CHECK(fetch.data == ID_VALUE, "fetch returned %04x", fetch.data);
    }
    idle(10);
    CHECK(core.ack_rises - acks_before == acks, "late acknowledge after reset");
  }
}

// ---------------------------------------------------------------- test: ring reset
static void test_ring_reset() {
  std::printf("  ring reset\n");
  wait_core_ready();
  for (int round = 0; round < 24; round++) {
    int offset = round % 12;
    uint16_t value = (uint16_t)(round & 1);
    write_register(ADDR_ARB, (uint16_t)(value ^ 1));
    CHECK(read_register(ADDR_ARB) == (value ^ 1), "ARB setup");
    uint64_t acks_before = core.ack_rises;

    // Header, then the ring reset some cycles into the access
    start_access(OP_WRITE, ADDR_ARB);
    bool before_data = offset == 0;
    if (!before_data) {
      ring_word(value);
      for (int n = 1; n < offset; n++) {
        ring_word(0);
      }
    }
    top->ring_rst_n = 0;
    top->eval();
    CHECK(top->ring_out == 0, "ring_out %04x as the ring reset asserts", top->ring_out);
    for (int n = 0; n < 3; n++) {
      ring_word(before_data ? value : 0);
      before_data = false;
    }
    top->ring_rst_n = 1;
    top->eval();

    // First cycle out of ring reset
    while (top->ring_rst) {
      ring_word(0);
    }
    int tries = 0;
    access_accepted(OP_READ, ADDR_ARB, 0, &tries);
    uint16_t arb = access_accepted(OP_FETCH, 0, 0).data;
    uint64_t acks = core.ack_rises - acks_before;
    if (offset == 0) {
      CHECK(arb == (value ^ 1), "write performed although reset before its data word");
      CHECK(acks == 1, "%llu acknowledges for one read", (unsigned long long)acks);
    } else {
      CHECK(acks == 1 || acks == 2, "%llu acknowledges for one write and one read", (unsigned long long)acks);
      CHECK(arb == (acks == 2 ? value : (value ^ 1)), "ARB %04x after %llu acknowledges", arb,
            (unsigned long long)acks);
    }
    if (round < 12 && tries > 1) {
      std::printf("    reset %d cycles into a write: first read accepted after %d frames\n", offset, tries);
    }
  }
}

// ---------------------------------------------------------------- main
// ---------------------------------------------------------------- pending window
// At the rated clk period or faster, a header 2 to 6 ring_clk cycles after an
// accepted one finds the request pending and is refused, and one 7 cycles
// after it is accepted (interface, section 9.2), at several phases of the
// two clocks.
static void test_pending_window() {
  if (clk_half * 2 > 1111) {
    return;
  }
  std::printf("  pending window\n");
  for (int phase = 0; phase < 7; phase++) {
    for (int k = 2; k <= 7; k++) {
      idle(20 + phase);
      start_access(OP_WRITE, ADDR_ARB);
      ring_word(1);
      idle(k - 2);
      Frame frame = access(OP_WRITE, ADDR_ARB, 1);
      CHECK((frame.kind == KIND_ACCEPTED) == (k == 7), "header %d ring_clk cycles after an accepted one %s", k,
            frame.kind == KIND_ACCEPTED ? "accepted" : "refused");
    }
  }
  idle(20);
}

static void run_suite(uint64_t clk_period, uint64_t ring_period) {
  std::printf("clk %llu ps, ring_clk %llu ps\n", (unsigned long long)clk_period, (unsigned long long)ring_period);
  clk_half = clk_period / 2;
  ring_half = ring_period / 2;
  next_clk = now + clk_half;
  next_ring = now + ring_half + 137;
  core.events_on = false;
  core.on_ack = nullptr;
  core.reset_countdown = 0;
  core.release_countdown = 0;
  core.pulse_cycles = 0;
  power_on();
  Frame early_fetch = access(OP_FETCH, 0, 0);
  CHECK(early_fetch.kind == KIND_REFUSED, "fetch accepted before any read");
  test_basic();
  test_pending_window();
  test_counters();
  test_pass_through();
  test_core_reset();
  test_core_reset_race();
  test_core_reset_pending();
  test_ring_reset();
  test_basic();
  idle(20);
  CHECK(core.ack_rises <= accepted_accesses, "%llu acknowledges for %llu accepted accesses",
        (unsigned long long)core.ack_rises, (unsigned long long)accepted_accesses);
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  top = new Vtb_ring;
  top->clk = 0;
  top->ring_clk = 0;
  top->eval();

  const uint64_t periods[][2] = {{1111, 4000}, {1373, 3917}, {907, 4231}, {3203, 4001}, {9973, 10007}};
  for (const auto &pair : periods) {
    run_suite(pair[0], pair[1]);
  }

  std::printf("%s: %d errors, %llu ring cycles, %llu accepted accesses\n", errors ? "FAIL" : "PASS", errors,
              (unsigned long long)ring_cycles, (unsigned long long)accepted_accesses);
  top->final();
  delete top;
  return errors ? 1 : 0;
}
