// Port units test

#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <vector>

#include "Vports_unit.h"
#include "header_reference.h"
#include "verilated.h"

struct PortBeat {
  bool valid;
  bool user;
  uint32_t data;
};

struct Write {
  bool valid;
  int target;
  int address;
  uint32_t data;
};

// Packet parser following the interface description
struct Parser {
  bool synced = false;
  bool in_packet = false;
  bool discard = false;
  bool bad = false;
  int opcode = 0;
  int index = 0;
  int count = 0;
  int words = 0;
  bool long_seen = false;
  int malformed = 0;
  int short_packets = 0;
  int long_packets = 0;
  int packets = 0;

  void reset() {
    *this = Parser();
  }

  void end_packet() {
    if (!in_packet) {
      return;
    }
    in_packet = false;
    if (discard) {
      return;
    }
    if (bad) {
      malformed++;
    } else if (opcode != 0) {
      if (words - 1 < count) {
        short_packets++;
      }
      if (long_seen) {
        long_packets++;
      }
    }
  }

  // Returns the write of one accepted beat and its status position
  Write step(const PortBeat &beat, bool &first, int &position) {
    Write write = {false, 0, 0, 0};
    first = false;
    if (!(beat.valid && beat.user)) {
      end_packet();
      synced = true;
      return write;
    }
    if (!in_packet) {
      in_packet = true;
      first = true;
      packets++;
      words = 1;
      long_seen = false;
      discard = !synced;
      opcode = beat.data >> 28;
      index = (beat.data >> 12) & 0xFFF;
      count = beat.data & 0xFFF;
      int reach = opcode == 4 ? 2 * index + count : index + count;
      int limit = opcode == 1 ? 4 : opcode == 2 ? 48 : opcode == 3 ? 15 : 1024;
      bad = ((beat.data >> 24) & 15) != 0 || opcode > 4 || (opcode > 0 && reach > limit);
      position = 0;
      return write;
    }
    int j = words - 1;
    words++;
    position = words - 1 > 31 ? 31 : words - 1;
    if (discard || bad || opcode == 0) {
      return write;
    }
    if (j >= count) {
      long_seen = true;
      return write;
    }
    write.valid = true;
    write.target = opcode;
    write.address = opcode == 4 ? 2 * index + j : index + j;
    write.data = beat.data;
    return write;
  }
};

struct Stimulus {
  std::mt19937 random;
  std::deque<PortBeat> queue;

  explicit Stimulus(uint32_t seed) : random(seed) {}

  int uniform(int low, int high) {
    return std::uniform_int_distribution<int>(low, high)(random);
  }

  uint32_t word() {
    return std::uniform_int_distribution<uint32_t>()(random);
  }

  void push_packet() {
    int opcode = uniform(0, 9) < 8 ? uniform(0, 4) : uniform(5, 15);
    int limit = opcode == 1 ? 4 : opcode == 2 ? 48 : opcode == 3 ? 15 : opcode == 4 ? 1024 : 40;
    int index = 0;
    int count = 0;
    if (uniform(0, 5) == 0) {
      index = uniform(0, 4095);
      count = uniform(0, 4095);
    } else if (opcode == 4) {
      index = uniform(0, 511);
      count = uniform(0, 1) ? uniform(0, 12) : 1024 - 2 * index - uniform(-1, 3);
      if (count < 0) {
        count = 0;
      }
    } else {
      index = uniform(0, limit);
      count = limit - index - uniform(-1, limit);
      if (count < 0) {
        count = uniform(0, 3);
      }
    }
    int zero = uniform(0, 19) == 0 ? uniform(1, 15) : 0;
    uint32_t header = ((uint32_t)opcode << 28) | ((uint32_t)zero << 24) | ((uint32_t)index << 12) | (uint32_t)count;
    int payload = count + (uniform(0, 2) == 0 ? uniform(-3, 3) : 0);
    if (payload > 40) {
      payload = uniform(0, 1) ? 40 : uniform(0, 45);
    }
    if (payload < 0) {
      payload = 0;
    }
    queue.push_back({true, true, header});
    for (int n = 0; n < payload; n++) {
      queue.push_back({true, true, word()});
    }
  }

  void push_symbols(int count) {
    for (int n = 0; n < count; n++) {
      int kind = uniform(0, 7);
      uint32_t data = word();
      if (kind == 0) {
        queue.push_back({false, uniform(0, 1) == 1, data});
      } else {
        queue.push_back({true, false, data});
      }
    }
  }

