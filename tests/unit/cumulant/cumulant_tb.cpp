// Cumulant engine harness: drives recorded stimulus and logs the engine's answers

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>

#include "Vamc_cumulant.h"
#include "Vamc_cumulant___024root.h"
#include "verilated.h"


// Read a sum of the given width as a signed or unsigned integer
static __int128 narrow_value(uint64_t raw, int bits, bool is_signed) {
  raw &= (bits == 64) ? ~0ull : ((1ull << bits) - 1);
  if (is_signed && ((raw >> (bits - 1)) & 1))
    return (__int128)raw - (((__int128)1) << bits);
  return (__int128)raw;
}

static void print_wide(FILE* out, __int128 value) {
  char text[64];
  int n = 0;
  bool negative = value < 0;
  unsigned __int128 magnitude = negative ? -(unsigned __int128)value : value;
  do {
    text[n++] = '0' + (int)(magnitude % 10);
    magnitude /= 10;
  } while (magnitude);
  if (negative)
    std::fputc('-', out);
  while (n)
    std::fputc(text[--n], out);
}

static const uint64_t kProbeCycle = 20;

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s VECTORS LOG\n", argv[0]);
    return 2;
  }
  std::ifstream vectors(argv[1]);
  FILE* log = std::fopen(argv[2], "w");
  if (!vectors || !log) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  Vamc_cumulant dut;
  auto* root = dut.rootp;
  dut.scan_en = 0;
  dut.clk = 0;
  dut.eval();

  std::string line;
  uint64_t cycle = 0;
  int ready_before = 0;
  int publish_before = 0;
  while (std::getline(vectors, line)) {
    std::istringstream fields(line);
    int64_t v[9];
    for (int n = 0; n < 9; ++n)
      fields >> v[n];
    dut.reset_fanout_n = v[0];
    dut.bc_mark = v[1];
    dut.bc_i = v[2];
    dut.bc_q = v[3];
    dut.count_enable_d = v[4];
    dut.dwell_log2 = v[5];
    dut.dwell_start = v[6];
    dut.dwell_done = v[7];
    dut.publish = v[8];
    dut.clk = 0;
    dut.eval();

    // Log the outputs of this cycle
    if (dut.power_complete_valid)
      std::fprintf(log, "P %llu %u\n", (unsigned long long)cycle, dut.power_complete);
    if (dut.results_ready && !ready_before) {
      std::fprintf(log, "R %llu\n", (unsigned long long)cycle);
      std::fprintf(log, "S %llu ", (unsigned long long)cycle);
      __int128 values[8] = {
          narrow_value(root->amc_cumulant__DOT__sum_a, 40, true),
          narrow_value(root->amc_cumulant__DOT__sum_c, 40, true),
          narrow_value(root->amc_cumulant__DOT__sum_p, 40, false),
          narrow_value(root->amc_cumulant__DOT__sum_40, 61, false),
          narrow_value(root->amc_cumulant__DOT__sum_22, 61, false),
          narrow_value(root->amc_cumulant__DOT__sum_04, 61, false),
          narrow_value(root->amc_cumulant__DOT__sum_31, 62, true),
          narrow_value(root->amc_cumulant__DOT__sum_13, 62, true)};
      for (int n = 0; n < 8; ++n) {
        print_wide(log, values[n]);
        std::fputc(n == 7 ? '\n' : ' ', log);
      }
    }
    if (publish_before || cycle == kProbeCycle)
      std::fprintf(log, "U %llu %u %u %u %u %u %u %u\n", (unsigned long long)cycle,
                   dut.symbol_count, dut.power_mean, dut.c40_re, dut.c40_im, dut.c41_re,
                   dut.c41_im, dut.c42);
    ready_before = dut.results_ready;
    publish_before = v[8] && cycle > kProbeCycle;

    dut.clk = 1;
    dut.eval();
    ++cycle;
    if (cycle % 100000 == 0)
      std::printf("cycle %llu\n", (unsigned long long)cycle);
  }
  dut.final();
  std::fclose(log);
  std::printf("ran %llu cycles\n", (unsigned long long)cycle);
  return 0;
}
