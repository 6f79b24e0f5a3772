// Header decoder reference and header generator

#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

static const uint32_t SOF = 0x18D2E82;
static const uint64_t SCRAMBLE = 0x719D83C953422DFAull;

struct Beat {
  bool valid;
  bool config;
  int i;
  int q;
};

// Reference decoder following the plan literally
struct Reference {
  std::deque<std::pair<int, int>> window;
  bool collecting = false;
  int index = 0;
  int sigma_re = 1;
  int sigma_im = 1;
  int soft[64];

  void reset() {
    window.assign(26, {0, 0});
    collecting = false;
    index = 0;
  }

  // Returns -1 for no tag, else the PLS field
  int step(const Beat &beat, int threshold) {
    if (!beat.valid || beat.config) {
      return -1;
    }
    window.pop_front();
    window.push_back({beat.i, beat.q});
    if (collecting) {
      int dr = (index % 2 == 0) ? beat.i : beat.q;
      int di = (index % 2 == 0) ? beat.q : -beat.i;
      int v = sigma_re * dr + sigma_im * di;
      if ((SCRAMBLE >> (63 - index)) & 1) {
        v = -v;
      }
      soft[index] = v;
      index++;
      if (index == 64) {
        collecting = false;
        return decode();
      }
      return -1;
    }
    long re = 0;
    long im = 0;
    for (int j = 0; j < 26; j++) {
      int z = (SOF >> (25 - j)) & 1;
      int s = 1 - 2 * z;
      int dr = (j % 2 == 0) ? window[j].first : window[j].second;
      int di = (j % 2 == 0) ? window[j].second : -window[j].first;
      re += s * dr;
      im += s * di;
    }
    long metric = labs(re) + labs(im);
    if (metric >= threshold) {
      collecting = true;
      index = 0;
      sigma_re = re >= 0 ? 1 : -1;
      sigma_im = im >= 0 ? 1 : -1;
    }
    return -1;
  }

  int decode() {
    long u[32];
    long e[32];
    for (int i = 0; i < 32; i++) {
      u[i] = soft[2 * i] + soft[2 * i + 1];
      e[i] = soft[2 * i] - soft[2 * i + 1];
    }
    long best = -1;
    int best_index = 0;
    bool best_negative = false;
    for (int g = 0; g < 64; g++) {
      int n = g % 32;
      long f = 0;
      for (int i = 0; i < 32; i++) {
        long x = g < 32 ? u[i] : e[i];
        f += (__builtin_popcount(n & i) & 1) ? -x : x;
      }
      if (labs(f) > best) {
        best = labs(f);
        best_index = g;
        best_negative = f < 0;
      }
    }
    int bits[7];
    for (int m = 0; m < 5; m++) {
      bits[m] = (best_index >> m) & 1;
    }
    bits[5] = best_negative;
    bits[6] = best_index >= 32;
    int field = 0;
    for (int m = 0; m < 7; m++) {
      field |= bits[m] << (6 - m);
    }
    return field;
  }
};

struct Generator {
  std::mt19937 random;
  std::deque<Beat> queue;
  std::vector<int> sent_fields;
  std::vector<size_t> sent_beats;

  explicit Generator(uint32_t seed) : random(seed) {}

  int uniform(int low, int high) {
    return std::uniform_int_distribution<int>(low, high)(random);
  }

  int clip(int x) {
    return x < -2048 ? -2048 : (x > 2047 ? 2047 : x);
  }

  // Push one π/2-BPSK symbol with the given bit and place parity
  void push_bit(int bit, int place, int amplitude_re, int amplitude_im, int noise) {
    int dr = (bit ? -1 : 1) * amplitude_re + uniform(-noise, noise);
    int di = (bit ? -1 : 1) * amplitude_im + uniform(-noise, noise);
    int i = place % 2 == 0 ? dr : -di;
    int q = place % 2 == 0 ? di : dr;
    push_symbol(clip(i), clip(q));
  }

  void push_symbol(int i, int q) {
    while (uniform(0, 9) == 0) {
      queue.push_back({uniform(0, 1) == 1, true, uniform(-2048, 2047), uniform(-2048, 2047)});
      if (uniform(0, 1)) {
        queue.back().valid = false;
      }
    }
    queue.push_back({true, false, i, q});
  }

  void push_header(int field, int amplitude_re, int amplitude_im, int noise) {
    for (int j = 0; j < 26; j++) {
      push_bit((SOF >> (25 - j)) & 1, j, amplitude_re, amplitude_im, noise);
    }
    int b[7];
    for (int m = 0; m < 7; m++) {
      b[m] = (field >> (6 - m)) & 1;
    }
    for (int i = 0; i < 32; i++) {
      int c = b[5];
      for (int m = 0; m < 5; m++) {
        c ^= b[m] & ((i >> m) & 1);
      }
      int pair[2] = {c, c ^ b[6]};
      for (int h = 0; h < 2; h++) {
        int k = 2 * i + h;
        int bit = pair[h] ^ (int)((SCRAMBLE >> (63 - k)) & 1);
        push_bit(bit, k, amplitude_re, amplitude_im, noise);
      }
    }
    sent_fields.push_back(field);
    sent_beats.push_back(queue.size() - 1);
  }

  void push_noise(int count, int amplitude) {
    for (int n = 0; n < count; n++) {
      push_symbol(clip(uniform(-amplitude, amplitude)), clip(uniform(-amplitude, amplitude)));
    }
  }
};

