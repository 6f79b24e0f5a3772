// PL header decoder

module amc_header (
  input  logic        clk,
  input  logic        reset_fanout_n,
  input  logic        beat_valid,
  input  logic        beat_config,
  input  logic [23:0] beat_data,
  input  logic [17:0] sof_threshold,
  output logic        header_found,
  output logic [6:0]  header_field
);

  assign header_found = 1'b0;
  assign header_field = '0;

endmodule
