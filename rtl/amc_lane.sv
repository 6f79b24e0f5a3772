// Hypothesis lane

module amc_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_fanout_n,

  input  logic        count_enable_d,
  input  logic        bc_mark,
  input  logic [11:0] bc_phase,
  input  logic [3:0]  bc_ring,

  input  logic        lane_busy,
  input  logic        load_valid,
  input  logic [4:0]  load_lane,
  input  logic        load_active,
  input  logic [23:0] load_offset,
  input  logic        hist_read,
  input  logic        hist_clear,
  input  logic [6:0]  hist_word,
  input  logic        score_clear,
  input  logic        score_valid,
  input  logic [1:0]  score_field,
  input  logic [3:0]  score_shift,
  input  logic [63:0] template_word,
  input  logic        best_valid,
  input  logic [2:0]  best_index,

  output logic [16:0] best_score,
  output logic [2:0]  best_template
);

  logic        reset_local_n;
  logic        count_enable_q;
  logic        count_enable_hold;
  logic        gated_clk;

  logic        load_here;
  logic        active;
  logic [23:0] offset;
  logic [11:0] accumulator_low;
  logic [11:0] accumulator_high;
  logic        accumulator_carry;
  logic [12:0] accumulator_sum;

  logic        mark_valid;
  logic [11:0] mark_phase;
  logic [3:0]  mark_ring;
  logic [4:0]  sector;

  logic        read_valid;
  logic [8:0]  read_bin;
  logic        data_valid;
  logic [8:0]  data_bin;
  logic        merge_valid;
  logic [8:0]  merge_bin;
  logic [15:0] merge_increment;
  logic        merge_near_hit;
  logic        bypass_valid;
  logic [8:0]  bypass_bin;
  logic [15:0] bypass_count;
  logic        bypass_far_hit;
  logic [15:0] merge_new;
  logic        merge_write;

  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;

  logic [1:0]  field_select;
  logic [15:0] read_field;
  logic [15:0] shifted_count;
  logic [7:0]  scaled_next;
  logic        scaled_valid;
  logic [7:0]  scaled;
  logic        distance_valid;
  logic [7:0][16:0] scores;

  function automatic logic [15:0] increment(input logic [15:0] count);
    return (&count) ? count : count + 16'd1;
  endfunction
  logic [16:0] indexed_score;

  // Register reset and count enable on the free clock
  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      count_enable_q <= 1'b0;
      count_enable_hold <= 1'b0;
    end else begin
      count_enable_q <= count_enable_d;
      count_enable_hold <= count_enable_q;
    end
  end

  // Gate the lane while it neither counts nor scores
  // The hold term keeps the edge after the enable falls, which clears the valids.
  amc_clock_gate u_gate (
    .clk         (clk),
    .enable      (count_enable_q | count_enable_hold | lane_busy | !reset_local_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Load the candidate of the next dwell
  assign load_here = load_valid && (load_lane == 5'(LANE));

  always_ff @(posedge gated_clk) begin
    if (!reset_local_n) begin
      active <= 1'b0;
    end else if (load_here) begin
      active <= load_active;
    end
  end

  // Take the broadcast symbol
  always_ff @(posedge gated_clk) begin
    if (!reset_local_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= bc_mark & count_enable_q & active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bc_mark) begin
      mark_phase <= bc_phase;
      mark_ring <= bc_ring;
    end
  end

  // Advance the accumulator once a counted symbol
  // The carry out of the low half reaches the high half one symbol later, so the high
  // half plus the pending carry is the phase, and the derotation adds both in one sum.
  assign accumulator_sum = {1'b0, accumulator_low} + {1'b0, offset[11:0]};

  always_ff @(posedge gated_clk) begin
    if (load_here) begin
      offset <= load_offset;
      accumulator_low <= '0;
      accumulator_high <= '0;
      accumulator_carry <= 1'b0;
    end else if (mark_valid) begin
      accumulator_low <= accumulator_sum[11:0];
      accumulator_high <= accumulator_high + offset[23:12] + 12'(accumulator_carry);
      accumulator_carry <= accumulator_sum[12];
    end
  end

  // Derotate by the top 12 bits of the accumulator
  assign sector = 5'((mark_phase + ~accumulator_high + 12'(!accumulator_carry)) >> 7);

  // Track each symbol through the read, data and merge stages
  always_ff @(posedge gated_clk) begin
    if (!reset_local_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      merge_valid <= 1'b0;
      merge_near_hit <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      read_valid <= mark_valid & count_enable_q;
      data_valid <= read_valid & count_enable_q;
      merge_valid <= data_valid & count_enable_q;
      merge_near_hit <= merge_write && (merge_bin == data_bin);
      bypass_valid <= merge_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mark_valid) begin
      read_bin <= {mark_ring, sector};
    end
    if (read_valid) begin
      data_bin <= read_bin;
    end
    if (data_valid) begin
      merge_bin <= data_bin;
      merge_increment <= increment(bypass_far_hit ? bypass_count : read_field);
    end
    if (merge_write) begin
      bypass_bin <= merge_bin;
      bypass_count <= merge_new;
    end
  end

  // Cover the write that the read of this symbol missed
  assign bypass_far_hit = bypass_valid && (bypass_bin == data_bin);

  // Increment with saturation in a one-cycle loop through the bypass
  assign merge_new = merge_near_hit ? increment(bypass_count) : merge_increment;
  assign merge_write = merge_valid & count_enable_q;

  // Drive the histogram memory
  assign ram_read_enable = (read_valid & count_enable_q) | hist_read;
  assign ram_read_address = hist_read ? hist_word : read_bin[8:2];
  assign ram_write_enable = merge_write | hist_clear;
  assign ram_write_address = hist_clear ? hist_word : merge_bin[8:2];
  assign ram_write_data = hist_clear ? 64'd0 : {4{merge_new}};

  always_comb begin
    ram_write_mask = '0;
    if (hist_clear) begin
      ram_write_mask = '1;
    end else begin
      case (merge_bin[1:0])
        2'd0: ram_write_mask[15:0] = 16'hffff;
        2'd1: ram_write_mask[31:16] = 16'hffff;
        2'd2: ram_write_mask[47:32] = 16'hffff;
        default: ram_write_mask[63:48] = 16'hffff;
      endcase
    end
  end

  amc_hist_ram u_hist (
    .clk           (clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  // Select one count of the word read
  assign field_select = score_valid ? score_field : data_bin[1:0];
  assign read_field = ram_read_data[16 * field_select +: 16];

  // Scale the count for scoring
  assign shifted_count = read_field >> score_shift;
  assign scaled_next = (|shifted_count[15:8]) ? 8'hff : shifted_count[7:0];

  always_ff @(posedge gated_clk) begin
    if (!reset_local_n) begin
      scaled_valid <= 1'b0;
      distance_valid <= 1'b0;
    end else begin
      scaled_valid <= score_valid;
      distance_valid <= scaled_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (score_valid) begin
      scaled <= scaled_next;
    end
  end

  // Accumulate the distance to each template
  // The low byte carries into the high part one cycle later, which settles before the pick.
  for (genvar t = 0; t < 8; t++) begin : g_template
    logic [8:0]  difference;
    logic [7:0]  distance;
    logic [8:0]  low_sum;
    logic [7:0]  score_low;
    logic        score_carry;
    logic [8:0]  score_high;

    assign difference = {1'b0, scaled} - {1'b0, template_word[8 * t +: 8]};

    always_ff @(posedge gated_clk) begin
      if (scaled_valid) begin
        distance <= difference[8] ? 8'(-difference[7:0]) : difference[7:0];
      end
    end

    assign low_sum = {1'b0, score_low} + {1'b0, distance};

    always_ff @(posedge gated_clk) begin
      if (score_clear) begin
        score_low <= '0;
        score_carry <= 1'b0;
        score_high <= '0;
      end else begin
        if (distance_valid) begin
          score_low <= low_sum[7:0];
        end
        score_carry <= distance_valid & low_sum[8];
        score_high <= score_high + 9'(score_carry);
      end
    end

    assign scores[t] = {score_high, score_low};
  end

  // Keep the lowest score, the lower template on a tie
  assign indexed_score = scores[best_index];

  always_ff @(posedge gated_clk) begin
    if (best_valid && (best_index == 3'd0 || indexed_score < best_score)) begin
      best_score <= indexed_score;
      best_template <= best_index;
    end
  end

  // Check that only marked symbols use the histogram while counting
  assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1)
    !(count_enable_q && (hist_read || hist_clear || score_valid || load_valid)));
  assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1)
    !count_enable_q |-> !(mark_valid || read_valid || data_valid || merge_valid));

endmodule
