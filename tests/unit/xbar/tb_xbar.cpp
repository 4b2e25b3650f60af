// =============================================================================
// tb_xbar.cpp : crossbar and egress unit tests
// =============================================================================

#include "Vtb_xbar.h"
#include "verilated.h"

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

// ---------------------------------------------------------------- sizes
static const int BANKS     = 8;
static const int LEVELS    = 4;
static const int RELEASE_W = 124;
static const int LAST_BIT  = 113;

typedef std::array<uint32_t, 4> Word128;

static Vtb_xbar *top;
static uint64_t cycle_count;
static int errors;
static std::mt19937 rng(12345);

#define CHECK(cond, ...)                                                    \
  do {                                                                      \
    if (!(cond)) {                                                          \
      if (errors < 20) {                                                    \
        std::printf("ERROR cycle %llu: ", (unsigned long long)cycle_count); \
        std::printf(__VA_ARGS__);                                           \
        std::printf("\n");                                                  \
      }                                                                     \
      errors++;                                                             \
    }                                                                       \
  } while (0)

// ---------------------------------------------------------------- bit functions
static void set_bits(uint32_t *words, int lsb, int width, uint32_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) {
      words[bit / 32] |= mask;
    } else {
      words[bit / 32] &= ~mask;
    }
  }
}

static uint32_t get_bit(const uint32_t *words, int bit) {
  return (words[bit / 32] >> (bit % 32)) & 1;
}

static Word128 read128(const VlWide<4> &wide) {
  Word128 w;
  for (int i = 0; i < 4; i++) {
    w[i] = wide[i];
  }
  return w;
}

// A release is unique per bank and sequence, with the other bits scrambled.
static Word128 make_release(int bank, uint32_t sequence) {
  Word128 w;
  uint32_t h = sequence * 2654435761u ^ (uint32_t)bank * 40503u;
  w[0] = sequence;
  w[1] = (uint32_t)bank | (h << 8);
  w[2] = h * 2246822519u;
  w[3] = (h >> 3) & 0x0fffffffu;
  return w;
}

static Word128 make_command(int bank, const Word128 &release) {
  Word128 w = release;
  w[3] = (w[3] & 0x0fffffffu) | ((uint32_t)bank << 28);
  return w;
}

static std::string hex128(const Word128 &w) {
  char text[40];
  std::snprintf(text, sizeof text, "%08x%08x%08x%08x", w[3], w[2], w[1], w[0]);
  return text;
}

// ---------------------------------------------------------------- bank heads
struct Head {
  bool valid;
  int prio;
  Word128 data;
};

static Head heads[BANKS];

static void drive_heads() {
  top->rel_valid = 0;
  top->rel_prio = 0;
  for (int b = 0; b < BANKS; b++) {
    if (heads[b].valid) {
      top->rel_valid |= 1u << b;
    }
    top->rel_prio |= (uint32_t)(heads[b].prio & 3) << (2 * b);
    for (int i = 0; i < RELEASE_W; i++) {
      set_bits(top->rel_data.data(), b * RELEASE_W + i, 1, get_bit(heads[b].data.data(), i));
    }
  }
}

// ---------------------------------------------------------------- clock
static void tick() {
  top->clk = 1;
  top->eval();
  top->clk = 0;
  top->eval();
  cycle_count++;
}

static void reset_design(int cycles) {
  top->rst = 1;
  for (int b = 0; b < BANKS; b++) {
    heads[b].valid = false;
  }
  drive_heads();
  for (int i = 0; i < cycles; i++) {
    top->eval();
    tick();
  }
  top->rst = 0;
  top->eval();
}

// ---------------------------------------------------------------- reference arbiter
// Sort requests by level, then by round-robin order from the level pointer.
struct Reference {
  int pointer[LEVELS];

  void reset() {
    for (int p = 0; p < LEVELS; p++) {
      pointer[p] = 0;
    }
  }

  void grants(bool prio_enable, int out[2], int &count) {
    count = 0;
    for (int p = LEVELS - 1; p >= 0 && count < 2; p--) {
      for (int k = 0; k < BANKS && count < 2; k++) {
        int b = (pointer[p] + k) % BANKS;
        int level = prio_enable ? heads[b].prio : 0;
        if (heads[b].valid && level == p) {
          out[count++] = b;
        }
      }
    }
  }

