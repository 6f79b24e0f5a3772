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

  logic reset_sample_n;

  always_ff @(posedge clk) begin
    reset_sample_n <= rst_n;
    reset_fanout_n <= reset_sample_n;
  end

  assign beat_valid = 1'b0;
  assign beat_config = 1'b0;
  assign beat_data = '0;
  assign cfg_write = 1'b0;
  assign cfg_target = '0;
  assign cfg_address = '0;
  assign cfg_data = '0;
  assign packet_start = 1'b0;
  assign word_position = '0;
  assign malformed_count = '0;
  assign short_count = '0;
  assign long_count = '0;
  assign retune_valid = 1'b0;
  assign retune_data = '0;
  assign retune_accept = 1'b0;

endmodule
