// East port

module amc_east_port (
  input  logic        clk,
  input  logic        reset_fanout_n,
  input  logic        beat_valid,
  input  logic        beat_config,
  input  logic [31:0] beat_data,
  input  logic [4:0]  word_position,
  output logic        status_read,
  output logic [4:0]  status_position,
  input  logic [31:0] status_word,
  input  logic        header_found,
  input  logic [6:0]  header_field,
  input  logic [7:0]  best_tag,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [16:0] m_axis_tuser
);

  localparam int FIRST = 2;
  localparam int LAST = 12;
  localparam int STATUS_STAGE = 6;
  localparam int TAG_STAGE = 11;

  logic        reset_local_n;
  logic        stage_valid  [FIRST:LAST];
  logic        stage_config [FIRST:LAST];
  logic [31:0] stage_data   [FIRST:LAST];
  logic [7:0]  stage_header [TAG_STAGE:LAST];

  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  // Carry the beat east
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      for (int s = FIRST; s <= LAST; s++) begin
        stage_valid[s] <= 1'b0;
        stage_config[s] <= 1'b0;
      end
    end else begin
      stage_valid[FIRST] <= beat_valid;
      stage_config[FIRST] <= beat_config;
      for (int s = FIRST + 1; s <= LAST; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_config[s] <= stage_config[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_data[FIRST] <= beat_data;
    for (int s = FIRST + 1; s <= LAST; s++) begin
      if (s == STATUS_STAGE) begin
        stage_data[s] <= stage_config[s - 1] ? status_word : stage_data[s - 1];
      end else begin
        stage_data[s] <= stage_data[s - 1];
      end
    end
  end

  // Request the status word of a configuration word
  assign status_read = stage_config[FIRST + 1];

  always_ff @(posedge clk) begin
    status_position <= word_position;
  end

  // Merge the header result
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      stage_header[TAG_STAGE] <= '0;
      stage_header[LAST] <= '0;
    end else begin
      stage_header[TAG_STAGE] <= header_found ? {1'b1, header_field} : 8'd0;
      stage_header[LAST] <= stage_header[TAG_STAGE];
    end
  end

  // Drive the stream output
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
    end else begin
      m_axis_tvalid <= stage_valid[LAST];
      m_axis_tdata <= stage_valid[LAST] ? stage_data[LAST] : 32'd0;
      m_axis_tuser <= stage_valid[LAST] ? {stage_header[LAST], best_tag, stage_config[LAST]} : 17'd0;
    end
  end

endmodule
