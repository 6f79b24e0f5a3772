// Input stage

module amc_input_stage (
  input  logic        clk,
  input  logic        reset_fanout_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_config,
  input  logic [23:0] beat_data,

  input  logic        dwell_open,
  input  logic [4:0]  dwell_log2,
  output logic        dwell_last,
  input  logic        count_enable_d,

  input  logic        cfg_write,
  input  logic [2:0]  cfg_target,
  input  logic [9:0]  cfg_address,
  input  logic [31:0] cfg_data,

  input  logic [23:0] power_complete,
  input  logic        power_complete_valid,

  output logic        bc_mark,
  output logic [11:0] bc_phase,
  output logic [3:0]  bc_ring,
  output logic [11:0] bc_i,
  output logic [11:0] bc_q
);

  localparam int THRESHOLDS = 15;
  localparam int DEPTH = 10;
  localparam logic [23:0] POWER_RESET = 24'h100000;

  // Register the reset locally
  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  // Copy the count enable
  logic count_enable;

  always_ff @(posedge clk) begin
    count_enable <= count_enable_d;
  end

  // Mark the counted symbols
  logic        mark_now;
  logic        dwell_full;
  logic        mark_final;
  logic [15:0] mark_count;
  logic [15:0] final_count;

  assign final_count = 16'((17'd1 << dwell_log2) - 17'd1);
  assign mark_now = beat_valid & !beat_config & dwell_open & !dwell_full;
  assign mark_final = mark_count == final_count;

  always_ff @(posedge clk) begin
    if (!reset_local_n || !dwell_open) begin
      mark_count <= '0;
      dwell_full <= 1'b0;
    end else if (mark_now) begin
      mark_count <= mark_count + 16'd1;
      dwell_full <= mark_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      dwell_last <= 1'b0;
    else
      dwell_last <= mark_now & mark_final;
  end

  // Carry the marks to the broadcast register
  logic [DEPTH-1:1] mark_pipe;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      mark_pipe <= '0;
      bc_mark <= 1'b0;
    end else begin
      mark_pipe <= {mark_pipe[DEPTH-2:1], mark_now};
      bc_mark <= mark_pipe[DEPTH-1];
    end
  end

  // Gate the symbol datapath while no mark is in flight
  // The marks in flight keep the gate open on their own, so a late or early count enable
  // can never lose the data of a marked symbol.
  logic data_enable;
  logic data_clk;

  assign data_enable = count_enable | mark_now | (|mark_pipe) | !reset_local_n;

  amc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Delay the symbol to the broadcast register
  logic [23:0] symbol_pipe [1:DEPTH-1];

  always_ff @(posedge data_clk) begin
    symbol_pipe[1] <= beat_data;
    for (int r = 2; r < DEPTH; r++)
      symbol_pipe[r] <= symbol_pipe[r - 1];
  end

  // Compute the phase
  logic [11:0] phase;

  amc_phase u_phase (
    .clk   (data_clk),
    .in_i  (beat_data[11:0]),
    .in_q  (beat_data[23:12]),
    .phase (phase)
  );

  // Compute the power p = I^2 + Q^2 from rank 7
  logic signed [11:0] power_i;
  logic signed [11:0] power_q;
  logic [23:0]        power;

  assign power_i = symbol_pipe[7][11:0];
  assign power_q = symbol_pipe[7][23:12];

  always_ff @(posedge data_clk) begin
    power <= 24'(power_i * power_i) + 24'(power_q * power_q);
  end

  // Write the threshold table
  logic [15:0] threshold [16];
  logic        threshold_write;
  logic        power_write;

  assign threshold_write = cfg_write && cfg_target == 3'd3;
  assign power_write = cfg_write && cfg_target == 3'd1 && cfg_address == 10'd2;

  for (genvar n = 0; n < THRESHOLDS; n++) begin : g_threshold
    logic threshold_clk;

    amc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((threshold_write && cfg_address == 10'(n)) || !reset_local_n),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    logic [15:0] value;

    always_ff @(posedge threshold_clk) begin
      if (!reset_local_n)
        value <= 16'(512 * (n + 1));
      else
        value <= cfg_data[15:0];
    end

    assign threshold[n] = value;
  end

  // Read zero past the last threshold, where the scaling pass rests
  // Index 15 would otherwise read an undefined word, which each tool fills in its own way.
  assign threshold[THRESHOLDS] = '0;

  // Load the reference power
  logic [23:0] reference_power;

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      reference_power <= POWER_RESET;
    else if (power_write)
      reference_power <= cfg_data[23:0];
    else if (power_complete_valid)
      reference_power <= power_complete;
  end

  // Restart the scaling pass after every change of T or Pref
  logic       scale_busy;
  logic [3:0] scale_index;
  logic [1:0] scale_digit;
  logic       scale_restart;

  assign scale_restart = threshold_write | power_write | power_complete_valid;

  // Run one pass after reset too, because the scaled thresholds have no reset
  always_ff @(posedge clk) begin
    if (!reset_local_n || scale_restart) begin
      scale_busy <= 1'b1;
      scale_index <= '0;
      scale_digit <= 2'd3;
    end else if (scale_busy) begin
      scale_digit <= scale_digit - 2'd1;
      if (scale_digit == 2'd0) begin
        scale_index <= scale_index + 4'd1;
        scale_busy <= scale_index != 4'(THRESHOLDS - 1);
      end
    end
  end

  // Select one 4-bit digit of T, most significant digit first
  logic [15:0] scale_threshold;
  logic [3:0]  nibble;
  logic        nibble_valid;
  logic        nibble_first;
  logic        nibble_last;
  logic [3:0]  nibble_index;

  assign scale_threshold = threshold[scale_index];

  always_ff @(posedge clk) begin
    nibble <= scale_threshold[scale_digit * 4 +: 4];
    nibble_first <= scale_digit == 2'd3;
    nibble_last <= scale_digit == 2'd0;
    nibble_index <= scale_index;
  end

  // Multiply Pref by the digit
  logic [27:0] partial;
  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic [3:0]  partial_index;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      nibble_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      nibble_valid <= scale_busy;
      partial_valid <= nibble_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial <= nibble * reference_power;
    partial_first <= nibble_first;
    partial_last <= nibble_last;
    partial_index <= nibble_index;
  end

  // Accumulate the digits
  logic [39:0] product;
  logic        product_done;
  logic [3:0]  product_index;

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      product_done <= 1'b0;
    else
      product_done <= partial_valid & partial_last;
  end

  always_ff @(posedge clk) begin
    product <= partial_first ? 40'(partial) : {product[35:0], 4'd0} + 40'(partial);
    product_index <= partial_index;
  end

  // Store S_n = (T_n Pref) >> 12, saturated above the largest power
  logic [23:0] scaled [THRESHOLDS];
  logic [23:0] scaled_value;

  assign scaled_value = |product[39:36] ? 24'hFFFFFF : product[35:12];

  for (genvar n = 0; n < THRESHOLDS; n++) begin : g_scaled
    logic scaled_clk;

    amc_clock_gate u_gate (
      .clk         (clk),
      .enable      (product_done && product_index == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (scaled_clk)
    );

    logic [23:0] value;

    always_ff @(posedge scaled_clk) begin
      value <= scaled_value;
    end

    assign scaled[n] = value;
  end

  // Compare the power with every scaled threshold
  logic [THRESHOLDS-1:0] above;

  always_ff @(posedge data_clk) begin
    for (int n = 0; n < THRESHOLDS; n++)
      above[n] <= power >= scaled[n];
  end

  // Count the ring and load the broadcast register
  logic [3:0] ring;

  always_comb begin
    ring = '0;
    for (int n = 0; n < THRESHOLDS; n++)
      ring = ring + 4'(above[n]);
  end

  always_ff @(posedge data_clk) begin
    bc_phase <= phase;
    bc_ring <= ring;
    bc_i <= symbol_pipe[DEPTH-1][11:0];
    bc_q <= symbol_pipe[DEPTH-1][23:12];
  end

endmodule
