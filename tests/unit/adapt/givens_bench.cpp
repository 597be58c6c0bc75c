#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include <string>
#include <vector>
#include <fstream>
#include <sstream>
#include "Vgivens_engine.h"
#include "verilated.h"

struct Event {
  char kind;
  long cycle;
  int slot;
  int forget;
  int delta;
  int row[8];
};

static void put_row(Vgivens_engine* dut, const int* row) {
  for (int j = 0; j < 4; j++) {
    uint32_t word = ((uint32_t)(row[2 * j] & 0xffff) << 16) | (uint32_t)(row[2 * j + 1] & 0xffff);
    dut->data_row[j] = word;
  }
}

int main(int argc, char** argv) {
  if (argc < 3) {
    fprintf(stderr, "usage: givens_bench stimulus result\n");
    return 2;
  }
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
    Event e{};
    ls >> e.kind >> e.cycle;
    if (e.kind == 'S') {
      ls >> e.slot >> e.forget >> e.delta;
      for (int i = 0; i < 8; i++) ls >> e.row[i];
    } else if (e.kind == 'C') {
      ls >> e.delta;
    } else if (e.kind == 'E') {
      end_cycle = e.cycle;
      continue;
    } else {
      fprintf(stderr, "bad stimulus line: %s\n", line.c_str());
      return 2;
    }
    if (!ls) {
      fprintf(stderr, "short stimulus line: %s\n", line.c_str());
      return 2;
    }
    events.push_back(e);
  }
  if (end_cycle < 0) {
    fprintf(stderr, "stimulus has no end line\n");
    return 2;
  }
  FILE* out = fopen(argv[2], "w");
  if (!out) return 2;

  Verilated::commandArgs(argc, argv);
  Vgivens_engine* dut = new Vgivens_engine;
  int delta_now = 64;
  dut->clk = 0;
  dut->rst = 1;
  dut->test_enable = 0;
  dut->clear = 0;
  dut->start = 0;
  dut->delta = delta_now;
  dut->forget_shift = 6;
  int zero_row[8] = {0};
  put_row(dut, zero_row);
  for (int i = 0; i < 8; i++) {
    dut->eval();
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
  }
  dut->rst = 0;
  dut->eval();

  int bank_diag[4][4] = {{0}};
  int bank_cross[4][6][2] = {{{0}}};
  size_t next = 0;
  for (long cycle = 0; cycle <= end_cycle; cycle++) {
    dut->start = 0;
    dut->clear = 0;
    while (next < events.size() && events[next].cycle == cycle) {
      const Event& e = events[next];
      if (e.kind == 'S') {
        dut->start = 1;
        dut->start_slot = e.slot;
        dut->forget_shift = e.forget;
        delta_now = e.delta;
        put_row(dut, e.row);
      } else {
        dut->clear = 1;
        delta_now = e.delta;
      }
      next++;
    }
    dut->delta = delta_now;
    dut->eval();
    if (dut->enter) {
      fprintf(out, "N %ld %d\n", cycle, dut->enter_slot);
    }
    if (dut->cross_write) {
      int slot = dut->cross_slot;
      int index = dut->cross_index;
      bank_cross[slot][index][0] = (int16_t)(dut->cross_value >> 16);
      bank_cross[slot][index][1] = (int16_t)(dut->cross_value & 0xffff);
    }
    if (dut->diag_write) {
      int slot = dut->diag_slot;
      int row = dut->diag_row;
      bank_diag[slot][row] = (int16_t)dut->diag_value;
      if (row == 3) {
        fprintf(out, "D %ld %d", cycle, slot);
        for (int k = 0; k < 4; k++) fprintf(out, " %d", bank_diag[slot][k]);
        for (int x = 0; x < 6; x++) fprintf(out, " %d %d", bank_cross[slot][x][0], bank_cross[slot][x][1]);
        fprintf(out, "\n");
      }
    }
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
  }
  fclose(out);
  dut->final();
  delete dut;
  return 0;
}
