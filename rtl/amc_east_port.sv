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

  assign status_read = 1'b0;
  assign status_position = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tuser = '0;

endmodule
