#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include <string>
#include <vector>
#include <fstream>
#include <sstream>
#include "Vadapt_engine.h"
#include "verilated.h"
#ifdef BENCH_TRACE
#include "verilated_vcd_c.h"
#endif

// drives snap_take, err_take and clear from a stimulus file, reports every w_done
struct Event {
  char kind;
  long cycle;
  std::vector<long> values;
};

static void set_bits(uint32_t* words, int low, int width, long value) {
  for (int b = 0; b < width; b++) {
    int bit = low + b;
    uint32_t mask = 1u << (bit & 31);
    if ((value >> b) & 1) {
      words[bit >> 5] |= mask;
    } else {
      words[bit >> 5] &= ~mask;
    }
  }
}

static long get_bits(const uint32_t* words, int low, int width) {
  long value = 0;
  for (int b = 0; b < width; b++) {
    int bit = low + b;
    value |= (long)((words[bit >> 5] >> (bit & 31)) & 1) << b;
  }
  if (value & (1L << (width - 1))) value -= 1L << width;
  return value;
}

int main(int argc, char** argv) {
  if (argc < 3) {
    fprintf(stderr, "usage: adapt_bench stimulus result\n");
    return 2;
  }
  const int taps = BENCH_TAPS;
  std::ifstream in(argv[1]);
  if (!in) {
    fprintf(stderr, "cannot open %s\n", argv[1]);
    return 2;
  }
  std::vector<Event> events;
  long end_cycle = -1;
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    std::istringstream ls(line);
    Event e;
    ls >> e.kind >> e.cycle;
    long v;
    while (ls >> v) e.values.push_back(v);
    size_t want = e.kind == 'T' ? (size_t)(taps * 8) : e.kind == 'E' ? 5u : e.kind == 'C' ? 1u : e.kind == 'X' ? 0u : 999u;
    if (e.values.size() != want) {
      fprintf(stderr, "bad stimulus line: %s\n", line.c_str());
      return 2;
    }
    if (e.kind == 'X') {
      end_cycle = e.cycle;
    } else {
      events.push_back(e);
    }
  }
  if (end_cycle < 0) {
    fprintf(stderr, "stimulus has no end line\n");
    return 2;
  }
  FILE* out = fopen(argv[2], "w");
  if (!out) return 2;

  Verilated::commandArgs(argc, argv);
  Vadapt_engine* dut = new Vadapt_engine;
#ifdef BENCH_TRACE
  Verilated::traceEverOn(true);
  VerilatedVcdC* trace = new VerilatedVcdC;
  dut->trace(trace, 99);
  trace->open("adapt.vcd");
  uint64_t stamp = 0;
#endif
  srand(7);
  dut->clk = 0;
  dut->rst = 1;
  dut->test_enable = 0;
  dut->clear = 0;
  dut->snap_take = 0;
  dut->err_take = 0;
  dut->forget_shift = 6;
  dut->mu_shift = 4;
  dut->delta = 64;
  for (int i = 0; i < 8; i++) {
    dut->eval();
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
  }
  dut->rst = 0;
  dut->eval();

  const int weight_words = taps * 4;
  std::vector<long> last(weight_words * 2, 0);
  size_t next = 0;
  long pending_forget = -1;
  long pending_mu = -1;
  long pending_delta = -1;
  for (long cycle = 0; cycle <= end_cycle; cycle++) {
    dut->snap_take = 0;
    dut->err_take = 0;
    dut->clear = 0;
    // parameters other than in the start cycle are noise, to show they are sampled
    dut->forget_shift = 2 + rand() % 7;
    dut->mu_shift = rand() % 16;
    dut->delta = 16 + rand() % 32752;
    if (pending_forget >= 0) {
      dut->forget_shift = pending_forget;
      dut->mu_shift = pending_mu;
      dut->delta = pending_delta;
      pending_forget = -1;
    }
    while (next < events.size() && events[next].cycle == cycle) {
      const Event& e = events[next];
      if (e.kind == 'T') {
        dut->snap_take = 1;
        for (int w = 0; w < taps * 4; w++) {
          set_bits(dut->snap_taps.data(), 32 * w + 16, 16, e.values[2 * w]);
          set_bits(dut->snap_taps.data(), 32 * w, 16, e.values[2 * w + 1]);
        }
      } else if (e.kind == 'E') {
        dut->err_take = 1;
        uint64_t word = ((uint64_t)(e.values[0] & 0x1ffff) << 17) | (uint64_t)(e.values[1] & 0x1ffff);
        dut->err = word;
        pending_forget = e.values[2];
        pending_mu = e.values[3];
        pending_delta = e.values[4];
      } else if (e.kind == 'C') {
        dut->clear = 1;
        dut->delta = e.values[0];
      }
      next++;
    }
    dut->eval();
    bool changed = false;
    std::vector<long> now(weight_words * 2);
    for (int w = 0; w < weight_words; w++) {
      now[2 * w] = get_bits(dut->w_acc.data(), 36 * w + 18, 18);
      now[2 * w + 1] = get_bits(dut->w_acc.data(), 36 * w, 18);
    }
    if (now != last) changed = true;
    if (dut->w_done) {
      fprintf(out, "D %ld %d", cycle, dut->updates);
      for (long v : now) fprintf(out, " %ld", v);
      fprintf(out, "\n");
    } else if (changed) {
      fprintf(out, "W %ld\n", cycle);
    }
    last = now;
#ifdef BENCH_TRACE
    trace->dump(stamp++);
#endif
    dut->clk = 1;
    dut->eval();
#ifdef BENCH_TRACE
    trace->dump(stamp++);
#endif
    dut->clk = 0;
    dut->eval();
  }
#ifdef BENCH_TRACE
  trace->close();
#endif
  fclose(out);
  dut->final();
  delete dut;
  return 0;
}
