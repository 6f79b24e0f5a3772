// Goppingen-AMC top

module goppingen_amc #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic [31:0] s_axis_tdata,
  output logic        retune_valid,
  output logic [47:0] retune_data,
  input  logic        retune_ready,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [16:0] m_axis_tuser,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int GROUPS = (LANES + 3) / 4;

  logic        reset_fanout_n;
  logic        beat_valid;
  logic        beat_config;
  logic [31:0] beat_data;
  logic        cfg_write;
  logic [2:0]  cfg_target;
  logic [9:0]  cfg_address;
  logic [31:0] cfg_data;
  logic        packet_start;
  logic [4:0]  word_position;
  logic [7:0]  malformed_count;
  logic [7:0]  short_count;
  logic [7:0]  long_count;
  logic        retune_load;
  logic [47:0] retune_command;
  logic        retune_accept;

  logic        status_read;
  logic [4:0]  status_position;
  logic [31:0] status_word;
  logic        header_found;
  logic [6:0]  header_field;
  logic [7:0]  best_tag;
  logic [17:0] sof_threshold;

  logic        dwell_open;
  logic [4:0]  dwell_log2;
  logic        dwell_last;
  logic        count_enable_d;
  logic [23:0] power_complete;
  logic        power_complete_valid;
  logic        bc_mark;
  logic [11:0] bc_phase;
  logic [3:0]  bc_ring;
  logic [11:0] bc_i;
  logic [11:0] bc_q;

  logic        dwell_start;
  logic        dwell_done;
  logic        publish;
  logic        results_ready;
  logic [16:0] symbol_count;
  logic [23:0] power_mean;
  logic [23:0] c40_re;
  logic [23:0] c40_im;
  logic [23:0] c41_re;
  logic [23:0] c41_im;
  logic [23:0] c42;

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

  // Tie off the scan outputs, which layout stitches
  assign scan_out = '0;

  amc_west_port u_west_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tdata    (s_axis_tdata),
    .reset_fanout_n  (reset_fanout_n),
    .beat_valid      (beat_valid),
    .beat_config     (beat_config),
    .beat_data       (beat_data),
    .cfg_write       (cfg_write),
    .cfg_target      (cfg_target),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .packet_start    (packet_start),
    .word_position   (word_position),
    .malformed_count (malformed_count),
    .short_count     (short_count),
    .long_count      (long_count),
    .retune_load     (retune_load),
    .retune_command  (retune_command),
    .retune_valid    (retune_valid),
    .retune_data     (retune_data),
    .retune_ready    (retune_ready),
    .retune_accept   (retune_accept)
  );

  amc_header u_header (
    .clk            (clk),
    .reset_fanout_n (reset_fanout_n),
    .beat_valid     (beat_valid),
    .beat_config    (beat_config),
    .beat_data      (beat_data[23:0]),
    .sof_threshold  (sof_threshold),
    .header_found   (header_found),
    .header_field   (header_field)
  );

  amc_east_port u_east_port (
    .clk             (clk),
    .reset_fanout_n  (reset_fanout_n),
    .beat_valid      (beat_valid),
    .beat_config     (beat_config),
    .beat_data       (beat_data),
    .word_position   (word_position),
    .status_read     (status_read),
    .status_position (status_position),
    .status_word     (status_word),
    .header_found    (header_found),
    .header_field    (header_field),
    .best_tag        (best_tag),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser)
  );

  amc_input_stage u_input_stage (
    .clk                  (clk),
    .reset_fanout_n       (reset_fanout_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_config          (beat_config),
    .beat_data            (beat_data[23:0]),
    .dwell_open           (dwell_open),
    .dwell_log2           (dwell_log2),
    .dwell_last           (dwell_last),
    .count_enable_d       (count_enable_d),
    .cfg_write            (cfg_write),
    .cfg_target           (cfg_target),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data),
    .power_complete       (power_complete),
    .power_complete_valid (power_complete_valid),
    .bc_mark              (bc_mark),
    .bc_phase             (bc_phase),
    .bc_ring              (bc_ring),
    .bc_i                 (bc_i),
    .bc_q                 (bc_q)
  );

  amc_cumulant u_cumulant (
    .clk                  (clk),
    .reset_fanout_n       (reset_fanout_n),
    .scan_en              (scan_en),
    .bc_mark              (bc_mark),
    .bc_i                 (bc_i),
    .bc_q                 (bc_q),
    .count_enable_d       (count_enable_d),
    .dwell_log2           (dwell_log2),
    .dwell_start          (dwell_start),
    .dwell_done           (dwell_done),
    .publish              (publish),
    .results_ready        (results_ready),
    .symbol_count         (symbol_count),
    .power_mean           (power_mean),
    .c40_re               (c40_re),
    .c40_im               (c40_im),
    .c41_re               (c41_re),
    .c41_im               (c41_im),
    .c42                  (c42),
    .power_complete       (power_complete),
    .power_complete_valid (power_complete_valid)
  );

  amc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_fanout_n      (reset_fanout_n),
    .cfg_write           (cfg_write),
    .cfg_target          (cfg_target),
    .cfg_address         (cfg_address),
    .cfg_data            (cfg_data),
    .packet_start        (packet_start),
    .malformed_count     (malformed_count),
    .short_count         (short_count),
    .long_count          (long_count),
    .status_read         (status_read),
    .status_position     (status_position),
    .status_word         (status_word),
    .retune_load         (retune_load),
    .retune_command      (retune_command),
    .retune_valid        (retune_valid),
    .retune_accept       (retune_accept),
    .best_tag            (best_tag),
    .sof_threshold       (sof_threshold),
    .dwell_open          (dwell_open),
    .dwell_log2          (dwell_log2),
    .dwell_last          (dwell_last),
    .count_enable_d      (count_enable_d),
    .dwell_start         (dwell_start),
    .dwell_done          (dwell_done),
    .publish             (publish),
    .results_ready       (results_ready),
    .symbol_count        (symbol_count),
    .power_mean          (power_mean),
    .c40_re              (c40_re),
    .c40_im              (c40_im),
    .c41_re              (c41_re),
    .c41_im              (c41_im),
    .c42                 (c42),
    .group_busy          (group_busy),
    .group_load_valid    (group_load_valid),
    .group_load_lane     (group_load_lane),
    .group_load_active   (group_load_active),
    .group_load_offset   (group_load_offset),
    .group_hist_read     (group_hist_read),
    .group_hist_clear    (group_hist_clear),
    .group_hist_word     (group_hist_word),
    .group_score_clear   (group_score_clear),
    .group_score_valid   (group_score_valid),
    .group_score_field   (group_score_field),
    .group_template_word (group_template_word),
    .group_best_valid    (group_best_valid),
    .group_best_index    (group_best_index),
    .score_shift         (score_shift),
    .lane_best_score     (lane_best_score),
    .lane_best_template  (lane_best_template)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    amc_lane #(
      .LANE (l)
    ) u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset_fanout_n (reset_fanout_n),
      .count_enable_d (count_enable_d),
      .bc_mark        (bc_mark),
      .bc_phase       (bc_phase),
      .bc_ring        (bc_ring),
      .lane_busy      (group_busy[l / 4]),
      .load_valid     (group_load_valid[l / 4]),
      .load_lane      (group_load_lane[l / 4]),
      .load_active    (group_load_active[l / 4]),
      .load_offset    (group_load_offset[l / 4]),
      .hist_read      (group_hist_read[l / 4]),
      .hist_clear     (group_hist_clear[l / 4]),
      .hist_word      (group_hist_word[l / 4]),
      .score_clear    (group_score_clear[l / 4]),
      .score_valid    (group_score_valid[l / 4]),
      .score_field    (group_score_field[l / 4]),
      .score_shift    (score_shift),
      .template_word  (group_template_word[l / 4]),
      .best_valid     (group_best_valid[l / 4]),
      .best_index     (group_best_index[l / 4]),
      .best_score     (lane_best_score[l]),
      .best_template  (lane_best_template[l])
    );
  end

endmodule
