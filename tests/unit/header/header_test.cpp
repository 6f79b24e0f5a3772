// Header decoder unit test

#include "Vamc_header.h"
#include "header_reference.h"
#include "verilated.h"

static const int LATENCY = 8;

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  for (int a = 1; a < argc; a++) {
    if (sscanf(argv[a], "+seed=%u", &seed) == 1) {
      continue;
    }
  }
  Vamc_header dut;
  Reference reference;
  Generator generator(seed);

  // Build the stimulus in phases
  for (int n = 0; n < 60; n++) {
    generator.push_noise(generator.uniform(70, 110), 300);
    int amplitude = generator.uniform(1000, 1900);
    int angle_re = generator.uniform(-amplitude, amplitude);
    int angle_im = (generator.uniform(0, 1) ? 1 : -1) * (amplitude - abs(angle_re));
    generator.push_header(generator.uniform(0, 127), angle_re, angle_im, amplitude / 8);
  }
  size_t full_scale_beats = generator.queue.size();
  for (int n = 0; n < 20; n++) {
    generator.push_header(generator.uniform(0, 127), 2047, -2048, 0);
    generator.push_header(generator.uniform(0, 127), -2048, 2047, 0);
  }
  size_t header_beats = generator.queue.size();
  generator.push_noise(3000, 2);
  generator.push_noise(3000, 2048);
  generator.push_noise(1500, 0);

  auto threshold_for = [&](size_t number) {
    if (number < full_scale_beats) {
      return 20000;
    }
    if (number < header_beats) {
      return 85000;
    }
    if (number < header_beats + 3000) {
      return 40;
    }
    if (number < header_beats + 6000) {
      return 180000;
    }
    return 0;
  };

  std::deque<int> expected(LATENCY + 1, -1);
  int threshold = 20000;
  uint64_t cycle = 0;
  int errors = 0;
  int tags = 0;
  int matched_sent = 0;
  size_t sent_index = 0;
  size_t beat_number = 0;

  auto tick = [&]() {
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    cycle++;
  };

  // Hold reset
  dut.reset_fanout_n = 0;
  dut.beat_valid = 0;
  dut.beat_config = 0;
  dut.beat_data = 0;
  dut.sof_threshold = threshold;
  for (int n = 0; n < 4; n++) {
    tick();
  }
  reference.reset();
  dut.reset_fanout_n = 1;
  tick();

  printf("header test: seed %u, %zu beats, headers end at %zu\n", seed, generator.queue.size(), header_beats);
  int tail = LATENCY + 2;
  while (!generator.queue.empty() || tail-- > 0) {
    Beat beat = {false, false, 0, 0};
    if (!generator.queue.empty()) {
      beat = generator.queue.front();
      generator.queue.pop_front();
    }
    // The decoder compares a symbol one cycle after it arrives
    int next_threshold = threshold_for(beat_number + 1);
    if (beat_number == header_beats) {
      printf("header test: low threshold on random symbols\n");
    }
    threshold = threshold_for(beat_number);
    dut.sof_threshold = threshold;
    dut.beat_valid = beat.valid;
    dut.beat_config = beat.valid && beat.config;
    dut.beat_data = ((uint32_t)(beat.q & 0xFFF) << 12) | (uint32_t)(beat.i & 0xFFF);
    expected.push_back(reference.step(beat, next_threshold));
    tick();
    beat_number++;
    expected.pop_front();
    int want = expected.front();
    bool found = dut.header_found;
    int field = dut.header_field;
    if (found != (want >= 0) || (found && field != want)) {
      if (errors < 10) {
        printf("header test: cycle %llu expected %d got found %d field %d\n",
               (unsigned long long)cycle, want, found, field);
      }
      errors++;
    }
    if (found) {
      tags++;
    }

    // Compare with the field that the generator encoded on this beat
    size_t tagged_beat = beat_number - 1 - LATENCY;
    if (beat_number >= LATENCY + 1 && sent_index < generator.sent_beats.size() && tagged_beat == generator.sent_beats[sent_index]) {
      if (found && field == generator.sent_fields[sent_index]) {
        matched_sent++;
      } else {
        printf("header test: header %zu sent as %d, found %d field %d\n", sent_index, generator.sent_fields[sent_index], found, field);
      }
      sent_index++;
    }
    if (beat_number > 200000) {
      break;
    }
  }
  printf("header test: %d tags, %d of %zu sent headers decoded to their field, %d mismatches\n",
         tags, matched_sent, generator.sent_fields.size(), errors);
  bool pass = errors == 0 && matched_sent == (int)generator.sent_fields.size() && tags > (int)generator.sent_fields.size();
  printf("header test: %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
