// Lane unit testbench

module lane_tb;

  localparam int LANE = 2;

  logic        clk = 1'b0;
  logic        reset_fanout_n = 1'b0;
  logic        count_enable_d = 1'b0;
  logic        bc_mark = 1'b0;
  logic [11:0] bc_phase = '0;
  logic [3:0]  bc_ring = '0;
  logic        lane_busy = 1'b0;
  logic        load_valid = 1'b0;
  logic [4:0]  load_lane = '0;
  logic        load_active = 1'b0;
  logic [23:0] load_offset = '0;
  logic        hist_read = 1'b0;
  logic        hist_clear = 1'b0;
  logic [6:0]  hist_word = '0;
  logic        score_clear = 1'b0;
  logic        score_valid = 1'b0;
  logic [1:0]  score_field = '0;
  logic [3:0]  score_shift = '0;
  logic [63:0] template_word = '0;
  logic        best_valid = 1'b0;
  logic [2:0]  best_index = '0;
  logic [16:0] best_score;
  logic [2:0]  best_template;

  amc_lane #(.LANE(LANE)) dut (
    .clk, .scan_en(1'b0), .reset_fanout_n, .count_enable_d, .bc_mark, .bc_phase, .bc_ring,
    .lane_busy, .load_valid, .load_lane, .load_active, .load_offset, .hist_read, .hist_clear,
    .hist_word, .score_clear, .score_valid, .score_field, .score_shift, .template_word,
    .best_valid, .best_index, .best_score, .best_template
  );

  always #1 clk = ~clk;

  int unsigned expected [512];
  logic [7:0]  templates [8][512];
  int          failures = 0;

  // Drive inputs just after an edge
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic clear_pass();
    lane_busy = 1'b1;
    for (int w = 0; w < 128; w++) begin
      hist_clear = 1'b1;
      hist_word = 7'(w);
      tick();
    end
    hist_clear = 1'b0;
    tick(2);
    lane_busy = 1'b0;
    tick(2);
  endtask

  task automatic load(int lane, logic active, logic [23:0] offset);
    lane_busy = 1'b1;
    load_valid = 1'b1;
    load_lane = 5'(lane);
    load_active = active;
    load_offset = offset;
    tick();
    load_valid = 1'b0;
    tick();
    lane_busy = 1'b0;
    tick();
  endtask

  // Count symbols: mode 0 random, 1 runs of equal bins, 2 one bin only
  task automatic dwell(int symbols, logic [23:0] offset, int mode, int gap_percent, logic active);
    int unsigned accumulator = 0;
    int          sent = 0;
    logic [11:0] phase = '0;
    logic [3:0]  ring = '0;
    count_enable_d = 1'b1;
    tick(3);
    while (sent < symbols) begin
      if ($urandom_range(99) < gap_percent) begin
        bc_mark = 1'b0;
        bc_phase = 12'($urandom);
        bc_ring = 4'($urandom);
      end else begin
        if (mode == 0 || (mode == 1 && $urandom_range(3) == 0)) begin
          phase = 12'($urandom);
          ring = 4'($urandom);
        end
        bc_mark = 1'b1;
        bc_phase = phase;
        bc_ring = ring;
        if (active) begin
          int bin;
          bin = int'(ring) * 32 + int'(12'(phase - 12'(accumulator >> 12)) >> 7);
          if (expected[bin] < 65535) expected[bin]++;
        end
        accumulator = (accumulator + int'(offset)) & 24'hffffff;
        sent++;
      end
      tick();
    end
    bc_mark = 1'b0;
    tick(12);
    count_enable_d = 1'b0;
    tick(3);
  endtask

  // Score the histogram as the sequencer does, then pick the best template
  task automatic score(int shift);
    lane_busy = 1'b1;
    score_shift = 4'(shift);
    score_clear = 1'b1;
    tick();
    score_clear = 1'b0;
    for (int step = 0; step < 512 + 2; step++) begin
      hist_read = step % 4 == 0 && step < 512;
      hist_clear = hist_read;
      hist_word = 7'(step / 4);
      score_valid = step >= 1 && step <= 512;
      score_field = 2'((step - 1) % 4);
      if (step >= 2 && step <= 513) begin
        for (int t = 0; t < 8; t++) template_word[8 * t +: 8] = templates[t][step - 2];
      end
      tick();
    end
    hist_read = 1'b0;
    hist_clear = 1'b0;
    score_valid = 1'b0;
    tick(3);
    for (int t = 0; t < 8; t++) begin
      best_valid = 1'b1;
      best_index = 3'(t);
      tick();
    end
    best_valid = 1'b0;
    tick(2);
    lane_busy = 1'b0;
    tick(2);
  endtask

  task automatic check(string name, int shift);
    int unsigned scores [8];
    int          best = 0;
    for (int t = 0; t < 8; t++) begin
      scores[t] = 0;
      for (int b = 0; b < 512; b++) begin
        int level;
        level = int'(expected[b] >> shift);
        if (level > 255) level = 255;
        scores[t] += (level > int'(templates[t][b])) ? level - int'(templates[t][b]) : int'(templates[t][b]) - level;
      end
      if (scores[t] < scores[best]) best = t;
    end
    if (best_score != 17'(scores[best]) || best_template != 3'(best)) begin
      $display("FAIL %s: best %0d template %0d, expected %0d template %0d", name, best_score,
               best_template, scores[best], best);
      failures++;
    end else begin
      $display("pass %s: best %0d template %0d", name, best_score, best_template);
    end
    for (int b = 0; b < 512; b++) expected[b] = 0;
  endtask

  task automatic random_templates(int spread);
    for (int t = 0; t < 8; t++)
      for (int b = 0; b < 512; b++)
        templates[t][b] = 8'($urandom_range(spread));
  endtask

  initial begin
    for (int b = 0; b < 512; b++) expected[b] = 0;
    tick(4);
    reset_fanout_n = 1'b1;
    tick(2);
    clear_pass();

    $display("dwell 1: random bins, no gaps");
    random_templates(3);
    load(LANE, 1'b1, 24'h012345);
    dwell(4096, 24'h012345, 0, 0, 1'b1);
    score(0);
    check("random", 0);

    $display("dwell 2: runs of equal bins with gaps, shift 2");
    random_templates(40);
    load(LANE, 1'b1, 24'hfedcba);
    dwell(8192, 24'hfedcba, 1, 30, 1'b1);
    score(2);
    check("runs", 2);

    $display("dwell 3: back-to-back equal bins, negative offset");
    random_templates(255);
    load(LANE, 1'b1, 24'hf00001);
    dwell(3000, 24'hf00001, 1, 0, 1'b1);
    score(0);
    check("equal", 0);

    $display("dwell 4: one bin saturates");
    random_templates(255);
    load(LANE, 1'b1, 24'h000000);
    dwell(65536 + 300, 24'h000000, 2, 5, 1'b1);
    score(9);
    check("saturate", 9);

    $display("dwell 5: idle lane counts nothing");
    random_templates(20);
    load(LANE, 1'b0, 24'h000100);
    dwell(2000, 24'h000100, 0, 10, 1'b0);
    score(0);
    check("idle", 0);

    $display("dwell 6: load for another lane leaves this one");
    random_templates(20);
    load(LANE, 1'b1, 24'h123456);
    load(LANE + 1, 1'b0, 24'h000000);
    dwell(5000, 24'h123456, 0, 50, 1'b1);
    score(1);
    check("other-load", 1);

    if (failures == 0) $display("LANE TEST PASS");
    else $display("LANE TEST FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("LANE TEST FAIL (watchdog)");
    $finish;
  end

endmodule
