// Cumulant engine

module amc_cumulant (
  input  logic        clk,
  input  logic        reset_fanout_n,
  input  logic        scan_en,

  input  logic        bc_mark,
  input  logic [11:0] bc_i,
  input  logic [11:0] bc_q,
  input  logic        count_enable_d,
  input  logic [4:0]  dwell_log2,

  input  logic        dwell_start,
  input  logic        dwell_done,
  input  logic        publish,
  output logic        results_ready,

  output logic [16:0] symbol_count,
  output logic [23:0] power_mean,
  output logic [23:0] c40_re,
  output logic [23:0] c40_im,
  output logic [23:0] c41_re,
  output logic [23:0] c41_im,
  output logic [23:0] c42,

  output logic [23:0] power_complete,
  output logic        power_complete_valid
);

  assign results_ready = 1'b0;
  assign symbol_count = '0;
  assign power_mean = '0;
  assign c40_re = '0;
  assign c40_im = '0;
  assign c41_re = '0;
  assign c41_im = '0;
  assign c42 = '0;
  assign power_complete = '0;
  assign power_complete_valid = 1'b0;

endmodule
