// Phase unit

module amc_phase (
  input  logic        clk,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic [11:0] phase
);

  localparam int LATENCY = 9;

  assign phase = '0;

endmodule
