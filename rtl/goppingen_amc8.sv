// Goppingen-AMC eight-lane derivative

module goppingen_amc8 (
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

  goppingen_amc #(.LANES(8)) u_core (.*);

endmodule
