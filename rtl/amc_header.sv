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
  localparam int SOF_LENGTH = 26;
  localparam int CORRELATION_WIDTH = 17;
  localparam int SOFT_WIDTH = 14;
  localparam int PAIR_WIDTH = 15;
  localparam int TRANSFORM_WIDTH = 20;
  localparam int MAGNITUDE_WIDTH = 19;

  // Width of a partial correlation over m window places
  function automatic int partial_width(int m);
    int width;
    width = 2;
    for (int k = 0; k < 24; k++) begin
      if ((1 << k) <= 2048 * m) begin
        width = k + 2;
      end
    end
    return width;
  endfunction

  function automatic int partial_offset(int m);
    int offset;
    offset = 0;
    for (int k = 1; k < m; k++) begin
      offset += partial_width(k);
    end
    return offset;
  endfunction

  localparam int CHAIN_BITS = partial_offset(SOF_LENGTH);

  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  // SOF correlator

  logic                                data_beat;
  logic signed [11:0]                  symbol_i;
  logic signed [11:0]                  symbol_q;
  logic [CHAIN_BITS-1:0]               chain_re;
  logic [CHAIN_BITS-1:0]               chain_im;
  logic signed [CORRELATION_WIDTH-1:0] correlation_re_next;
  logic signed [CORRELATION_WIDTH-1:0] correlation_im_next;
  logic signed [CORRELATION_WIDTH-1:0] correlation_re;
  logic signed [CORRELATION_WIDTH-1:0] correlation_im;

  assign data_beat = beat_valid & !beat_config;
  assign symbol_i = beat_data[11:0];
  assign symbol_q = beat_data[23:12];

  // Advance the transposed correlator by one data symbol
  for (genvar m = 1; m < SOF_LENGTH; m++) begin : g_chain
    localparam int WIDTH = partial_width(m);
    localparam int OFFSET = partial_offset(m);
    localparam int PLACE = m - 1;
    localparam bit FLIP = SOF[SOF_LENGTH - 1 - PLACE];
    localparam bit ODD = PLACE[0];

    logic signed [WIDTH-1:0] term_re;
    logic signed [WIDTH-1:0] term_im;
    logic signed [WIDTH-1:0] sum_re;
    logic signed [WIDTH-1:0] sum_im;

    if (ODD) begin : g_odd
      assign term_re = FLIP ? -WIDTH'(symbol_q) : WIDTH'(symbol_q);
      assign term_im = FLIP ? WIDTH'(symbol_i) : -WIDTH'(symbol_i);
    end else begin : g_even
      assign term_re = FLIP ? -WIDTH'(symbol_i) : WIDTH'(symbol_i);
      assign term_im = FLIP ? -WIDTH'(symbol_q) : WIDTH'(symbol_q);
    end

    if (m == 1) begin : g_first
      assign sum_re = term_re;
      assign sum_im = term_im;
    end else begin : g_next
      localparam int PREVIOUS_WIDTH = partial_width(m - 1);
      localparam int PREVIOUS_OFFSET = partial_offset(m - 1);
      logic signed [PREVIOUS_WIDTH-1:0] previous_re;
      logic signed [PREVIOUS_WIDTH-1:0] previous_im;
      assign previous_re = chain_re[PREVIOUS_OFFSET +: PREVIOUS_WIDTH];
      assign previous_im = chain_im[PREVIOUS_OFFSET +: PREVIOUS_WIDTH];
      assign sum_re = WIDTH'(previous_re) + term_re;
      assign sum_im = WIDTH'(previous_im) + term_im;
    end

    always_ff @(posedge clk) begin
      if (!reset_local_n) begin
        chain_re[OFFSET +: WIDTH] <= '0;
        chain_im[OFFSET +: WIDTH] <= '0;
      end else if (data_beat) begin
        chain_re[OFFSET +: WIDTH] <= sum_re;
        chain_im[OFFSET +: WIDTH] <= sum_im;
      end
    end
  end

  // Close the window on the newest symbol
  localparam int LAST_OFFSET = partial_offset(SOF_LENGTH - 1);
  localparam int LAST_WIDTH = partial_width(SOF_LENGTH - 1);
  localparam bit LAST_FLIP = SOF[0];

  logic signed [LAST_WIDTH-1:0] last_re;
  logic signed [LAST_WIDTH-1:0] last_im;

  assign last_re = chain_re[LAST_OFFSET +: LAST_WIDTH];
  assign last_im = chain_im[LAST_OFFSET +: LAST_WIDTH];
  assign correlation_re_next = LAST_FLIP ? CORRELATION_WIDTH'(last_re) - CORRELATION_WIDTH'(symbol_q) : CORRELATION_WIDTH'(last_re) + CORRELATION_WIDTH'(symbol_q);
  assign correlation_im_next = LAST_FLIP ? CORRELATION_WIDTH'(last_im) + CORRELATION_WIDTH'(symbol_i) : CORRELATION_WIDTH'(last_im) - CORRELATION_WIDTH'(symbol_i);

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
  logic [4:0]                   add_pair;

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

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      addend <= bank_phase ? pair_difference : pair_sum;
      addend_other <= bank_phase ? pair_sum : pair_difference;
      add_pair <= soft_pair;
    end else if (add_active && !add_second) begin
      addend <= addend_other;
    end else begin
      addend <= '0;
    end
  end

  // Hadamard transforms by accumulation
  logic signed [TRANSFORM_WIDTH-1:0] bank_a [32];
  logic signed [TRANSFORM_WIDTH-1:0] bank_b [32];

  for (genvar n = 0; n < 32; n++) begin : g_accumulate
    logic                              flip;
    logic signed [TRANSFORM_WIDTH-1:0] base;
    logic signed [TRANSFORM_WIDTH-1:0] term;

    assign flip = ^(add_pair & 5'(n));
    assign base = add_first ? '0 : bank_a[n];
    assign term = flip ? -TRANSFORM_WIDTH'(addend) : TRANSFORM_WIDTH'(addend);

    always_ff @(posedge clk) begin
      bank_a[n] <= bank_b[n];
      bank_b[n] <= base + term;
    end
  end

  // Take magnitudes of the finished bank
  logic                             final_bank;
  logic                             final_second;
  logic                             magnitude_valid;
  logic                             magnitude_second;
  logic                             magnitude_high;
  logic [MAGNITUDE_WIDTH-1:0]       magnitude [32];
  logic                             magnitude_negative [32];

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      final_bank <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      final_bank <= add_active & add_last;
      magnitude_valid <= final_bank;
    end
  end

  always_ff @(posedge clk) begin
    final_second <= add_second;
    magnitude_second <= final_second;
    magnitude_high <= bank_phase;
  end

  for (genvar n = 0; n < 32; n++) begin : g_magnitude
    always_ff @(posedge clk) begin
      magnitude[n] <= bank_b[n][TRANSFORM_WIDTH-1] ? MAGNITUDE_WIDTH'(-bank_b[n]) : MAGNITUDE_WIDTH'(bank_b[n]);
      magnitude_negative[n] <= bank_b[n][TRANSFORM_WIDTH-1];
    end
  end

  // Maximum over 32 magnitudes, two levels a cycle

  logic                       quarter_valid;
  logic                       quarter_second;
  logic                       quarter_high;
  logic [MAGNITUDE_WIDTH-1:0] quarter_magnitude [8];
  logic                       quarter_negative [8];
  logic [1:0]                 quarter_index [8];

  for (genvar g = 0; g < 8; g++) begin : g_quarter
    logic                       left_wins;
    logic                       right_wins;
    logic                       pick_left;
    logic [MAGNITUDE_WIDTH-1:0] left_magnitude;
    logic [MAGNITUDE_WIDTH-1:0] right_magnitude;
    logic                       left_negative;
    logic                       right_negative;

    assign left_wins = magnitude[4 * g] >= magnitude[4 * g + 1];
    assign right_wins = magnitude[4 * g + 2] >= magnitude[4 * g + 3];
    assign left_magnitude = left_wins ? magnitude[4 * g] : magnitude[4 * g + 1];
    assign left_negative = left_wins ? magnitude_negative[4 * g] : magnitude_negative[4 * g + 1];
    assign right_magnitude = right_wins ? magnitude[4 * g + 2] : magnitude[4 * g + 3];
    assign right_negative = right_wins ? magnitude_negative[4 * g + 2] : magnitude_negative[4 * g + 3];
    assign pick_left = left_magnitude >= right_magnitude;

    always_ff @(posedge clk) begin
      quarter_magnitude[g] <= pick_left ? left_magnitude : right_magnitude;
      quarter_negative[g] <= pick_left ? left_negative : right_negative;
      quarter_index[g] <= pick_left ? {1'b0, !left_wins} : {1'b1, !right_wins};
    end
  end

  logic                       half_valid;
  logic                       half_second;
  logic                       half_high;
  logic [MAGNITUDE_WIDTH-1:0] half_magnitude [2];
  logic                       half_negative [2];
  logic [3:0]                 half_index [2];

  for (genvar g = 0; g < 2; g++) begin : g_half
    logic                       left_wins;
    logic                       right_wins;
    logic                       pick_left;
    logic [MAGNITUDE_WIDTH-1:0] left_magnitude;
    logic [MAGNITUDE_WIDTH-1:0] right_magnitude;
    logic                       left_negative;
    logic                       right_negative;
    logic [2:0]                 left_index;
    logic [2:0]                 right_index;

    assign left_wins = quarter_magnitude[4 * g] >= quarter_magnitude[4 * g + 1];
    assign right_wins = quarter_magnitude[4 * g + 2] >= quarter_magnitude[4 * g + 3];
    assign left_magnitude = left_wins ? quarter_magnitude[4 * g] : quarter_magnitude[4 * g + 1];
    assign left_negative = left_wins ? quarter_negative[4 * g] : quarter_negative[4 * g + 1];
    assign left_index = left_wins ? {1'b0, quarter_index[4 * g]} : {1'b1, quarter_index[4 * g + 1]};
    assign right_magnitude = right_wins ? quarter_magnitude[4 * g + 2] : quarter_magnitude[4 * g + 3];
    assign right_negative = right_wins ? quarter_negative[4 * g + 2] : quarter_negative[4 * g + 3];
    assign right_index = right_wins ? {1'b0, quarter_index[4 * g + 2]} : {1'b1, quarter_index[4 * g + 3]};
    assign pick_left = left_magnitude >= right_magnitude;

    always_ff @(posedge clk) begin
      half_magnitude[g] <= pick_left ? left_magnitude : right_magnitude;
      half_negative[g] <= pick_left ? left_negative : right_negative;
      half_index[g] <= pick_left ? {1'b0, left_index} : {1'b1, right_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      quarter_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      quarter_valid <= magnitude_valid;
      half_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarter_second <= magnitude_second;
    quarter_high <= magnitude_high;
    half_second <= quarter_second;
    half_high <= quarter_high;
  end

  // Join the two transforms, the lower index on a tie
  logic                       bank_pick_left;
  logic [MAGNITUDE_WIDTH-1:0] bank_magnitude;
  logic                       bank_negative;
  logic [4:0]                 bank_index;
  logic [MAGNITUDE_WIDTH-1:0] held_magnitude;
  logic                       held_negative;
  logic [4:0]                 held_index;
  logic                       held_high;
  logic                       held_wins;
  logic                       winner_negative;
  logic [4:0]                 winner_index;
  logic                       winner_high;

  assign bank_pick_left = half_magnitude[0] >= half_magnitude[1];
  assign bank_magnitude = bank_pick_left ? half_magnitude[0] : half_magnitude[1];
  assign bank_negative = bank_pick_left ? half_negative[0] : half_negative[1];
  assign bank_index = bank_pick_left ? {1'b0, half_index[0]} : {1'b1, half_index[1]};

  always_ff @(posedge clk) begin
    if (half_valid && !half_second) begin
      held_magnitude <= bank_magnitude;
      held_negative <= bank_negative;
      held_index <= bank_index;
      held_high <= half_high;
    end
  end

  assign held_wins = held_high ? held_magnitude > bank_magnitude : held_magnitude >= bank_magnitude;
  assign winner_negative = held_wins ? held_negative : bank_negative;
  assign winner_index = held_wins ? held_index : bank_index;
  assign winner_high = held_wins ? held_high : half_high;

  // Publish the PLS field with b0 first
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      header_found <= 1'b0;
      header_field <= '0;
    end else begin
      header_found <= half_valid & half_second;
      header_field <= {winner_index[0], winner_index[1], winner_index[2], winner_index[3], winner_index[4], winner_negative, winner_high};
    end
  end

endmodule