  void update(bool prio_enable, const int granted[2], int count) {
    for (int p = 0; p < LEVELS; p++) {
      int last = -1;
      int last_rank = -1;
      for (int i = 0; i < count; i++) {
        int b = granted[i];
        int level = prio_enable ? heads[b].prio : 0;
        int rank = (b - pointer[p] + BANKS) % BANKS;
        if (level == p && rank > last_rank) {
          last_rank = rank;
          last = b;
        }
      }
      if (last >= 0) {
        pointer[p] = (last + 1) % BANKS;
      }
    }
  }
};

static Reference reference;

// ---------------------------------------------------------------- lane scoreboard
struct Lanes {
  std::deque<Word128> expected[2];
  uint64_t sent[2];
  uint64_t popped;

  void clear() {
    expected[0].clear();
    expected[1].clear();
    transfer_before[0] = 0;
    transfer_before[1] = 0;
  }

  // Every pop appears on exactly one lane bus, and every lane bus value
  // comes from one pop.
  void record_grants() {
    std::vector<Word128> popped_commands;
    for (int b = 0; b < BANKS; b++) {
      if ((top->rel_pop >> b) & 1) {
        CHECK(heads[b].valid, "pop of bank %d without a release", b);
        popped_commands.push_back(make_command(b, heads[b].data));
      }
    }
    std::vector<Word128> lane_commands;
    if (top->lane_valid & 1) {
      lane_commands.push_back(read128(top->lane_data0));
      expected[0].push_back(read128(top->lane_data0));
    }
    if (top->lane_valid & 2) {
      lane_commands.push_back(read128(top->lane_data1));
      expected[1].push_back(read128(top->lane_data1));
    }
    CHECK(popped_commands.size() == lane_commands.size(), "%zu pops but %zu lane commands",
          popped_commands.size(), lane_commands.size());
    for (const Word128 &c : lane_commands) {
      bool found = false;
      for (const Word128 &p : popped_commands) {
        found = found || (p == c);
      }
      CHECK(found, "lane command %s matches no pop", hex128(c).c_str());
    }
    for (int l = 0; l < 2; l++) {
      if ((top->lane_valid >> l) & 1) {
        CHECK((top->lane_room >> l) & 1, "lane %d loaded without room", l);
      }
    }
    popped += popped_commands.size();
  }

  // Each transfer must be the oldest command still owed on its lane, and it
  // is counted one cycle later.
  int transfer_before[2];

  void record_transfers() {
    for (int l = 0; l < 2; l++) {
      CHECK(((top->evt_rel >> l) & 1) == transfer_before[l], "evt_rel[%d] is %d", l, (top->evt_rel >> l) & 1);
    }
    transfer_before[0] = top->m_cmd0_tvalid && top->m_cmd0_tready;
    transfer_before[1] = top->m_cmd1_tvalid && top->m_cmd1_tready;
    bool valid[2] = {(bool)top->m_cmd0_tvalid, (bool)top->m_cmd1_tvalid};
    bool ready[2] = {(bool)top->m_cmd0_tready, (bool)top->m_cmd1_tready};
    Word128 data[2] = {read128(top->m_cmd0_tdata), read128(top->m_cmd1_tdata)};
    bool last[2] = {(bool)top->m_cmd0_tlast, (bool)top->m_cmd1_tlast};
    for (int l = 0; l < 2; l++) {
      if (!valid[l]) {
        continue;
      }
      CHECK(last[l] == (bool)get_bit(data[l].data(), LAST_BIT), "lane %d tlast differs from bit 113", l);
      if (!ready[l]) {
        continue;
      }
      if (expected[l].empty()) {
        CHECK(false, "lane %d sent %s, nothing owed (duplicate)", l, hex128(data[l]).c_str());
        continue;
      }
      CHECK(expected[l].front() == data[l], "lane %d sent %s, expected %s", l, hex128(data[l]).c_str(),
            hex128(expected[l].front()).c_str());
      expected[l].pop_front();
      sent[l]++;
    }
  }
};

static Lanes lanes;

// ---------------------------------------------------------------- queue-fed banks
// A bank refills its two-entry release queue in every other cycle, which is
// the read phase of its descriptor memory.
struct FedBank {
  bool active;
  int phase;
  int prio;
  std::deque<Word128> queue;
  uint32_t sequence;
};

static FedBank fed[BANKS];

static void fed_to_heads() {
  for (int b = 0; b < BANKS; b++) {
    heads[b].valid = fed[b].active && !fed[b].queue.empty();
    heads[b].prio = fed[b].prio;
    if (heads[b].valid) {
      heads[b].data = fed[b].queue.front();
    }
  }
}

