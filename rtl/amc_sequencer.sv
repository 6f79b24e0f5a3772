// Sweep sequencer

module amc_sequencer #(
  parameter int LANES = 16,
  parameter int GROUPS = (LANES + 3) / 4
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         reset_fanout_n,

  // Configuration bus
  input  logic                         cfg_write,
  input  logic [2:0]                   cfg_target,
  input  logic [9:0]                   cfg_address,
  input  logic [31:0]                  cfg_data,
  input  logic                         packet_start,

  // Status report
  input  logic [7:0]                   malformed_count,
  input  logic [7:0]                   short_count,
  input  logic [7:0]                   long_count,
  input  logic                         status_read,
  input  logic [4:0]                   status_position,
  output logic [31:0]                  status_word,

  // Retune command and tag
  output logic                         retune_load,
  output logic [47:0]                  retune_command,
  input  logic                         retune_valid,
  input  logic                         retune_accept,
  output logic [7:0]                   best_tag,
  output logic [17:0]                  sof_threshold,

  // Input stage
  output logic                         dwell_open,
  output logic [4:0]                   dwell_log2,
  input  logic                         dwell_last,
  output logic                         count_enable_d,

  // Cumulant engine
  output logic                         dwell_start,
  output logic                         dwell_done,
  output logic                         publish,
  input  logic                         results_ready,
  input  logic [16:0]                  symbol_count,
  input  logic [23:0]                  power_mean,
  input  logic [23:0]                  c40_re,
  input  logic [23:0]                  c40_im,
  input  logic [23:0]                  c41_re,
  input  logic [23:0]                  c41_im,
  input  logic [23:0]                  c42,

  // Lane control, one register copy for each group of four lanes
  output logic [GROUPS-1:0]            group_busy,
  output logic [GROUPS-1:0]            group_load_valid,
  output logic [GROUPS-1:0][4:0]       group_load_lane,
  output logic [GROUPS-1:0]            group_load_active,
  output logic [GROUPS-1:0][23:0]      group_load_offset,
  output logic [GROUPS-1:0]            group_hist_read,
  output logic [GROUPS-1:0]            group_hist_clear,
  output logic [GROUPS-1:0][6:0]       group_hist_word,
  output logic [GROUPS-1:0]            group_score_clear,
  output logic [GROUPS-1:0]            group_score_valid,
  output logic [GROUPS-1:0][1:0]       group_score_field,
  output logic [GROUPS-1:0][63:0]      group_template_word,
  output logic [GROUPS-1:0]            group_best_valid,
  output logic [GROUPS-1:0][2:0]       group_best_index,
  output logic [3:0]                   score_shift,

  // Lane results
  input  logic [LANES-1:0][16:0]       lane_best_score,
  input  logic [LANES-1:0][2:0]        lane_best_template
);

  localparam int CANDIDATES = 48;
  localparam int DWELLS = (CANDIDATES + LANES - 1) / LANES;
  localparam int BINS = 512;

  // Sweep schedule, in cycles after dwell_last
  localparam int DRAIN_CYCLES = 32;
  localparam int RESTART_COUNT = 1021;
  localparam int ISSUE_COUNT = 1020;
  localparam int PUBLISH_COUNT = 1024;
  localparam int START_NOTICE = 16;
  localparam int OPEN_LEAD = 4;

  // Scoring schedule, in steps of the score phase
  localparam int BEST_FIRST = BINS + 5;
  localparam int RANK_FIRST = BEST_FIRST + 11;
  localparam int SCORE_LAST = RANK_FIRST + LANES + 1;

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_LOAD,
    PHASE_READY,
    PHASE_OPEN,
    PHASE_DRAIN,
    PHASE_SCORE
  } phase_t;

  logic        reset_local_n;

  logic        run;
  logic [4:0]  exponent;
  logic [15:0] settle;
  logic        register_write;
  logic        candidate_write;
  logic        template_write;

  logic [31:0] candidate [CANDIDATES];
  logic [5:0]  table_index;
  logic        load_valid;
  logic [4:0]  load_lane;
  logic        load_active;
  logic [31:0] table_entry;

  logic [31:0] even_half;
  logic        buffer_load;
  logic        buffer_valid;
  logic [8:0]  buffer_bin;
  logic [63:0] buffer_data;
  logic        buffer_store;

  phase_t      phase;
  logic [9:0]  step;
  logic [2:0]  dwell;
  logic        complete;
  logic        cancelled;
  logic        pending;
  logic [15:0] start_count;
  logic [15:0] start_next;
  logic [15:0] settle_count;
  logic        open_ok;
  logic        open_now;
  logic        last_taken;
  logic        drain_end;
  logic        score_end;
  logic        count_enable_q;
  logic        results_due;

  logic        score_read;
  logic [8:0]  score_bin;
  logic [1:0]  ram_read;
  logic [1:0]  ram_store;
  logic [1:0]  ram_enable;
  logic [7:0]  ram_address [2];
  logic [63:0] ram_data [2];
  logic        word_pending;
  logic        word_odd;
  logic        template_valid;
  logic [63:0] template_stage;

  logic        control_busy;
  logic        control_load_valid;
  logic [4:0]  control_load_lane;
  logic        control_load_active;
  logic [23:0] control_load_offset;
  logic        control_hist_read;
  logic        control_hist_clear;
  logic [6:0]  control_hist_word;
  logic        control_score_clear;
  logic        control_score_valid;
  logic [1:0]  control_score_field;
  logic        control_best_valid;
  logic [2:0]  control_best_index;
  int          load_index;

  logic        stage_busy;
  logic        stage_load_valid;
  logic [4:0]  stage_load_lane;
  logic        stage_load_active;
  logic [23:0] stage_load_offset;
  logic        stage_hist_read;
  logic        stage_hist_clear;
  logic [6:0]  stage_hist_word;
  logic        stage_score_clear;
  logic        stage_score_valid;
  logic [1:0]  stage_score_field;
  logic        stage_best_valid;
  logic [2:0]  stage_best_index;

  logic        pick_valid;
  logic [16:0] pick_score;
  logic [2:0]  pick_template;
  logic [4:0]  pick_lane;
  logic [5:0]  pick_candidate;
  logic [4:0]  rank_lane_index;
  int          rank_index;
  logic        rank_valid;
  logic [16:0] rank_score;
  logic [2:0]  rank_template;
  logic [4:0]  rank_lane;
  logic [5:0]  rank_candidate;
  logic        rank_wins;

  logic [10:0] post_count;
  logic        publish_ok;
  logic        publish_go;
  logic        post_last;
  logic [2:0]  post_dwell;
  logic        issue;
  logic [6:0]  sequence_number;
  logic [6:0]  sequence_next;

  logic [15:0] published_count;
  logic [7:0]  retune_count;
  logic [2:0]  published_dwell;
  logic        published_any;
  logic [16:0] published_score [LANES];
  logic [2:0]  published_template [LANES];

  logic [31:0] snap_word0;
  logic [16:0] snap_symbols;
  logic [23:0] snap_power;
  logic [23:0] snap_c40_re;
  logic [23:0] snap_c40_im;
  logic [23:0] snap_c41_re;
  logic [23:0] snap_c41_im;
  logic [23:0] snap_c42;
  logic [23:0] snap_errors;
  logic        snap_any;
  logic [2:0]  snap_dwell;
  logic [16:0] snap_score [LANES];
  logic [2:0]  snap_template [LANES];
  logic        read_q;
  logic [4:0]  position_q;
  logic [31:0] report_word;

  logic        valid_q;
  logic [15:0] settle_length;
  logic [15:0] settle_left;
  logic        settle_open;
  logic        state_command;
  logic        state_settle;
  logic        state_sweep;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  // Hold registers 0, 1 and 3
  assign register_write = cfg_write && cfg_target == 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      run <= 1'b0;
      exponent <= 5'd13;
      score_shift <= 4'd3;
      settle <= 16'd64;
      sof_threshold <= 18'd20000;
    end else if (register_write) begin
      case (cfg_address[1:0])
        2'd0: begin
          run <= cfg_data[0];
          exponent <= cfg_data[8:4];
          score_shift <= cfg_data[15:12];
        end
        2'd1: settle <= cfg_data[15:0];
        2'd3: sof_threshold <= cfg_data[17:0];
        default: ;
      endcase
    end
  end

  // Write the candidate table
  assign candidate_write = cfg_write && cfg_target == 3'd2;

  always_ff @(posedge clk) begin
    for (int m = 0; m < CANDIDATES; m++) begin
      if (!reset_local_n) begin
        candidate[m] <= '0;
      end else if (candidate_write && cfg_address[5:0] == 6'(m)) begin
        candidate[m] <= cfg_data;
      end
    end
  end

  // Read one entry for a lane load or the command
  // The index is registered, so the load controls wait one cycle for the entry.
  always_ff @(posedge clk) begin
    table_index <= (phase == PHASE_LOAD) ? 6'(load_index) : rank_candidate;
    load_lane <= step[4:0];
    load_active <= load_index < CANDIDATES;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= phase == PHASE_LOAD;
    end
  end

  always_comb begin
    table_entry = '0;
    for (int m = 0; m < CANDIDATES; m++) begin
      if (table_index == 6'(m)) begin
        table_entry = candidate[m];
      end
    end
  end

  // Pair template half-words into a one-word buffer
  assign template_write = cfg_write && cfg_target == 3'd4;
  assign buffer_load = template_write && cfg_address[0];

  always_ff @(posedge clk) begin
    if (template_write && !cfg_address[0]) begin
      even_half <= cfg_data;
    end
    if (buffer_load) begin
      buffer_bin <= cfg_address[9:1];
      buffer_data <= {cfg_data, even_half};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_load | (buffer_valid & !buffer_store);
    end
  end

  // Read even bins from memory 0 and odd bins from memory 1
  // Scoring reads one memory a cycle, so the buffer waits at most one cycle for the other.
  assign score_read = phase == PHASE_SCORE && step >= 10'd1 && step <= 10'(BINS);
  assign score_bin = 9'(step - 10'd1);

  for (genvar r = 0; r < 2; r++) begin : g_template_ram
    assign ram_read[r] = score_read && score_bin[0] == 1'(r);
    assign ram_store[r] = buffer_valid && buffer_bin[0] == 1'(r) && !ram_read[r];
    assign ram_enable[r] = ram_read[r] | ram_store[r];
    assign ram_address[r] = ram_read[r] ? score_bin[8:1] : buffer_bin[8:1];

    amc_template_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (ram_enable[r]),
      .write_enable (ram_store[r]),
      .address      (ram_address[r]),
      .write_data   (buffer_data),
      .read_data    (ram_data[r])
    );
  end

  assign buffer_store = ram_store[0] | ram_store[1];

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      word_pending <= 1'b0;
      template_valid <= 1'b0;
    end else begin
      word_pending <= score_read;
      template_valid <= word_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (score_read) begin
      word_odd <= score_bin[0];
    end
    if (word_pending) begin
      template_stage <= word_odd ? ram_data[1] : ram_data[0];
    end
  end

  // Step through the sweep phases
  assign settle_count = (settle < 16'd16) ? 16'd15 : settle - 16'd1;
  assign open_ok = phase == PHASE_READY && run && !pending && !cfg_write;
  assign open_now = open_ok && start_count == 16'd0;
  assign last_taken = phase == PHASE_OPEN && dwell_last && !cfg_write;
  assign drain_end = phase == PHASE_DRAIN && step == 10'(DRAIN_CYCLES - 1);
  assign score_end = phase == PHASE_SCORE && step == 10'(SCORE_LAST);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      phase <= PHASE_CLEAR;
      step <= '0;
      dwell <= '0;
      complete <= 1'b0;
      cancelled <= 1'b0;
      dwell_open <= 1'b0;
      dwell_log2 <= 5'd13;
      dwell_done <= 1'b0;
    end else begin
      dwell_done <= drain_end && complete;
      step <= step + 10'd1;
      if (cfg_write) begin
        dwell <= '0;
      end
      case (phase)
        PHASE_CLEAR: begin
          if (step == 10'd127) begin
            phase <= PHASE_LOAD;
            step <= '0;
          end
        end
        PHASE_LOAD: begin
          if (cfg_write || step == 10'(LANES - 1)) begin
            phase <= cfg_write ? PHASE_LOAD : PHASE_READY;
            step <= '0;
          end
        end
        PHASE_READY: begin
          step <= '0;
          if (cfg_write) begin
            phase <= PHASE_LOAD;
          end else if (open_now) begin
            phase <= PHASE_OPEN;
            dwell_open <= 1'b1;
            dwell_log2 <= (exponent < 5'd8) ? 5'd8 : (exponent > 5'd16) ? 5'd16 : exponent;
          end
        end
        PHASE_OPEN: begin
          step <= '0;
          if (cfg_write || dwell_last) begin
            phase <= PHASE_DRAIN;
            dwell_open <= 1'b0;
            complete <= last_taken;
            cancelled <= cfg_write;
          end
        end
        PHASE_DRAIN: begin
          if (cfg_write) begin
            cancelled <= 1'b1;
          end
          if (drain_end) begin
            phase <= (complete && !cancelled && !cfg_write) ? PHASE_SCORE : PHASE_CLEAR;
            step <= '0;
          end
        end
        PHASE_SCORE: begin
          if (cfg_write) begin
            phase <= PHASE_CLEAR;
            step <= '0;
          end else if (score_end) begin
            phase <= PHASE_LOAD;
            step <= '0;
            dwell <= (dwell == 3'(DWELLS - 1)) ? 3'd0 : dwell + 3'd1;
          end
        end
        default: begin
          phase <= PHASE_CLEAR;
          step <= '0;
        end
      endcase
    end
  end

  // Count from the dwell end, a write or a transfer to the next start
  always_comb begin
    start_next = (start_count == 16'd0) ? 16'd0 : start_count - 16'd1;
    if (last_taken) begin
      start_next = 16'(RESTART_COUNT);
    end
    // A write never shortens the count, so a settle time that is running is kept
    if (cfg_write && start_next < 16'(RESTART_COUNT)) begin
      start_next = 16'(RESTART_COUNT);
    end
    if (retune_accept && start_next < settle_count) begin
      start_next = settle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      start_count <= '0;
      dwell_start <= 1'b0;
      count_enable_q <= 1'b0;
    end else begin
      start_count <= start_next;
      dwell_start <= run && !cfg_write && ((start_count == 16'(START_NOTICE) && !pending) || retune_accept);
      count_enable_q <= phase == PHASE_OPEN || (phase == PHASE_DRAIN && !drain_end)
                        || (open_ok && start_count <= 16'(OPEN_LEAD));
    end
  end

  assign count_enable_d = count_enable_q;

  // Send lane control through two register stages
  assign load_index = int'(dwell) * LANES + int'(step);
  assign control_busy = phase == PHASE_CLEAR || phase == PHASE_LOAD || phase == PHASE_SCORE || load_valid;
  assign control_load_valid = load_valid;
  assign control_load_lane = load_lane;
  assign control_load_active = load_active;
  assign control_load_offset = table_entry[23:0];
  assign control_hist_read = phase == PHASE_SCORE && step[1:0] == 2'd0 && step < 10'(BINS);
  assign control_hist_clear = phase == PHASE_CLEAR || control_hist_read;
  assign control_hist_word = (phase == PHASE_CLEAR) ? step[6:0] : step[8:2];
  assign control_score_clear = phase == PHASE_SCORE && step == 10'd0;
  assign control_score_valid = score_read;
  assign control_score_field = score_bin[1:0];
  assign control_best_valid = phase == PHASE_SCORE && step >= 10'(BEST_FIRST) && step < 10'(BEST_FIRST + 8);
  assign control_best_index = 3'(step - 10'(BEST_FIRST));

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      stage_busy <= 1'b0;
      stage_load_valid <= 1'b0;
      stage_hist_read <= 1'b0;
      stage_hist_clear <= 1'b0;
      stage_score_clear <= 1'b0;
      stage_score_valid <= 1'b0;
      stage_best_valid <= 1'b0;
    end else begin
      stage_busy <= control_busy;
      stage_load_valid <= control_load_valid;
      stage_hist_read <= control_hist_read;
      stage_hist_clear <= control_hist_clear;
      stage_score_clear <= control_score_clear;
      stage_score_valid <= control_score_valid;
      stage_best_valid <= control_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_load_lane <= control_load_lane;
    stage_load_active <= control_load_active;
    stage_load_offset <= control_load_offset;
    stage_hist_word <= control_hist_word;
    stage_score_field <= control_score_field;
    stage_best_index <= control_best_index;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!reset_local_n) begin
        group_busy[g] <= 1'b0;
        group_load_valid[g] <= 1'b0;
        group_hist_read[g] <= 1'b0;
        group_hist_clear[g] <= 1'b0;
        group_score_clear[g] <= 1'b0;
        group_score_valid[g] <= 1'b0;
        group_best_valid[g] <= 1'b0;
      end else begin
        group_busy[g] <= stage_busy;
        group_load_valid[g] <= stage_load_valid;
        group_hist_read[g] <= stage_hist_read;
        group_hist_clear[g] <= stage_hist_clear;
        group_score_clear[g] <= stage_score_clear;
        group_score_valid[g] <= stage_score_valid;
        group_best_valid[g] <= stage_best_valid;
      end
    end

    always_ff @(posedge clk) begin
      group_load_lane[g] <= stage_load_lane;
      group_load_active[g] <= stage_load_active;
      group_load_offset[g] <= stage_load_offset;
      group_hist_word[g] <= stage_hist_word;
      group_score_field[g] <= stage_score_field;
      group_best_index[g] <= stage_best_index;
      if (template_valid) begin
        group_template_word[g] <= template_stage;
      end
    end
  end

  // Rank one lane a cycle over the sweep
  assign rank_index = int'(step) - RANK_FIRST;
  assign rank_lane_index = 5'(rank_index);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= phase == PHASE_SCORE && rank_index >= 0 && rank_index < LANES
                    && int'(dwell) * LANES + rank_index < CANDIDATES;
    end
  end

  always_ff @(posedge clk) begin
    pick_score <= '0;
    pick_template <= '0;
    for (int l = 0; l < LANES; l++) begin
      if (rank_lane_index == 5'(l)) begin
        pick_score <= lane_best_score[l];
        pick_template <= lane_best_template[l];
      end
    end
    pick_lane <= rank_lane_index;
    pick_candidate <= 6'(int'(dwell) * LANES + rank_index);
  end

  // A later dwell of the same lane has a higher candidate, so the earlier one keeps a tie.
  assign rank_wins = !rank_valid || pick_score < rank_score
                     || (pick_score == rank_score && pick_lane < rank_lane);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      rank_valid <= 1'b0;
    end else if (cfg_write || (open_now && dwell == 3'd0)) begin
      rank_valid <= 1'b0;
    end else if (pick_valid && rank_wins) begin
      rank_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid && rank_wins) begin
      rank_score <= pick_score;
      rank_template <= pick_template;
      rank_lane <= pick_lane;
      rank_candidate <= pick_candidate;
    end
  end

  // Schedule the publication of a complete dwell
  // A write reaches the sequencer two cycles after its port cycle and the retune port
  // registers the command once more, so the decision falls four cycles before the
  // publication and a write in the last three cycles before it cannot stop it.
  assign issue = post_count == 11'(ISSUE_COUNT) && publish_ok && !cfg_write && post_last;
  assign sequence_next = sequence_number + 7'd1;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      post_count <= '0;
      publish_ok <= 1'b0;
      publish_go <= 1'b0;
      publish <= 1'b0;
    end else begin
      if (last_taken) begin
        post_count <= 11'd1;
      end else if (post_count == 11'(PUBLISH_COUNT)) begin
        post_count <= '0;
      end else if (post_count != 11'd0) begin
        post_count <= post_count + 11'd1;
      end
      if (last_taken) begin
        publish_ok <= 1'b1;
      end else if (cfg_write) begin
        publish_ok <= 1'b0;
      end
      if (post_count == 11'(ISSUE_COUNT)) begin
        publish_go <= publish_ok && !cfg_write;
      end
      publish <= post_count == 11'(PUBLISH_COUNT - 1) && publish_go;
    end
  end

  always_ff @(posedge clk) begin
    if (last_taken) begin
      post_dwell <= dwell;
      post_last <= dwell == 3'(DWELLS - 1);
    end
  end

  // Issue the retune command
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      retune_load <= 1'b0;
      retune_command <= '0;
      best_tag <= '0;
      sequence_number <= '0;
      pending <= 1'b0;
    end else begin
      retune_load <= issue;
      if (issue) begin
        retune_command <= {sequence_next, rank_candidate, rank_template, table_entry};
        best_tag <= {rank_template, sequence_next[4:0]};
        sequence_number <= sequence_next;
        pending <= 1'b1;
      end else if (retune_accept) begin
        pending <= 1'b0;
      end
    end
  end

  // Update the published state
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      published_count <= '0;
      retune_count <= '0;
      published_dwell <= '0;
      published_any <= 1'b0;
    end else if (post_count == 11'(PUBLISH_COUNT) && publish_go) begin
      published_count <= published_count + 16'd1;
      published_dwell <= post_dwell;
      published_any <= 1'b1;
      if (post_last) begin
        retune_count <= retune_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post_count == 11'(PUBLISH_COUNT) && publish_go) begin
      for (int l = 0; l < LANES; l++) begin
        published_score[l] <= lane_best_score[l];
        published_template[l] <= lane_best_template[l];
      end
    end
  end

  // Sweep state for status word 0, bits 3:1
  // Each state register holds, after edge n + 1, the state of port cycle n, so the snapshot,
  // taken two edges after a header's port cycle, shows the header's cycle like every other
  // field. valid_q is retune_valid in the present port cycle. The settle time is the one that
  // the start count takes at the same edge, and it runs out whatever is written meanwhile.
  assign settle_length = (settle < 16'd16) ? 16'd16 : settle;

  always_ff @(posedge clk) begin
    valid_q <= retune_valid;
    state_command <= valid_q;
    // It reads 1 in the last cycle of the settle time
    settle_left <= retune_accept ? settle_length : settle_left - 16'd1;
    state_settle <= settle_open;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      settle_open <= 1'b0;
      state_sweep <= 1'b0;
    end else begin
      settle_open <= retune_accept || (settle_open && settle_left != 16'd1);
      // A sweep runs from the opening of its first dwell until its command is valid, or until
      // a write cancels it; once its command is decided (pending), a write no longer can.
      state_sweep <= (state_sweep || (dwell_open && dwell == 3'd0)) && !valid_q && !(cfg_write && !pending);
    end
  end

  // Snapshot the report at each packet start
  always_ff @(posedge clk) begin
    if (packet_start) begin
      snap_word0 <= {published_count, retune_count, 1'b0, published_dwell, state_sweep, state_settle,
                     state_command, run};
      snap_symbols <= symbol_count;
      snap_power <= power_mean;
      snap_c40_re <= c40_re;
      snap_c40_im <= c40_im;
      snap_c41_re <= c41_re;
      snap_c41_im <= c41_im;
      snap_c42 <= c42;
      snap_errors <= {long_count, short_count, malformed_count};
      snap_any <= published_any;
      snap_dwell <= published_dwell;
      for (int l = 0; l < LANES; l++) begin
        snap_score[l] <= published_score[l];
        snap_template[l] <= published_template[l];
      end
    end
  end

  // Answer a status read two cycles later
  always_comb begin
    report_word = '0;
    case (position_q)
      5'd0: report_word = snap_word0;
      5'd1: report_word = {15'd0, snap_symbols};
      5'd2: report_word = {8'd0, snap_power};
      5'd3: report_word = {{8{snap_c40_re[23]}}, snap_c40_re};
      5'd4: report_word = {{8{snap_c40_im[23]}}, snap_c40_im};
      5'd5: report_word = {{8{snap_c41_re[23]}}, snap_c41_re};
      5'd6: report_word = {{8{snap_c41_im[23]}}, snap_c41_im};
      5'd7: report_word = {{8{snap_c42[23]}}, snap_c42};
      5'd8: report_word = {8'd0, snap_errors};
      default: begin
        for (int l = 0; l < LANES; l++) begin
          if (position_q == 5'(9 + l) && snap_any && int'(snap_dwell) * LANES + l < CANDIDATES) begin
            report_word = {1'b1, 6'(int'(snap_dwell) * LANES + l), snap_template[l], 5'd0, snap_score[l]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      read_q <= 1'b0;
      position_q <= '0;
      status_word <= '0;
    end else begin
      read_q <= status_read;
      if (status_read) begin
        position_q <= status_position;
      end
      if (read_q) begin
        status_word <= report_word;
      end
    end
  end

  // Track the dwell-end computation for the start check below
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      results_due <= 1'b0;
    end else if (dwell_done) begin
      results_due <= 1'b1;
    end else if (results_ready) begin
      results_due <= 1'b0;
    end
  end

  // Check the schedule
  assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1)
    !(dwell_start && results_due));
  assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1)
    !(buffer_load && buffer_valid && !buffer_store));
  assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1)
    !(phase == PHASE_SCORE && count_enable_q));
  assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1)
    !(issue && pending));
  assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1)
    dwell_open |-> count_enable_q);

endmodule
