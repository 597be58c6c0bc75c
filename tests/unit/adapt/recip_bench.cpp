#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include "Vrecip_unit.h"
#include "verilated.h"

// every divisor 16..32767, one per cycle, against floor(2^Q / r)
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Vrecip_unit* dut = new Vrecip_unit;
  const int q = RECIP_Q;
  dut->clk = 0;
  dut->rst = 1;
  dut->in_valid = 0;
  for (int i = 0; i < 4; i++) {
    dut->eval();
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
  }
  dut->rst = 0;
  // the R bank schedule relies on the result 18 cycles after the divisor
  const long latency = 18;
  long first_out = -1;
  long checked = 0;
  long misses = 0;
  int next = 16;
  for (long cycle = 0; cycle < 32768 + 100; cycle++) {
    if (next <= 32767) {
      dut->in_valid = 1;
      dut->divisor = next;
      dut->in_tag = next & 0xf;
      next++;
    } else {
      dut->in_valid = 0;
    }
    dut->eval();
    if (dut->out_valid && first_out < 0) {
      first_out = cycle;
    }
    if (dut->out_valid) {
      int divisor = 16 + (int)checked;
      uint64_t want = (1ull << q) / (uint64_t)divisor;
      uint64_t got = dut->quotient;
      if (got != want || dut->out_tag != (divisor & 0xf)) {
        if (misses < 10) printf("r=%d got %llu want %llu\n", divisor, (unsigned long long)got, (unsigned long long)want);
        misses++;
      }
      checked++;
    }
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
  }
  if (first_out != latency) {
    printf("recip Q=%d: first result %ld cycles after its divisor, %ld expected\n", q, first_out, latency);
    misses++;
  }
  printf("recip Q=%d: %ld divisors checked, %ld misses\n", q, checked, misses);
  delete dut;
  return (misses == 0 && checked == 32752) ? 0 : 1;
}