static void fed_advance(bool always_full) {
  for (int b = 0; b < BANKS; b++) {
    if ((top->rel_pop >> b) & 1) {
      fed[b].queue.pop_front();
    }
  }
  for (int b = 0; b < BANKS; b++) {
    bool read_phase = always_full || ((cycle_count + fed[b].phase) % 2 == 0);
    if (fed[b].active && read_phase && fed[b].queue.size() < 2) {
      fed[b].queue.push_back(make_release(b, fed[b].sequence++));
    }
  }
}

static void fed_setup(unsigned active_mask, bool random_prio) {
  for (int b = 0; b < BANKS; b++) {
    fed[b].active = (active_mask >> b) & 1;
    fed[b].phase = b % 2;
    fed[b].prio = random_prio ? (int)(rng() % 4) : 0;
    fed[b].queue.clear();
  }
}

// One cycle of queue-fed traffic through crossbar and egress.
static void fed_cycle(int ready0, int ready1, bool always_full) {
  fed_to_heads();
  drive_heads();
  top->m_cmd0_tready = ready0;
  top->m_cmd1_tready = ready1;
  top->eval();
  lanes.record_grants();
  lanes.record_transfers();
  tick();
  fed_advance(always_full);
}

// ---------------------------------------------------------------- test: grant rules
static void test_rules() {
  std::printf("test rules\n");
  top->room_force = 1;
  reset_design(3);
  reference.reset();
  uint32_t sequence = 0;
  for (int n = 0; n < 20000; n++) {
    bool prio_enable = (n / 2000) % 3 != 2;
    bool release_enable = (rng() % 16) != 0;
    int density = (n / 500) % 4;
    top->prio_enable = prio_enable;
    top->release_enable = release_enable;
    top->room_value = rng() % 4;
    for (int b = 0; b < BANKS; b++) {
      heads[b].valid = (int)(rng() % 4) <= density;
      heads[b].prio = (n / 1000) % 2 ? (int)(rng() % 4) : (int)(rng() % 2) * 3;
      heads[b].data = make_release(b, sequence++);
    }
    drive_heads();
    top->eval();

    int granted[2];
    int count;
    reference.grants(prio_enable, granted, count);
    bool open0 = release_enable && (top->room_value & 1);
    bool open1 = release_enable && (top->room_value & 2);
    int lane0 = -1;
    int lane1 = -1;
    if (open0 && count > 0) {
      lane0 = granted[0];
    }
    if (open0 && open1 && count > 1) {
      lane1 = granted[1];
    }
    if (!open0 && open1 && count > 0) {
      lane1 = granted[0];
    }
    unsigned pop = 0;
    int used[2];
    int used_count = 0;
    if (lane0 >= 0) {
      pop |= 1u << lane0;
      used[used_count++] = lane0;
    }
    if (lane1 >= 0) {
      pop |= 1u << lane1;
      used[used_count++] = lane1;
    }
    CHECK(top->rel_pop == pop, "rel_pop %02x, expected %02x", top->rel_pop, pop);
    CHECK((top->lane_valid & 1) == (lane0 >= 0), "lane_valid[0] %d", top->lane_valid & 1);
    CHECK(((top->lane_valid >> 1) & 1) == (lane1 >= 0), "lane_valid[1] %d", (top->lane_valid >> 1) & 1);
    if (lane0 >= 0) {
      CHECK(read128(top->lane_data0) == make_command(lane0, heads[lane0].data), "lane 0 data");
    }
    if (lane1 >= 0) {
      CHECK(read128(top->lane_data1) == make_command(lane1, heads[lane1].data), "lane 1 data");
    }
    if (lane0 < 0) {
      CHECK(read128(top->lane_data0) == Word128({0, 0, 0, 0}), "idle lane 0 bus not zero");
    }
    if (lane1 < 0) {
      CHECK(read128(top->lane_data1) == Word128({0, 0, 0, 0}), "idle lane 1 bus not zero");
    }

    // No valid bank left out may outrank a granted one
    if (prio_enable) {
      for (int i = 0; i < used_count; i++) {
        for (int b = 0; b < BANKS; b++) {
          bool left_out = heads[b].valid && !((pop >> b) & 1);
          CHECK(!(left_out && heads[b].prio > heads[used[i]].prio), "bank %d outranks granted bank %d", b,
                used[i]);
        }
      }
    }
    reference.update(prio_enable, used, used_count);
    tick();
  }
}

