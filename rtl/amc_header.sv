// PL header decoder

module amc_header (
  input  logic        clk,
  input  logic        reset_fanout_n,
  input  logic        beat_valid,
  input  logic        beat_config,
  input  logic [23:0] beat_data,
  input  logic [17:0] sof_threshold,
  output logic        header_found,
  output logic [6:0]  header_field
);

  localparam logic [25:0] SOF = 26'h18D2E82;
  localparam logic [63:0] SCRAMBLE = 64'h719D83C953422DFA;
  localparam int WINDOW = 25;
  localparam int CORRELATION_WIDTH = 17;
  localparam int SOFT_WIDTH = 14;
  localparam int PAIR_WIDTH = 15;
  localparam int TRANSFORM_WIDTH = 20;
  localparam int MAGNITUDE_WIDTH = 19;

  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  // SOF correlator

  logic                                data_beat;
  logic signed [11:0]                  symbol_i;
  logic signed [11:0]                  symbol_q;
  logic signed [11:0]                  window_i [WINDOW];
  logic signed [11:0]                  window_q [WINDOW];
  logic signed [CORRELATION_WIDTH-1:0] correlation_re_next;
  logic signed [CORRELATION_WIDTH-1:0] correlation_im_next;
  logic signed [CORRELATION_WIDTH-1:0] correlation_re;
  logic signed [CORRELATION_WIDTH-1:0] correlation_im;

  assign data_beat = beat_valid & !beat_config;
  assign symbol_i = beat_data[11:0];
  assign symbol_q = beat_data[23:12];

  // Shift the last 25 data symbols
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      for (int j = 0; j < WINDOW; j++) begin
        window_i[j] <= '0;
        window_q[j] <= '0;
      end
    end else if (data_beat) begin
      for (int j = 0; j < WINDOW - 1; j++) begin
        window_i[j] <= window_i[j + 1];
        window_q[j] <= window_q[j + 1];
      end
      window_i[WINDOW - 1] <= symbol_i;
      window_q[WINDOW - 1] <= symbol_q;
    end
  end

  // Sum the older window places a cycle ahead
  localparam int EARLY = 21;

  logic signed [CORRELATION_WIDTH-1:0] early_re_next;
  logic signed [CORRELATION_WIDTH-1:0] early_im_next;
  logic signed [CORRELATION_WIDTH-1:0] early_re;
  logic signed [CORRELATION_WIDTH-1:0] early_im;

  function automatic logic signed [CORRELATION_WIDTH-1:0] place_re(int j, logic signed [11:0] i, logic signed [11:0] q);
    logic signed [CORRELATION_WIDTH-1:0] value;
    value = j % 2 == 0 ? CORRELATION_WIDTH'(i) : CORRELATION_WIDTH'(q);
    return SOF[WINDOW - j] ? -value : value;
  endfunction

  function automatic logic signed [CORRELATION_WIDTH-1:0] place_im(int j, logic signed [11:0] i, logic signed [11:0] q);
    logic signed [CORRELATION_WIDTH-1:0] value;
    value = j % 2 == 0 ? CORRELATION_WIDTH'(q) : -CORRELATION_WIDTH'(i);
    return SOF[WINDOW - j] ? -value : value;
  endfunction

  always_comb begin
    early_re_next = '0;
    early_im_next = '0;
    for (int j = 0; j < EARLY; j++) begin
      early_re_next = early_re_next + place_re(j, window_i[j + 1], window_q[j + 1]);
      early_im_next = early_im_next + place_im(j, window_i[j + 1], window_q[j + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      early_re <= '0;
      early_im <= '0;
    end else if (data_beat) begin
      early_re <= early_re_next;
      early_im <= early_im_next;
    end
  end

  // Add the newest places to close the correlation
  always_comb begin
    correlation_re_next = early_re;
    correlation_im_next = early_im;
    for (int j = EARLY; j < WINDOW; j++) begin
      correlation_re_next = correlation_re_next + place_re(j, window_i[j], window_q[j]);
      correlation_im_next = correlation_im_next + place_im(j, window_i[j], window_q[j]);
    end
    correlation_re_next = correlation_re_next + place_re(WINDOW, symbol_i, symbol_q);
    correlation_im_next = correlation_im_next + place_im(WINDOW, symbol_i, symbol_q);
  end

  logic               detect_beat;
  logic signed [11:0] detect_i;
  logic signed [11:0] detect_q;

  always_ff @(posedge clk) begin
    correlation_re <= correlation_re_next;
    correlation_im <= correlation_im_next;
    detect_i <= symbol_i;
    detect_q <= symbol_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      detect_beat <= 1'b0;
    end else begin
      detect_beat <= data_beat;
    end
  end

  // Compare the metric with the threshold on every sign pair
  logic signed [19:0] threshold;
  logic signed [19:0] correlation_re_wide;
  logic signed [19:0] correlation_im_wide;
  logic signed [19:0] margin [4];
  logic               metric_reached;

  assign threshold = {2'b00, sof_threshold};
  assign correlation_re_wide = 20'(correlation_re);
  assign correlation_im_wide = 20'(correlation_im);
  assign margin[0] = correlation_re_wide + correlation_im_wide - threshold;
  assign margin[1] = correlation_re_wide - correlation_im_wide - threshold;
  assign margin[2] = correlation_im_wide - correlation_re_wide - threshold;
  assign margin[3] = -correlation_re_wide - correlation_im_wide - threshold;
  assign metric_reached = !margin[0][19] | !margin[1][19] | !margin[2][19] | !margin[3][19];

  // PLS collection

  logic       collecting;
  logic [5:0] pls_index;
  logic       sigma_re;
  logic       sigma_im;
  logic       pls_beat;
  logic       sof_found;

  assign pls_beat = detect_beat & collecting;
  assign sof_found = detect_beat & !collecting & metric_reached;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      collecting <= 1'b0;
      pls_index <= '0;
      sigma_re <= 1'b0;
      sigma_im <= 1'b0;
    end else if (sof_found) begin
      collecting <= 1'b1;
      pls_index <= '0;
      sigma_re <= !correlation_re[CORRELATION_WIDTH-1];
      sigma_im <= !correlation_im[CORRELATION_WIDTH-1];
    end else if (pls_beat) begin
      pls_index <= pls_index + 6'd1;
      if (pls_index == 6'd63) begin
        collecting <= 1'b0;
      end
    end
  end

  // Derotate, take the soft value and descramble
  logic                         scramble_bit;
  logic                         negate_i;
  logic                         negate_q;
  logic signed [SOFT_WIDTH-1:0] soft_i;
  logic signed [SOFT_WIDTH-1:0] soft_q;

  assign scramble_bit = SCRAMBLE[6'd63 - pls_index];
  assign negate_i = (pls_index[0] ? sigma_im : !sigma_re) ^ scramble_bit;
  assign negate_q = (pls_index[0] ? !sigma_re : !sigma_im) ^ scramble_bit;
  assign soft_i = negate_i ? -SOFT_WIDTH'(detect_i) : SOFT_WIDTH'(detect_i);
  assign soft_q = negate_q ? -SOFT_WIDTH'(detect_q) : SOFT_WIDTH'(detect_q);

  logic                         soft_valid;
  logic                         soft_odd;
  logic                         soft_last;
  logic [4:0]                   soft_pair;
  logic signed [SOFT_WIDTH-1:0] soft_value;
  logic signed [SOFT_WIDTH-1:0] soft_even;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= pls_beat;
    end
  end

  always_ff @(posedge clk) begin
    soft_value <= soft_i + soft_q;
    soft_odd <= pls_index[0];
    soft_pair <= pls_index[5:1];
    soft_last <= pls_index == 6'd63;
    if (soft_valid && !soft_odd) begin
      soft_even <= soft_value;
    end
  end

  // Pair sums and differences

  // The two accumulator banks swap every cycle, so bank_phase tells which one
  // the adders see. A pair needs two cycles, one for each bank, and a new pair
  // comes at most every second cycle.
  logic                         bank_phase;
  logic                         pair_ready;
  logic signed [PAIR_WIDTH-1:0] pair_sum;
  logic signed [PAIR_WIDTH-1:0] pair_difference;
  logic signed [PAIR_WIDTH-1:0] addend;
  logic signed [PAIR_WIDTH-1:0] addend_other;
  logic                         add_active;
  logic                         add_second;
  logic                         add_first;
  logic                         add_last;
  logic [31:1]                  add_flip;

  assign pair_ready = soft_valid & soft_odd;
  assign pair_sum = PAIR_WIDTH'(soft_even) + PAIR_WIDTH'(soft_value);
  assign pair_difference = PAIR_WIDTH'(soft_even) - PAIR_WIDTH'(soft_value);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      bank_phase <= 1'b0;
      add_active <= 1'b0;
      add_second <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
    end else begin
      bank_phase <= !bank_phase;
      if (pair_ready) begin
        add_active <= 1'b1;
        add_second <= 1'b0;
        add_first <= soft_pair == 5'd0;
        add_last <= soft_last;
      end else if (add_active && !add_second) begin
        add_second <= 1'b1;
      end else begin
        add_active <= 1'b0;
        add_second <= 1'b0;
        add_first <= 1'b0;
        add_last <= 1'b0;
      end
    end
  end

  // Hold the Hadamard signs of the pair, (-1) to the popcount of n AND i
  always_ff @(posedge clk) begin
    if (pair_ready) begin
      addend <= bank_phase ? pair_difference : pair_sum;
      addend_other <= bank_phase ? pair_sum : pair_difference;
      for (int n = 1; n < 32; n++) begin
        add_flip[n] <= ^(soft_pair & 5'(n));
      end
    end else if (add_active && !add_second) begin
      addend <= addend_other;
    end else begin
      addend <= '0;
    end
  end

  // Hadamard transforms by accumulation
  logic signed [TRANSFORM_WIDTH-1:0] bank_a [32];
  logic signed [TRANSFORM_WIDTH-1:0] bank_b [32];
  logic [TRANSFORM_WIDTH-1:0]        addend_wide;

  assign addend_wide = TRANSFORM_WIDTH'(addend);

  for (genvar n = 0; n < 32; n++) begin : g_accumulate
    logic [TRANSFORM_WIDTH-1:0] base;
    logic                       flip;

    if (n == 0) begin : g_plain
      assign flip = 1'b0;
    end else begin : g_signed
      assign flip = add_flip[n];
    end

    assign base = add_first ? '0 : bank_a[n];

    always_ff @(posedge clk) begin
      bank_a[n] <= bank_b[n];
      bank_b[n] <= base + (addend_wide ^ {TRANSFORM_WIDTH{flip}}) + TRANSFORM_WIDTH'(flip);
    end
  end

  logic final_bank;
  logic final_second;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      final_bank <= 1'b0;
    end else begin
      final_bank <= add_active & add_last;
    end
  end

  always_ff @(posedge clk) begin
    final_second <= add_second;
  end

  // Maximum of the magnitudes

  // A magnitude travels as its ones' complement and its sign, so that no
  // increment stands before the first comparison. The sign doubles as the
  // missing one.
  function automatic logic not_smaller(
    input logic [MAGNITUDE_WIDTH-1:0] left_folded,
    input logic                       left_negative,
    input logic [MAGNITUDE_WIDTH-1:0] right_folded,
    input logic                       right_negative
  );
    logic [MAGNITUDE_WIDTH:0] difference;
    difference = {1'b0, left_folded} + {1'b0, ~right_folded} + (MAGNITUDE_WIDTH + 1)'(left_negative) + (MAGNITUDE_WIDTH + 1)'(!right_negative);
    return difference[MAGNITUDE_WIDTH];
  endfunction

  logic [MAGNITUDE_WIDTH-1:0] folded [32];
  logic                       folded_negative [32];

  for (genvar n = 0; n < 32; n++) begin : g_fold
    assign folded_negative[n] = bank_b[n][TRANSFORM_WIDTH-1];
    assign folded[n] = bank_b[n][MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{folded_negative[n]}};
  end

  // Reduce 32 to 16 in the cycle after the bank is final
  logic                       level1_valid;
  logic                       level1_second;
  logic                       level1_high;
  logic [MAGNITUDE_WIDTH-1:0] level1_folded [16];
  logic                       level1_negative [16];
  logic                       level1_index [16];

  for (genvar g = 0; g < 16; g++) begin : g_level1
    logic pick_left;

    assign pick_left = not_smaller(folded[2 * g], folded_negative[2 * g], folded[2 * g + 1], folded_negative[2 * g + 1]);

    always_ff @(posedge clk) begin
      level1_folded[g] <= pick_left ? folded[2 * g] : folded[2 * g + 1];
      level1_negative[g] <= pick_left ? folded_negative[2 * g] : folded_negative[2 * g + 1];
      level1_index[g] <= !pick_left;
    end
  end

  // Reduce 16 to 4
  logic                       level3_valid;
  logic                       level3_second;
  logic                       level3_high;
  logic [MAGNITUDE_WIDTH-1:0] level3_folded [4];
  logic                       level3_negative [4];
  logic [2:0]                 level3_index [4];

  for (genvar g = 0; g < 4; g++) begin : g_level3
    logic                       left_wins;
    logic                       right_wins;
    logic                       pick_left;
    logic [MAGNITUDE_WIDTH-1:0] left_folded;
    logic [MAGNITUDE_WIDTH-1:0] right_folded;
    logic                       left_negative;
    logic                       right_negative;
    logic [1:0]                 left_index;
    logic [1:0]                 right_index;

    assign left_wins = not_smaller(level1_folded[4 * g], level1_negative[4 * g], level1_folded[4 * g + 1], level1_negative[4 * g + 1]);
    assign right_wins = not_smaller(level1_folded[4 * g + 2], level1_negative[4 * g + 2], level1_folded[4 * g + 3], level1_negative[4 * g + 3]);
    assign left_folded = left_wins ? level1_folded[4 * g] : level1_folded[4 * g + 1];
    assign left_negative = left_wins ? level1_negative[4 * g] : level1_negative[4 * g + 1];
    assign left_index = left_wins ? {1'b0, level1_index[4 * g]} : {1'b1, level1_index[4 * g + 1]};
    assign right_folded = right_wins ? level1_folded[4 * g + 2] : level1_folded[4 * g + 3];
    assign right_negative = right_wins ? level1_negative[4 * g + 2] : level1_negative[4 * g + 3];
    assign right_index = right_wins ? {1'b0, level1_index[4 * g + 2]} : {1'b1, level1_index[4 * g + 3]};
    assign pick_left = not_smaller(left_folded, left_negative, right_folded, right_negative);

    always_ff @(posedge clk) begin
      level3_folded[g] <= pick_left ? left_folded : right_folded;
      level3_negative[g] <= pick_left ? left_negative : right_negative;
      level3_index[g] <= pick_left ? {1'b0, left_index} : {1'b1, right_index};
    end
  end

  // Reduce 4 to 1
  logic                       level5_valid;
  logic                       level5_second;
  logic                       level5_high;
  logic [MAGNITUDE_WIDTH-1:0] level5_folded;
  logic                       level5_negative;
  logic [4:0]                 level5_index;

  logic                       top_left_wins;
  logic                       top_right_wins;
  logic                       top_pick_left;
  logic [MAGNITUDE_WIDTH-1:0] top_left_folded;
  logic [MAGNITUDE_WIDTH-1:0] top_right_folded;
  logic                       top_left_negative;
  logic                       top_right_negative;
  logic [3:0]                 top_left_index;
  logic [3:0]                 top_right_index;

  assign top_left_wins = not_smaller(level3_folded[0], level3_negative[0], level3_folded[1], level3_negative[1]);
  assign top_right_wins = not_smaller(level3_folded[2], level3_negative[2], level3_folded[3], level3_negative[3]);
  assign top_left_folded = top_left_wins ? level3_folded[0] : level3_folded[1];
  assign top_left_negative = top_left_wins ? level3_negative[0] : level3_negative[1];
  assign top_left_index = top_left_wins ? {1'b0, level3_index[0]} : {1'b1, level3_index[1]};
  assign top_right_folded = top_right_wins ? level3_folded[2] : level3_folded[3];
  assign top_right_negative = top_right_wins ? level3_negative[2] : level3_negative[3];
  assign top_right_index = top_right_wins ? {1'b0, level3_index[2]} : {1'b1, level3_index[3]};
  assign top_pick_left = not_smaller(top_left_folded, top_left_negative, top_right_folded, top_right_negative);

  always_ff @(posedge clk) begin
    level5_folded <= top_pick_left ? top_left_folded : top_right_folded;
    level5_negative <= top_pick_left ? top_left_negative : top_right_negative;
    level5_index <= top_pick_left ? {1'b0, top_left_index} : {1'b1, top_right_index};
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      level1_valid <= 1'b0;
      level3_valid <= 1'b0;
      level5_valid <= 1'b0;
    end else begin
      level1_valid <= final_bank;
      level3_valid <= level1_valid;
      level5_valid <= level3_valid;
    end
  end

  always_ff @(posedge clk) begin
    level1_second <= final_second;
    level1_high <= bank_phase;
    level3_second <= level1_second;
    level3_high <= level1_high;
    level5_second <= level3_second;
    level5_high <= level3_high;
  end

  // Join the two transforms, the lower index on a tie
  logic [MAGNITUDE_WIDTH-1:0] held_folded;
  logic                       held_negative;
  logic [4:0]                 held_index;
  logic                       held_high;
  logic                       held_not_smaller;
  logic                       latest_not_smaller;
  logic                       held_wins;
  logic                       winner_negative;
  logic [4:0]                 winner_index;
  logic                       winner_high;

  always_ff @(posedge clk) begin
    if (level5_valid && !level5_second) begin
      held_folded <= level5_folded;
      held_negative <= level5_negative;
      held_index <= level5_index;
      held_high <= level5_high;
    end
  end

  assign held_not_smaller = not_smaller(held_folded, held_negative, level5_folded, level5_negative);
  assign latest_not_smaller = not_smaller(level5_folded, level5_negative, held_folded, held_negative);
  assign held_wins = held_high ? !latest_not_smaller : held_not_smaller;
  assign winner_negative = held_wins ? held_negative : level5_negative;
  assign winner_index = held_wins ? held_index : level5_index;
  assign winner_high = held_wins ? held_high : level5_high;

  // Publish the PLS field with b0 first
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      header_found <= 1'b0;
      header_field <= '0;
    end else begin
      header_found <= level5_valid & level5_second;
      if (level5_valid && level5_second) begin
        header_field <= {winner_index[0], winner_index[1], winner_index[2], winner_index[3], winner_index[4], winner_negative, winner_high};
      end
    end
  end

endmodule
