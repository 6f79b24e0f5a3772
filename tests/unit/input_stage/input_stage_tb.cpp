// Input stage test against recorded stimulus and expected outputs

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>

#include "Vamc_input_stage.h"
#include "verilated.h"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
    return 2;
  }
  std::ifstream vectors(argv[1]);
  if (!vectors) {
    std::fprintf(stderr, "cannot open %s\n", argv[1]);
    return 2;
  }

  Vamc_input_stage dut;
  dut.scan_en = 0;
  dut.clk = 0;
  dut.eval();

  const char* names[] = {"dwell_last", "bc_mark", "bc_phase", "bc_ring", "bc_i", "bc_q"};
  std::string line;
  uint64_t cycle = 0;
  uint64_t mismatches = 0;
  uint64_t marks = 0;
  while (std::getline(vectors, line)) {
    std::istringstream fields(line);
    int64_t v[19];
    for (int n = 0; n < 19; ++n)
      fields >> v[n];

    // Apply the inputs of this cycle
    dut.reset_fanout_n = v[0];
    dut.beat_valid = v[1];
    dut.beat_config = v[2];
    dut.beat_data = v[3] & 0xffffff;
    dut.dwell_open = v[4];
    dut.dwell_log2 = v[5];
    dut.count_enable_d = v[6];
    dut.cfg_write = v[7];
    dut.cfg_target = v[8];
    dut.cfg_address = v[9];
    dut.cfg_data = v[10];
    dut.power_complete = v[11];
    dut.power_complete_valid = v[12];
    dut.clk = 0;
    dut.eval();

    // Compare the outputs of this cycle
    int64_t got[6] = {dut.dwell_last, dut.bc_mark, dut.bc_phase, dut.bc_ring, dut.bc_i, dut.bc_q};
    for (int n = 0; n < 6; ++n) {
      int64_t want = v[13 + n];
      if (n >= 2 && !v[14])
        continue;
      if (want >= 0 && got[n] != want) {
        if (mismatches < 20)
          std::printf("cycle %llu: %s = %lld, expected %lld\n", (unsigned long long)cycle,
                      names[n], (long long)got[n], (long long)want);
        ++mismatches;
      }
    }
    marks += v[14];

    dut.clk = 1;
    dut.eval();
    ++cycle;
    if (cycle % 50000 == 0)
      std::printf("cycle %llu, %llu marked symbols, %llu mismatches\n",
                  (unsigned long long)cycle, (unsigned long long)marks,
                  (unsigned long long)mismatches);
  }
  dut.final();

  if (mismatches || cycle == 0) {
    std::printf("FAIL: %llu mismatches in %llu cycles\n", (unsigned long long)mismatches,
                (unsigned long long)cycle);
    return 1;
  }
  std::printf("PASS: %llu cycles, %llu marked symbols\n", (unsigned long long)cycle,
              (unsigned long long)marks);
  return 0;
}
