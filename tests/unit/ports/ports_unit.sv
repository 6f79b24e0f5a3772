// Port units with a stand-in status source

module ports_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic [31:0] s_axis_tdata,
  input  logic [17:0] sof_threshold,
  input  logic [7:0]  best_tag,
  input  logic        retune_load,
  input  logic [47:0] retune_command,
  output logic        retune_valid,
  output logic [47:0] retune_data,
  input  logic        retune_ready,
  output logic        retune_accept,
  output logic        cfg_write,
  output logic [2:0]  cfg_target,
  output logic [9:0]  cfg_address,
  output logic [31:0] cfg_data,
  output logic        packet_start,
  output logic [7:0]  malformed_count,
  output logic [7:0]  short_count,
  output logic [7:0]  long_count,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [16:0] m_axis_tuser
);

  logic        reset_fanout_n;
  logic        reset_local_n;
  logic        beat_valid;
  logic        beat_config;
  logic [31:0] beat_data;
  logic [4:0]  word_position;
  logic        status_read;
  logic [4:0]  status_position;
  logic [31:0] status_word;
  logic [31:0] status_early;
  logic [15:0] packet_count;
  logic        header_found;
  logic [6:0]  header_field;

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

  // Answer status reads with the packet number and position
  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      packet_count <= '0;
    end else if (packet_start) begin
      packet_count <= packet_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    status_early <= status_read ? {packet_count, 11'd0, status_position} : 32'hDEADBEEF;
    status_word <= status_early;
  end

endmodule