// ---------------------------------------------------------------- test: fairness
static void fairness_case(const char *name, bool prio_enable, const int prio[BANKS], const int expect[BANKS],
                          int spread) {
  top->room_force = 1;
  top->room_value = 3;
  top->release_enable = 1;
  top->prio_enable = prio_enable;
  reset_design(3);
  int counts[BANKS] = {0};
  for (int n = 0; n < 840; n++) {
    for (int b = 0; b < BANKS; b++) {
      heads[b].valid = true;
      heads[b].prio = prio[b];
      heads[b].data = make_release(b, n);
    }
    drive_heads();
    top->eval();
    CHECK(top->lane_valid == 3, "%s: not two grants", name);
    for (int b = 0; b < BANKS; b++) {
      counts[b] += (top->rel_pop >> b) & 1;
    }
    tick();
  }
  for (int b = 0; b < BANKS; b++) {
    if (expect[b] >= 0) {
      CHECK(counts[b] >= expect[b] - spread && counts[b] <= expect[b] + spread, "%s: bank %d granted %d times, expected %d",
            name, b, counts[b], expect[b]);
    }
  }
  std::printf("  %-22s", name);
  for (int b = 0; b < BANKS; b++) {
    std::printf(" %4d", counts[b]);
  }
  std::printf("\n");
}

static void test_fairness() {
  std::printf("test fairness (grants per bank in 840 cycles)\n");
  const int same[BANKS] = {1, 1, 1, 1, 1, 1, 1, 1};
  const int even[BANKS] = {210, 210, 210, 210, 210, 210, 210, 210};
  fairness_case("equal priority", true, same, even, 0);

  const int split[BANKS] = {3, 0, 3, 0, 3, 0, 3, 0};
  const int split_expect[BANKS] = {420, 0, 420, 0, 420, 0, 420, 0};
  fairness_case("two levels", true, split, split_expect, 0);
  fairness_case("priority disabled", false, split, even, 0);

  const int one_high[BANKS] = {1, 1, 1, 1, 1, 2, 1, 1};
  const int one_high_expect[BANKS] = {120, 120, 120, 120, 120, 840, 120, 120};
  fairness_case("one bank above", true, one_high, one_high_expect, 0);

  const int three_levels[BANKS] = {0, 3, 2, 2, 1, 2, 0, 2};
  const int three_expect[BANKS] = {0, 840, 210, 210, 0, 210, 0, 210};
  fairness_case("three levels", true, three_levels, three_expect, 0);
}

// ---------------------------------------------------------------- test: release enable
static void test_release_enable() {
  std::printf("test release enable\n");
  top->room_force = 0;
  top->prio_enable = 1;
  top->release_enable = 0;
  reset_design(3);
  lanes.clear();
  fed_setup(0xff, true);
  for (int n = 0; n < 100; n++) {
    fed_cycle(1, 1, true);
    CHECK(top->rel_pop == 0, "pop while release is disabled");
  }
  top->release_enable = 1;
  fed_cycle(1, 1, true);
  CHECK(top->rel_pop != 0, "no pop once release is enabled");
}

// ---------------------------------------------------------------- test: sustained rate
static void test_rate() {
  const unsigned masks[] = {0x0f, 0xa5, 0xf0, 0x99};
  for (unsigned mask : masks) {
    top->room_force = 0;
    top->prio_enable = 1;
    top->release_enable = 1;
    reset_design(3);
    lanes.clear();
    fed_setup(mask, false);
    for (int n = 0; n < 100; n++) {
      fed_cycle(1, 1, false);
    }
    uint64_t popped = lanes.popped;
    uint64_t sent = lanes.sent[0] + lanes.sent[1];
    const int window = 4000;
    for (int n = 0; n < window; n++) {
      fed_cycle(1, 1, false);
    }
    double pop_rate = (double)(lanes.popped - popped) / window;
    double send_rate = (double)(lanes.sent[0] + lanes.sent[1] - sent) / window;
    std::printf("test rate banks %02x: %.3f grants and %.3f commands per cycle\n", mask, pop_rate, send_rate);
    CHECK(pop_rate >= 2.0 && send_rate >= 2.0, "rate below 2.0 with banks %02x", mask);
  }
}

