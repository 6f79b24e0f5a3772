// Exhaustive phase unit test

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "Vamc_phase.h"
#include "verilated.h"

static const int kLatency = 9;
static const uint32_t kInputs = 1u << 24;

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s EXPECTED_FILE\n", argv[0]);
    return 2;
  }

  // Read the expected codes, one little-endian 16-bit word per input
  std::vector<uint16_t> expected(kInputs);
  FILE* file = std::fopen(argv[1], "rb");
  if (!file) {
    std::fprintf(stderr, "cannot open %s\n", argv[1]);
    return 2;
  }
  size_t count = std::fread(expected.data(), sizeof(uint16_t), kInputs, file);
  std::fclose(file);
  if (count != kInputs) {
    std::fprintf(stderr, "%s holds %zu codes, expected %u\n", argv[1], count, kInputs);
    return 2;
  }

  // Drive input n = (Q << 12) | I in cycle n and check it kLatency edges later
  Vamc_phase dut;
  uint64_t mismatches = 0;
  for (uint32_t cycle = 0; cycle < kInputs + kLatency; ++cycle) {
    uint32_t input = cycle < kInputs ? cycle : 0;
    dut.in_i = input & 0xfff;
    dut.in_q = (input >> 12) & 0xfff;
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    if (cycle + 1 >= kLatency) {
      uint32_t checked = cycle + 1 - kLatency;
      if (checked < kInputs && dut.phase != expected[checked]) {
        if (mismatches < 10) {
          int i = checked & 0xfff;
          int q = (checked >> 12) & 0xfff;
          std::printf("mismatch I=%d Q=%d: phase %d, expected %d\n", i >= 2048 ? i - 4096 : i,
                      q >= 2048 ? q - 4096 : q, dut.phase, expected[checked]);
        }
        ++mismatches;
      }
      if (checked < kInputs && (checked & 0x1fffff) == 0x1fffff)
        std::printf("checked %u of %u inputs, %llu mismatches\n", checked + 1, kInputs,
                    (unsigned long long)mismatches);
    }
  }

  dut.final();
  if (mismatches) {
    std::printf("FAIL: %llu of %u phase codes differ\n", (unsigned long long)mismatches, kInputs);
    return 1;
  }
  std::printf("PASS: all %u phase codes match\n", kInputs);
  return 0;
}
