// Reset from unknown state testbench

`timescale 1ns / 1ps

module xcheck_tb;

  logic        clk = 1'b1;
  logic        rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        retune_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic        retune_valid;
  logic [47:0] retune_data;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [16:0] m_axis_tuser;
  logic [31:0] scan_out;

  int scan_cycles;
  int reset_cycles;
  int idle_cycles;
  int edge_count = 0;
  int reset_edge = -1;
  int checked = 0;
  int errors = 0;
  logic reset_strobe = 1'b0;

  goppingen_amc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdata  (s_axis_tdata),
    .retune_valid  (retune_valid),
    .retune_data   (retune_data),
    .retune_ready  (retune_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock, 666 ps
  always #0.333 clk = !clk;

  // Count edges, noting the first that samples reset low
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (reset_edge < 0 && rst_n === 1'b0) begin
      reset_edge <= edge_count;
    end
  end

  // Flag unknown or nonzero bits of an output
  task automatic check_field(string name, logic [63:0] value, int width);
    logic [63:0] mask = (64'd1 << width) - 64'd1;
    if ((^(value & mask)) === 1'bx) begin
      if (errors < 20) begin
        $display("ERROR edge %0d (reset edge + %0d): %s has unknown bits: %b", edge_count - 1,
                 edge_count - 1 - reset_edge, name, value[47:0] & mask[47:0]);
      end
      errors++;
    end else if ((value & mask) != 64'd0) begin
      if (errors < 20) begin
        $display("ERROR edge %0d (reset edge + %0d): %s is %0h, not 0", edge_count - 1,
                 edge_count - 1 - reset_edge, name, value & mask);
      end
      errors++;
    end
  endtask

  // Print the reset registers and start the design's assertions once reset has acted
  always @(posedge clk) begin
    #0.1;
    if (reset_edge >= 0 && edge_count - 1 == reset_edge + 3) begin
      $display("reset acts at edge %0d", edge_count - 1);
      reset_strobe = 1'b1;
      $asserton(0);
      #0.1;
      reset_strobe = 1'b0;
    end
  end

  // Check the outputs after every edge from reset edge + 3 on
  always @(posedge clk) begin
    #0.1;
    if (reset_edge >= 0 && edge_count - 1 >= reset_edge + 3) begin
      check_field("m_axis_tvalid", 64'(m_axis_tvalid), 1);
      check_field("m_axis_tdata", 64'(m_axis_tdata), 32);
      check_field("m_axis_tuser", 64'(m_axis_tuser), 17);
      check_field("retune_valid", 64'(retune_valid), 1);
      check_field("retune_data", 64'(retune_data), 48);
      checked++;
    end
  end

  // Drive idle beats with random data on every falling edge
  task automatic idle_inputs();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = $urandom_range(1);
    s_axis_tdata = $urandom();
    retune_ready = $urandom_range(1);
    scan_in = $urandom();
  endtask

  initial begin
    $assertoff(0);
    if (!$value$plusargs("scan_cycles=%d", scan_cycles)) scan_cycles = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 300;

    // Shift random data with scan_en high, then leave shift and assert reset on the same edge
    if (scan_cycles > 0) begin
      $display("shifting %0d cycles with random scan_in", scan_cycles);
      scan_en = 1'b1;
      repeat (scan_cycles) begin
        @(negedge clk);
        idle_inputs();
      end
      @(negedge clk);
      scan_en = 1'b0;
      rst_n = 1'b0;
      idle_inputs();
    end else begin
      rst_n = 1'b0;
      idle_inputs();
      @(negedge clk);
    end
    $display("reset asserted for %0d cycles", reset_cycles);
    repeat (reset_cycles - 1) begin
      @(negedge clk);
      idle_inputs();
    end
    @(negedge clk);
    rst_n = 1'b1;
    idle_inputs();
    $display("reset released at edge %0d, reset edge %0d, idle for %0d cycles", edge_count, reset_edge,
             idle_cycles);
    repeat (idle_cycles) begin
      @(negedge clk);
      idle_inputs();
    end

    if (reset_edge < 0 || checked < reset_cycles + idle_cycles - 3) begin
      $display("ERROR only %0d cycles checked", checked);
      errors++;
    end
    $display("checked %0d cycles from reset edge + 3, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