// ---------------------------------------------------------------- test: tready pattern
static void test_pattern() {
  std::printf("test tready pattern 1,1,1,0,1,0,0,1\n");
  const int pattern[8] = {1, 1, 1, 0, 1, 0, 0, 1};
  top->room_force = 0;
  top->prio_enable = 1;
  top->release_enable = 1;
  reset_design(3);
  lanes.clear();
  fed_setup(0xff, true);
  uint64_t ready_cycles[2] = {0, 0};
  uint64_t sent_start[2] = {0, 0};
  for (int n = 0; n < 4000; n++) {
    int ready0 = pattern[n % 8];
    int ready1 = pattern[(n + 3) % 8];
    if (n == 16) {
      sent_start[0] = lanes.sent[0];
      sent_start[1] = lanes.sent[1];
    }
    if (n >= 16) {
      ready_cycles[0] += ready0;
      ready_cycles[1] += ready1;
      CHECK(!ready0 || top->m_cmd0_tvalid, "lane 0 idle while ready");
      CHECK(!ready1 || top->m_cmd1_tvalid, "lane 1 idle while ready");
    }
    fed_cycle(ready0, ready1, true);
  }
  for (int l = 0; l < 2; l++) {
    std::printf("  lane %d: %llu commands in %llu ready cycles\n", l,
                (unsigned long long)(lanes.sent[l] - sent_start[l]), (unsigned long long)ready_cycles[l]);
    CHECK(lanes.sent[l] - sent_start[l] == ready_cycles[l], "lane %d missed a ready cycle", l);
  }
}

// ---------------------------------------------------------------- test: random back-pressure
static void drain() {
  for (int b = 0; b < BANKS; b++) {
    fed[b].active = false;
  }
  for (int n = 0; n < 20; n++) {
    fed_cycle(1, 1, false);
  }
  CHECK(lanes.expected[0].empty() && lanes.expected[1].empty(), "commands lost: %zu and %zu still owed",
        lanes.expected[0].size(), lanes.expected[1].size());
}

static void test_random() {
  std::printf("test random tready\n");
  top->room_force = 0;
  top->release_enable = 1;
  for (int run = 0; run < 40; run++) {
    top->prio_enable = run % 3 != 0;
    reset_design(2);
    lanes.clear();
    fed_setup(rng() & 0xff, true);
    int density0 = rng() % 9;
    int density1 = rng() % 9;
    uint64_t before = lanes.sent[0] + lanes.sent[1];
    for (int n = 0; n < 3000; n++) {
      int ready0 = (int)(rng() % 8) < density0;
      int ready1 = (int)(rng() % 8) < density1;
      if (rng() % 50 == 0) {
        fed[rng() % BANKS].prio = rng() % 4;
      }
      fed_cycle(ready0, ready1, run % 2 == 0);
    }
    drain();
    if (run < 4) {
      std::printf("  run %d: %llu commands\n", run, (unsigned long long)(lanes.sent[0] + lanes.sent[1] - before));
    }
  }
}

// ---------------------------------------------------------------- test: reset in mid-traffic
static void test_reset() {
  std::printf("test reset in mid-traffic\n");
  top->room_force = 0;
  top->prio_enable = 1;
  top->release_enable = 1;
  reset_design(2);
  lanes.clear();
  fed_setup(0xff, true);
  for (int round = 0; round < 10; round++) {
    for (int n = 0; n < 50 + round; n++) {
      fed_cycle(rng() % 2, rng() % 2, true);
    }

    // Valid outputs drop with the reset, before any edge
    top->rst = 1;
    top->eval();
    CHECK(!top->m_cmd0_tvalid && !top->m_cmd1_tvalid, "tvalid high in reset");
    for (int n = 0; n < 3; n++) {
      fed_cycle(1, 1, true);
      CHECK(top->rel_pop == 0, "pop in reset");
    }
    lanes.clear();
    top->rst = 0;

    // First cycle after reset
    fed_to_heads();
    drive_heads();
    top->eval();
    CHECK(top->lane_valid == 3, "no grant in the first cycle after reset");
    CHECK(!top->m_cmd0_tvalid && !top->m_cmd1_tvalid, "stale command after reset");
    fed_cycle(1, 1, true);
  }
  drain();
}

// ---------------------------------------------------------------- main
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  top = new Vtb_xbar;
  top->clk = 0;
  top->room_force = 0;
  top->room_value = 0;
  top->m_cmd0_tready = 0;
  top->m_cmd1_tready = 0;
  top->eval();

  test_rules();
  test_fairness();
  test_release_enable();
  test_rate();
  test_pattern();
  test_random();
  test_reset();

  std::printf("%s: %d errors, %llu cycles\n", errors ? "FAIL" : "PASS", errors, (unsigned long long)cycle_count);
  top->final();
  delete top;
  return errors ? 1 : 0;
}
