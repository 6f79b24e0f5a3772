// West port

module amc_west_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic [31:0] s_axis_tdata,
  output logic        reset_fanout_n,
  output logic        beat_valid,
  output logic        beat_config,
  output logic [31:0] beat_data,
  output logic        cfg_write,
  output logic [2:0]  cfg_target,
  output logic [9:0]  cfg_address,
  output logic [31:0] cfg_data,
  output logic        packet_start,
  output logic [4:0]  word_position,
  output logic [7:0]  malformed_count,
  output logic [7:0]  short_count,
  output logic [7:0]  long_count,
  input  logic        retune_load,
  input  logic [47:0] retune_command,
  output logic        retune_valid,
  output logic [47:0] retune_data,
  input  logic        retune_ready,
  output logic        retune_accept
);

  localparam logic [1:0] MODE_DISCARD = 2'd0;
  localparam logic [1:0] MODE_READ    = 2'd1;
  localparam logic [1:0] MODE_WRITE   = 2'd2;
  localparam logic [1:0] MODE_BAD     = 2'd3;

  logic        reset_sample_n;
  logic        reset_local_n;
  logic        beat_live;
  logic        armed;
  logic        previous_config;
  logic [1:0]  mode;
  logic        long_seen;
  logic [10:0] remaining;
  logic [9:0]  write_address;
  logic [2:0]  write_target;

  logic        config_word;
  logic        other_cycle;
  logic        packet_first;
  logic        packet_end;
  logic [3:0]  opcode;
  logic [11:0] start_index;
  logic [11:0] word_count;
  logic [12:0] index_end;
  logic [13:0] half_word_end;
  logic        past_table;
  logic        malformed;

  // Reset tree head
  always_ff @(posedge clk) begin
    reset_sample_n <= rst_n;
    reset_fanout_n <= reset_sample_n;
    reset_local_n <= reset_fanout_n;
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      beat_valid <= 1'b0;
      beat_config <= 1'b0;
      beat_live <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
      beat_config <= s_axis_tvalid & s_axis_tuser;
      beat_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
  end

  // Classify the beat in the port register
  assign config_word = beat_config;
  assign other_cycle = beat_live & !beat_config;
  assign packet_first = config_word & !previous_config;
  assign packet_end = other_cycle & previous_config;

  // Decode a header word
  assign opcode = beat_data[31:28];
  assign start_index = beat_data[23:12];
  assign word_count = beat_data[11:0];
  assign index_end = {1'b0, start_index} + {1'b0, word_count};
  assign half_word_end = {1'b0, start_index, 1'b0} + {2'b00, word_count};

  always_comb begin
    case (opcode)
      4'd1: past_table = index_end > 13'd4;
      4'd2: past_table = index_end > 13'd48;
      4'd3: past_table = index_end > 13'd15;
      4'd4: past_table = half_word_end > 14'd1024;
      default: past_table = 1'b0;
    endcase
  end

  assign malformed = (beat_data[27:24] != 4'd0) | (opcode > 4'd4) | past_table;

  // Track packets
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      armed <= 1'b0;
      previous_config <= 1'b0;
      mode <= MODE_DISCARD;
      long_seen <= 1'b0;
      remaining <= '0;
      packet_start <= 1'b0;
      word_position <= '0;
    end else begin
      previous_config <= config_word;
      packet_start <= packet_first;

      if (other_cycle) begin
        armed <= 1'b1;
      end

      if (packet_first) begin
        word_position <= '0;
      end else if (config_word && word_position != 5'd31) begin
        word_position <= word_position + 5'd1;
      end

      if (packet_first) begin
        long_seen <= 1'b0;
        remaining <= word_count[10:0];
        if (!armed) begin
          mode <= MODE_DISCARD;
        end else if (malformed) begin
          mode <= MODE_BAD;
        end else if (opcode == 4'd0) begin
          mode <= MODE_READ;
        end else begin
          mode <= MODE_WRITE;
        end
      end else if (config_word && mode == MODE_WRITE) begin
        if (remaining != 11'd0) begin
          remaining <= remaining - 11'd1;
        end else begin
          long_seen <= 1'b1;
        end
      end
    end
  end

  // Count packet errors when a packet ends, each stopping at 255
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      malformed_count <= '0;
      short_count <= '0;
      long_count <= '0;
    end else if (packet_end) begin
      if (mode == MODE_BAD && malformed_count != 8'hff) begin
        malformed_count <= malformed_count + 8'd1;
      end
      if (mode == MODE_WRITE && remaining != 11'd0 && short_count != 8'hff) begin
        short_count <= short_count + 8'd1;
      end
      if (mode == MODE_WRITE && long_seen && long_count != 8'hff) begin
        long_count <= long_count + 8'd1;
      end
    end
  end

  // Step the write address
  always_ff @(posedge clk) begin
    if (packet_first) begin
      write_target <= opcode[2:0];
      if (opcode == 4'd4) begin
        write_address <= {start_index[8:0], 1'b0};
      end else begin
        write_address <= start_index[9:0];
      end
    end else if (config_word) begin
      write_address <= write_address + 10'd1;
    end
  end

  // Drive the configuration bus
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= config_word & !packet_first & (mode == MODE_WRITE) & (remaining != 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    cfg_target <= write_target;
    cfg_address <= write_address;
    cfg_data <= beat_data;
  end

  // Hold the retune command until the transfer
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      retune_valid <= 1'b0;
      retune_data <= '0;
      retune_accept <= 1'b0;
    end else begin
      retune_valid <= retune_load | (retune_valid & !retune_ready);
      retune_accept <= retune_valid & retune_ready;
      if (retune_load) begin
        retune_data <= retune_command;
      end
    end
  end

endmodule
