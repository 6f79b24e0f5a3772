// Input stage

module amc_input_stage (
  input  logic        clk,
  input  logic        reset_fanout_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_config,
  input  logic [23:0] beat_data,

  input  logic        dwell_open,
  input  logic [4:0]  dwell_log2,
  output logic        dwell_last,
  input  logic        count_enable_d,

  input  logic        cfg_write,
  input  logic [2:0]  cfg_target,
  input  logic [9:0]  cfg_address,
  input  logic [31:0] cfg_data,

  input  logic [23:0] power_complete,
  input  logic        power_complete_valid,

  output logic        bc_mark,
  output logic [11:0] bc_phase,
  output logic [3:0]  bc_ring,
  output logic [11:0] bc_i,
  output logic [11:0] bc_q
);

  assign dwell_last = 1'b0;
  assign bc_mark = 1'b0;
  assign bc_phase = '0;
  assign bc_ring = '0;
  assign bc_i = '0;
  assign bc_q = '0;

endmodule
