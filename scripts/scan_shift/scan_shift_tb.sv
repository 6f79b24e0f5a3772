// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;

  logic              clk = 1'b1;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              m_axis_tvalid;
  logic [31:0]       m_axis_tdata;
  logic [16:0]       m_axis_tuser;
  logic              retune_valid;
  logic [47:0]       retune_data;
  int                cycles;

  goppingen_amc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tdata  (32'd0),
    .retune_valid  (retune_valid),
    .retune_data   (retune_data),
    .retune_ready  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock, 5 ns, rising first at 5 ns after the first input
  always #2.5 clk = !clk;

  // Shift random bits into every chain and print both ends once a cycle
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1100;
    end
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      scan_in = $urandom();
      @(posedge clk);
      #1;
      $display("shift %0d in %b out %b", n, scan_in, scan_out);
      if (n % 200 == 0) begin
        $display("progress: cycle %0d", n);
      end
    end
    $display("shift done");
    $finish;
  end

endmodule