  void push_headers(Generator &generator) {
    int amplitude = uniform(1200, 1900);
    int angle_re = uniform(-amplitude, amplitude);
    int angle_im = (uniform(0, 1) ? 1 : -1) * (amplitude - abs(angle_re));
    generator.push_header(uniform(0, 127), angle_re, angle_im, amplitude / 8);
    while (!generator.queue.empty()) {
      Beat beat = generator.queue.front();
      generator.queue.pop_front();
      uint32_t data = ((uint32_t)uniform(0, 255) << 24) | ((uint32_t)(beat.q & 0xFFF) << 12) | (uint32_t)(beat.i & 0xFFF);
      queue.push_back({beat.valid, beat.config, beat.config ? (uint32_t)(beat.q << 12) : data});
    }
  }
};

struct Output {
  bool valid;
  uint32_t data;
  uint32_t user;
};

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  long cycles = 60000;
  for (int a = 1; a < argc; a++) {
    sscanf(argv[a], "+seed=%u", &seed);
    sscanf(argv[a], "+cycles=%ld", &cycles);
  }
  printf("ports test: seed %u, %ld cycles\n", seed, cycles);

  Vports_unit dut;
  Stimulus stimulus(seed);
  Generator generator(seed + 1000);
  Parser parser;
  Reference header;
  header.reset();

  std::map<long, int> rst_history;
  std::map<long, int> tag_history;
  std::map<long, Output> expected_out;
  auto rst_at = [&](long n) {
    auto it = rst_history.find(n);
    return it == rst_history.end() ? 0 : it->second;
  };
  auto threshold_at = [&](long n) {
    return (n / 5000) % 3 == 2 ? 60 : 20000;
  };

  // Model state seen at each edge
  bool stage_live = false;
  PortBeat stage_beat = {false, false, 0};
  long stage_cycle = -1;
  int packet_count = 0;
  int packet_count_visible = 0;
  bool retune_valid = false;
  uint64_t retune_data = 0;
  bool retune_accept = false;
  bool packet_start = false;
  Write write = {false, 0, 0, 0};

  int errors = 0;
  long compared = 0;
  long status_words = 0;
  long tags = 0;
  long writes = 0;
  long reset_at = 2000;
  int reset_length = 0;

  auto report = [&](long n, const char *what, uint64_t want, uint64_t got) {
    if (errors < 20) {
      printf("ports test: cycle %ld %s expected 0x%llx got 0x%llx\n", n, what,
             (unsigned long long)want, (unsigned long long)got);
    }
    errors++;
  };

  dut.rst_n = 0;
  for (long c = 0; c < cycles; c++) {
    // Drive this cycle
    int rst_n = 1;
    if (c < 5) {
      rst_n = 0;
    } else if (c >= reset_at && c < reset_at + reset_length) {
      rst_n = 0;
    } else if (c == reset_at + reset_length) {
      reset_at = c + stimulus.uniform(500, 6000);
      reset_length = stimulus.uniform(1, 6);
    }
    while (stimulus.queue.empty()) {
      int choice = stimulus.uniform(0, 9);
      if (choice < 4) {
        stimulus.push_packet();
      } else if (choice < 6) {
        stimulus.push_headers(generator);
      } else {
        stimulus.push_symbols(stimulus.uniform(0, 30));
      }
    }
    PortBeat beat = stimulus.queue.front();
    stimulus.queue.pop_front();
    int ready = stimulus.uniform(0, 3) == 0;
    int load = !retune_valid && stimulus.uniform(0, 40) == 0;
    uint64_t command = ((uint64_t)stimulus.word() << 16) ^ stimulus.word();
    command &= 0xFFFFFFFFFFFFull;
    int best_tag = stimulus.uniform(0, 30) == 0 ? stimulus.uniform(0, 255) : (int)dut.best_tag;
    rst_history[c] = rst_n;
    tag_history[c] = best_tag;

    dut.rst_n = rst_n;
    dut.s_axis_tvalid = beat.valid;
    dut.s_axis_tuser = beat.user;
    dut.s_axis_tdata = beat.data;
    dut.retune_ready = ready;
    dut.retune_load = load;
    dut.retune_command = command;
    dut.best_tag = best_tag;
    dut.sof_threshold = threshold_at(c);

    // Model edge c
    bool in_reset = rst_at(c - 3) == 0;
    PortBeat next_beat = beat;
    bool next_live = !in_reset;
    if (in_reset) {
      parser.reset();
      header.reset();
      packet_count = 0;
      packet_count_visible = 0;
      retune_valid = false;
      retune_data = 0;
      retune_accept = false;
      packet_start = false;
      write = {false, 0, 0, 0};
    } else {
      packet_count_visible = packet_count;
      if (packet_start) {
        packet_count++;
      }
      retune_accept = retune_valid && ready;
      retune_valid = load || (retune_valid && !ready);
      if (load) {
        retune_data = command;
      }
      write = {false, 0, 0, 0};
      packet_start = false;
      if (stage_live) {
        bool first = false;
        int position = 0;
        bool config = stage_beat.valid && stage_beat.user;
        write = parser.step(stage_beat, first, position);
        packet_start = first;
        int field = -1;
        if (stage_beat.valid && !stage_beat.user) {
          Beat symbol = {true, false, (int)(stage_beat.data << 20) >> 20, (int)(stage_beat.data << 8) >> 20};
          field = header.step(symbol, threshold_at(c + 1));
        }
        // Output of the beat from port-cycle stage_cycle
        Output out = {false, 0, 0};
        if (stage_beat.valid) {
          out.valid = true;
          out.data = config ? (((uint32_t)(parser.packets & 0xFFFF) << 16) | (uint32_t)position) : stage_beat.data;
          out.user = config ? 1 : 0;
          if (field >= 0) {
            out.user |= (1u << 16) | ((uint32_t)field << 9);
          }
        }
        expected_out[stage_cycle + 13] = out;
      }
    }
    stage_beat = next_beat;
    stage_live = next_live;
    stage_cycle = c;

    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();

    // Compare cycle c+1 once the first reset has acted
    long n = c + 1;
    if (n < 4) {
      continue;
    }
    if (dut.retune_valid != retune_valid) report(n, "retune_valid", retune_valid, dut.retune_valid);
    if (dut.retune_data != retune_data) report(n, "retune_data", retune_data, dut.retune_data);
    if (dut.retune_accept != retune_accept) report(n, "retune_accept", retune_accept, dut.retune_accept);
    if (dut.packet_start != packet_start) report(n, "packet_start", packet_start, dut.packet_start);
    if (dut.cfg_write != write.valid) report(n, "cfg_write", write.valid, dut.cfg_write);
    if (write.valid) {
      writes++;
      if (dut.cfg_target != write.target) report(n, "cfg_target", write.target, dut.cfg_target);
      if (dut.cfg_address != write.address) report(n, "cfg_address", write.address, dut.cfg_address);
      if (dut.cfg_data != write.data) report(n, "cfg_data", write.data, dut.cfg_data);
    }
    if (dut.malformed_count != (parser.malformed & 255)) report(n, "malformed_count", parser.malformed & 255, dut.malformed_count);
    if (dut.short_count != (parser.short_packets & 255)) report(n, "short_count", parser.short_packets & 255, dut.short_count);
    if (dut.long_count != (parser.long_packets & 255)) report(n, "long_count", parser.long_packets & 255, dut.long_count);

    // A beat leaves only when no reset reached any of its stages
    Output want = {false, 0, 0};
    auto it = expected_out.find(n);
    if (it != expected_out.end()) {
      bool clean = true;
      for (long e = n - 13; e <= n - 1; e++) {
        if (rst_at(e - 3) == 0) {
          clean = false;
        }
      }
      if (clean && it->second.valid) {
        want = it->second;
        want.user |= (uint32_t)tag_history[n - 1] << 1;
      }
      expected_out.erase(it);
    }
    if (n > 20) {
      compared++;
      if (want.valid && (want.user & 1)) status_words++;
      if (want.user >> 16) tags++;
      if (dut.m_axis_tvalid != want.valid) report(n, "m_axis_tvalid", want.valid, dut.m_axis_tvalid);
      if (dut.m_axis_tdata != want.data) report(n, "m_axis_tdata", want.data, dut.m_axis_tdata);
      if (dut.m_axis_tuser != want.user) report(n, "m_axis_tuser", want.user, dut.m_axis_tuser);
    }
    (void)packet_count_visible;
  }
  printf("ports test: %ld cycles compared, %ld status words, %ld header tags, %ld writes, malformed %d short %d long %d\n",
         compared, status_words, tags, writes, parser.malformed, parser.short_packets, parser.long_packets);
  bool pass = errors == 0 && status_words > 1000 && tags > 10 && writes > 1000;
  printf("ports test: %d mismatches, %s\n", errors, pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
