// Sequencer and lanes unit testbench

module sequencer_tb;

  localparam int LANES = 16;
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int DWELLS = (48 + LANES - 1) / LANES;
  localparam int DONE_DELAY = 33;

  logic        clk = 1'b0;
  logic        reset_fanout_n = 1'b0;
  logic        cfg_write = 1'b0;
  logic [2:0]  cfg_target = '0;
  logic [9:0]  cfg_address = '0;
  logic [31:0] cfg_data = '0;
  logic        packet_start = 1'b0;
  logic        status_read = 1'b0;
  logic [4:0]  status_position = '0;
  logic [31:0] status_word;
  logic        retune_load;
  logic [47:0] retune_command;
  logic        retune_accept = 1'b0;
  logic        retune_held = 1'b0;
  logic        retune_valid;
  logic [7:0]  best_tag;
  logic [17:0] sof_threshold;
  logic        dwell_open;
  logic [4:0]  dwell_log2;
  logic        dwell_last = 1'b0;
  logic        count_enable_d;
  logic        dwell_start;
  logic        dwell_done;
  logic        publish;
  logic        results_ready = 1'b0;
  logic [16:0] symbol_count = '0;

  logic [GROUPS-1:0]       group_busy;
  logic [GROUPS-1:0]       group_load_valid;
  logic [GROUPS-1:0][4:0]  group_load_lane;
  logic [GROUPS-1:0]       group_load_active;
  logic [GROUPS-1:0][23:0] group_load_offset;
  logic [GROUPS-1:0]       group_hist_read;
  logic [GROUPS-1:0]       group_hist_clear;
  logic [GROUPS-1:0][6:0]  group_hist_word;
  logic [GROUPS-1:0]       group_score_clear;
  logic [GROUPS-1:0]       group_score_valid;
  logic [GROUPS-1:0][1:0]  group_score_field;
  logic [GROUPS-1:0][63:0] group_template_word;
  logic [GROUPS-1:0]       group_best_valid;
  logic [GROUPS-1:0][2:0]  group_best_index;
  logic [3:0]              score_shift;
  logic [LANES-1:0][16:0]  lane_best_score;
  logic [LANES-1:0][2:0]   lane_best_template;

  logic        bc_mark = 1'b0;
  logic [11:0] bc_phase = '0;
  logic [3:0]  bc_ring = '0;

  amc_sequencer #(.LANES(LANES)) dut (
    .clk, .scan_en(1'b0), .reset_fanout_n, .cfg_write, .cfg_target, .cfg_address, .cfg_data,
    .packet_start, .malformed_count(8'd3), .short_count(8'd2), .long_count(8'd1), .status_read,
    .status_position, .status_word, .retune_load, .retune_command, .retune_valid,
    .retune_accept, .best_tag,
    .sof_threshold, .dwell_open, .dwell_log2, .dwell_last, .count_enable_d, .dwell_start,
    .dwell_done, .publish, .results_ready, .symbol_count, .power_mean(24'h123456),
    .c40_re(24'h800001), .c40_im(24'h000002), .c41_re(24'hfffffd), .c41_im(24'h000004),
    .c42(24'h000005), .group_busy, .group_load_valid, .group_load_lane, .group_load_active,
    .group_load_offset, .group_hist_read, .group_hist_clear, .group_hist_word,
    .group_score_clear, .group_score_valid, .group_score_field, .group_template_word,
    .group_best_valid, .group_best_index, .score_shift, .lane_best_score, .lane_best_template
  );

  // Model the port's retune_valid, which falls in the cycle that the transfer reaches the sequencer
  always_ff @(posedge clk) retune_held <= retune_load | (retune_held & !retune_accept);
  assign retune_valid = retune_held & !retune_accept;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    amc_lane #(.LANE(l)) u_lane (
      .clk, .scan_en(1'b0), .reset_fanout_n, .count_enable_d, .bc_mark, .bc_phase, .bc_ring,
      .lane_busy(group_busy[l / 4]), .load_valid(group_load_valid[l / 4]),
      .load_lane(group_load_lane[l / 4]), .load_active(group_load_active[l / 4]),
      .load_offset(group_load_offset[l / 4]), .hist_read(group_hist_read[l / 4]),
      .hist_clear(group_hist_clear[l / 4]), .hist_word(group_hist_word[l / 4]),
      .score_clear(group_score_clear[l / 4]), .score_valid(group_score_valid[l / 4]),
      .score_field(group_score_field[l / 4]), .score_shift,
      .template_word(group_template_word[l / 4]), .best_valid(group_best_valid[l / 4]),
      .best_index(group_best_index[l / 4]), .best_score(lane_best_score[l]),
      .best_template(lane_best_template[l])
    );
  end

  always #1 clk = ~clk;

  int          cycle = 0;
  int          failures = 0;
  logic [7:0]  templates [8][512];
  logic [31:0] candidates [48];
  int          shift = 0;
  int          exponent = 8;
  int          settle = 20;

  // Check a condition, counting failures
  task automatic expect_true(logic condition, string what);
    if (!condition) begin
      $display("FAIL at cycle %0d: %s", cycle, what);
      failures++;
    end
  endtask

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // Configuration bus, one packet of consecutive writes
  task automatic write_packet(int target, int first, logic [31:0] words [], int gap_after = 1);
    packet_start = 1'b1;
    tick();
    packet_start = 1'b0;
    foreach (words[n]) begin
      cfg_write = 1'b1;
      cfg_target = 3'(target);
      cfg_address = 10'(first + n);
      cfg_data = words[n];
      tick();
    end
    cfg_write = 1'b0;
    tick(gap_after);
  endtask

  task automatic write_templates(int first_bin, int bin_count);
    logic [31:0] words [];
    words = new[2 * bin_count];
    for (int b = 0; b < bin_count; b++) begin
      for (int t = 0; t < 4; t++) begin
        words[2 * b][8 * t +: 8] = templates[t][first_bin + b];
        words[2 * b + 1][8 * t +: 8] = templates[t + 4][first_bin + b];
      end
    end
    write_packet(4, 2 * first_bin, words);
  endtask

  // Input stage stand-in: marks, dwell_last and the broadcast ten cycles later
  logic [16:0] mark_count = '0;
  logic        mark_pipe [10];
  logic [11:0] phase_pipe [10];
  logic [3:0]  ring_pipe [10];
  logic [11:0] symbol_phase [$];
  logic [3:0]  symbol_ring [$];
  int          gap_percent = 20;

  always @(posedge clk) begin
    logic beat;
    logic mark;
    logic [11:0] phase;
    logic [3:0] ring;
    beat = $urandom_range(99) >= gap_percent;
    phase = 12'($urandom);
    ring = 4'($urandom);
    mark = beat && dwell_open && mark_count < (17'd1 << dwell_log2);
    dwell_last <= mark && mark_count + 1 == (17'd1 << dwell_log2);
    mark_count <= dwell_open ? mark_count + 17'(mark) : '0;
    if (mark) begin
      symbol_phase.push_back(phase);
      symbol_ring.push_back(ring);
    end
    for (int s = 9; s > 0; s--) begin
      mark_pipe[s] <= mark_pipe[s - 1];
      phase_pipe[s] <= phase_pipe[s - 1];
      ring_pipe[s] <= ring_pipe[s - 1];
    end
    mark_pipe[0] <= mark;
    phase_pipe[0] <= phase;
    ring_pipe[0] <= ring;
    bc_mark <= mark_pipe[9];
    bc_phase <= phase_pipe[9];
    bc_ring <= ring_pipe[9];
  end

  // Cumulant stand-in
  int dwells_done = 0;

  always @(posedge clk) begin
    if (dwell_done) dwells_done <= dwells_done + 1;
    if (dwell_start) results_ready <= 1'b0;
    else if (dwell_done) results_ready <= 1'b1;
    if (publish) symbol_count <= 17'(dwells_done);
  end

  // Expected lane results of the dwell just counted
  int unsigned lane_score [48];
  int          lane_template [48];

  task automatic score_dwell(int dwell);
    for (int l = 0; l < LANES; l++) begin
      int m;
      int unsigned histogram [512];
      int unsigned accumulator;
      int unsigned scores [8];
      m = dwell * LANES + l;
      if (m >= 48) continue;
      for (int b = 0; b < 512; b++) histogram[b] = 0;
      accumulator = 0;
      foreach (symbol_phase[j]) begin
        int bin;
        bin = int'(symbol_ring[j]) * 32 + int'(12'(symbol_phase[j] - 12'(accumulator >> 12)) >> 7);
        if (histogram[bin] < 65535) histogram[bin]++;
        accumulator = (accumulator + int'(candidates[m][23:0])) & 24'hffffff;
      end
      lane_template[m] = 0;
      for (int t = 0; t < 8; t++) begin
        scores[t] = 0;
        for (int b = 0; b < 512; b++) begin
          int level;
          level = int'(histogram[b] >> shift);
          if (level > 255) level = 255;
          scores[t] += (level > int'(templates[t][b])) ? level - int'(templates[t][b]) : int'(templates[t][b]) - level;
        end
        if (scores[t] < scores[lane_template[m]]) lane_template[m] = t;
      end
      lane_score[m] = scores[lane_template[m]];
    end
    symbol_phase.delete();
    symbol_ring.delete();
  endtask

  // Event times seen at the outputs
  int open_rise = -1;
  int last_seen = -1;
  int done_seen = -1;
  int publish_seen = -1;
  int load_seen = -1;
  int start_seen = -1;
  logic open_before = 1'b0;

  // Record each output in the cycle that the edge ends
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dwell_open && !open_before) open_rise <= cycle;
    open_before <= dwell_open;
    if (dwell_last) last_seen <= cycle;
    if (dwell_done) done_seen <= cycle;
    if (publish) publish_seen <= cycle;
    if (retune_load) load_seen <= cycle;
    if (dwell_start) start_seen <= cycle;
  end

  // Wait for the next rise of dwell_open and check its cycle
  task automatic expect_open(int at, string what);
    int limit;
    limit = cycle + 100000;
    while (!(dwell_open && !open_before) && cycle < limit) tick();
    expect_true(cycle == at, $sformatf("%s: dwell_open rose in cycle %0d, expected %0d", what, cycle, at));
    expect_true(start_seen >= 0 && cycle - start_seen >= 16 && cycle - start_seen < 1024,
                $sformatf("%s: dwell_start %0d cycles ahead", what, cycle - start_seen));
  endtask

  // Count one dwell and check its schedule; returns the cycle of dwell_last
  task automatic run_dwell(int dwell, output int last);
    while (!dwell_last) tick();
    last = cycle;
    expect_true(dwell_log2 == 5'(exponent), "dwell_log2");
    tick();
    expect_true(!dwell_open, "dwell_open falls after dwell_last");
    while (cycle < last + DONE_DELAY) tick();
    expect_true(dwell_done, $sformatf("dwell_done in cycle %0d", cycle));
    score_dwell(dwell);
  endtask

  task automatic read_report(int position, output logic [31:0] word);
    status_read = 1'b1;
    status_position = 5'(position);
    tick();
    status_read = 1'b0;
    tick();
    word = status_word;
  endtask

  // Expected sweep result
  int          best_m;
  logic [47:0] expected_command;
  int          sequence_number = 0;

  task automatic rank_sweep();
    best_m = -1;
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < DWELLS; d++) begin
        int m;
        m = d * LANES + l;
        if (m >= 48) continue;
        if (best_m < 0 || lane_score[m] < lane_score[best_m]) best_m = m;
      end
    end
    sequence_number = (sequence_number + 1) % 128;
    expected_command = {7'(sequence_number), 6'(best_m), 3'(lane_template[best_m]), candidates[best_m]};
  endtask

  // One whole sweep from its first open; returns the cycle of the retune load
  task automatic run_sweep(int first_open, string name, int accept_delay);
    int last;
    int accept;
    expect_open(first_open, {name, " dwell 0"});
    for (int d = 0; d < DWELLS; d++) begin
      run_dwell(d, last);
      if (d + 1 < DWELLS) begin
        expect_open(last + 1023, $sformatf("%s dwell %0d", name, d + 1));
        expect_true(publish_seen == last + 1024 || cycle < last + 1024, "publish order");
      end
    end
    while (cycle < last + 1021) tick();
    expect_true(retune_load, $sformatf("%s: retune_load in cycle %0d", name, cycle));
    rank_sweep();
    tick();
    expect_true(retune_command == expected_command,
                $sformatf("%s: command %012x, expected %012x", name, retune_command, expected_command));
    expect_true(best_tag == {expected_command[34:32], expected_command[45:41]}, "best_tag");
    while (cycle < last + 1024) tick();
    expect_true(publish, "publish of the last dwell");
    tick(accept_delay);
    retune_accept = 1'b1;
    accept = cycle;
    tick();
    retune_accept = 1'b0;
    $display("%s: winner candidate %0d template %0d score %0d", name, best_m, lane_template[best_m],
             lane_score[best_m]);
    expect_open(accept + (settle < 16 ? 16 : settle) + 1, {name, " next sweep"});
  endtask

  initial begin
    logic [31:0] words [];
    logic [31:0] word;
    int last;
    int write_cycle;

    for (int t = 0; t < 8; t++)
      for (int b = 0; b < 512; b++)
        templates[t][b] = 8'($urandom_range(6));
    for (int m = 0; m < 48; m++) candidates[m] = $urandom;
    candidates[17][23:0] = 24'h000000;

    tick(5);
    reset_fanout_n = 1'b1;
    tick(200);

    $display("configure");
    write_templates(0, 512);
    words = new[48];
    foreach (words[m]) words[m] = candidates[m];
    write_packet(2, 0, words);
    words = new[1];
    words[0] = 32'(settle);
    write_packet(1, 1, words);
    words[0] = 32'h1 | (32'(exponent) << 4) | (32'(shift) << 12);
    write_packet(1, 0, words, 0);
    write_cycle = cycle - 1;

    $display("sweep 1");
    run_sweep(write_cycle + 1023, "sweep 1", 40);

    $display("report of sweep 1");
    packet_start = 1'b1;
    tick();
    packet_start = 1'b0;
    read_report(0, word);
    // The snapshot shows the port cycle two edges before packet_start, the last of the settle time
    expect_true(word == {16'd3, 8'd1, 4'(DWELLS - 1), 3'b010, 1'b1}, $sformatf("word 0 %08x", word));
    read_report(1, word);
    expect_true(word == 32'd3, $sformatf("word 1 %08x", word));
    read_report(3, word);
    expect_true(word == 32'hff800001, $sformatf("word 3 %08x", word));
    read_report(8, word);
    expect_true(word == 32'h00010203, $sformatf("word 8 %08x", word));
    for (int l = 0; l < LANES; l++) begin
      int m;
      m = (DWELLS - 1) * LANES + l;
      read_report(9 + l, word);
      if (m < 48) begin
        expect_true(word == {1'b1, 6'(m), 3'(lane_template[m]), 5'd0, 17'(lane_score[m])},
                    $sformatf("lane word %0d %08x", l, word));
      end else begin
        expect_true(word == 0, $sformatf("idle lane word %0d %08x", l, word));
      end
    end
    read_report(9 + LANES, word);
    expect_true(word == 0, "word past the report");

    $display("sweep 2, cancelled by a template write during scoring");
    templates[3][100] = 8'd0;
    templates[7][101] = 8'd200;
    run_dwell(0, last);
    tick(100);
    write_templates(100, 2);
    write_cycle = cycle - 2;
    tick(1100);
    expect_true(publish_seen < write_cycle, "no publication after the cancel");

    $display("sweep 3, restarted by the write");
    // the open after the cancel was seen during the wait above
    expect_true(open_rise == write_cycle + 1023,
                $sformatf("restart at %0d, expected %0d", open_rise, write_cycle + 1023));
    run_dwell(0, last);
    for (int d = 1; d < DWELLS; d++) begin
      expect_open(last + 1023, "sweep 3");
      run_dwell(d, last);
    end
    while (cycle < last + 1021) tick();
    rank_sweep();
    tick();
    expect_true(retune_command == expected_command,
                $sformatf("sweep 3: command %012x, expected %012x", retune_command, expected_command));
    while (cycle < last + 1030) tick();
    packet_start = 1'b1;
    tick();
    packet_start = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      int m;
      m = (DWELLS - 1) * LANES + l;
      read_report(9 + l, word);
      if (m < 48) begin
        expect_true(word == {1'b1, 6'(m), 3'(lane_template[m]), 5'd0, 17'(lane_score[m])},
                    $sformatf("sweep 3 lane word %0d %08x", l, word));
      end
    end

    $display("write while the command is pending, then a late transfer");
    tick(10);
    words[0] = 32'h1 | (32'(exponent) << 4) | (32'(shift) << 12);
    write_packet(1, 0, words, 0);
    write_cycle = cycle - 1;
    tick(1500);
    retune_accept = 1'b1;
    tick();
    retune_accept = 1'b0;
    expect_open(write_cycle + 1500 + 1 + settle + 1, "after the late transfer");

    $display("run bit off stops the sweeps");
    words[0] = 32'h0 | (32'(exponent) << 4);
    write_packet(1, 0, words, 0);
    tick(3000);
    expect_true(!dwell_open && open_rise < cycle - 2990, "no dwell with run off");

    if (failures == 0) $display("SEQUENCER TEST PASS");
    else $display("SEQUENCER TEST FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("SEQUENCER TEST FAIL (watchdog)");
    $finish;
  end

endmodule
