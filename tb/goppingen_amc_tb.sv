// Goppingen-AMC testbench
`timescale 1ns / 1ps

module goppingen_amc_tb;

  localparam int DEPTH = 1 << 17;
  localparam int LATENCY_LIMIT = 64;
  localparam int REPORT_LIMIT = 10;

  // input record kinds
  localparam logic [3:0] IN_END = 4'd0;
  localparam logic [3:0] IN_HEADER = 4'd1;
  localparam logic [3:0] IN_PAIR = 4'd2;
  localparam logic [3:0] IN_ONE = 4'd3;
  localparam logic [3:0] IN_REPEAT = 4'd4;
  localparam logic [3:0] IN_LOOP = 4'd5;
  localparam logic [3:0] IN_MARK = 4'd6;
  localparam logic [3:0] IN_OPEN = 4'd7;
  localparam logic [3:0] IN_CLOSE = 4'd8;

  // expected record kinds
  localparam logic [3:0] EX_END = 4'd0;
  localparam logic [3:0] EX_IGNORE = 4'd1;
  localparam logic [3:0] EX_ECHO = 4'd2;
  localparam logic [3:0] EX_ZERO = 4'd3;
  localparam logic [3:0] EX_BEAT = 4'd4;
  localparam logic [3:0] EX_TAG = 4'd5;
  localparam logic [3:0] EX_RETUNE = 4'd6;

  logic clk;
  logic rst_n;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic [31:0] s_axis_tdata;
  logic retune_valid;
  logic [47:0] retune_data;
  logic retune_ready;
  logic m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [16:0] m_axis_tuser;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  goppingen_amc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tdata(s_axis_tdata),
    .retune_valid(retune_valid),
    .retune_data(retune_data),
    .retune_ready(retune_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [71:0] stimulus [DEPTH];
  logic [71:0] expected [DEPTH];

  string test_name;
  string folder;
  real period_ns;
  real limit_ns;
  int total_cycles;
  int cycle;
  int errors;

  // input decoder state
  int in_index;
  int in_left;
  int in_second;
  int loop_first;
  int loop_length;
  int loop_times;
  logic mark_pending;
  logic open_pending;
  logic close_pending;

  // expected decoder state
  int ex_index;
  int ex_left;
  logic [3:0] ex_kind;
  logic [7:0] ex_tag;
  logic ex_retune_valid;
  logic [47:0] ex_retune_data;

  // inputs of the last cycles, for beats that pass through
  logic [34:0] history [16];

  // figures
  int marked_cycle;
  logic [31:0] marked_data;
  int latency;
  logic window;
  int window_cycles;
  int window_beats;
  int window_opens [16];
  int window_closes [16];
  int windows;

  // sweep state check
  logic status_before;

  // one cycle of inputs: {rst_n, tvalid, tuser, ready, tdata}
  task automatic next_input(output logic [35:0] beat);
    logic [71:0] record;
    logic found;
    found = 1'b0;
    beat = 36'd0;
    while (!found) begin
      if (loop_times > 0 && in_index == loop_first + loop_length && in_left == 0 && in_second == 0) begin
        loop_times = loop_times - 1;
        if (loop_times > 0) in_index = loop_first;
      end
      record = stimulus[in_index];
      case (record[71:68])
        IN_PAIR: begin
          beat = {1'b1, 1'b1, 1'b0, record[64], in_second != 0 ? record[31:0] : record[63:32]};
          if (in_second != 0) begin
            in_second = 0;
            in_index = in_index + 1;
          end else begin
            in_second = 1;
          end
          found = 1'b1;
        end
        IN_ONE: begin
          beat = {record[67:64], record[31:0]};
          in_index = in_index + 1;
          found = 1'b1;
        end
        IN_REPEAT: begin
          if (in_left == 0) in_left = int'(record[63:32]);
          beat = {record[67:64], record[31:0]};
          in_left = in_left - 1;
          if (in_left == 0) in_index = in_index + 1;
          found = 1'b1;
        end
        IN_LOOP: begin
          loop_first = in_index + 1;
          loop_length = int'(record[31:0]);
          loop_times = int'(record[63:32]);
          in_index = in_index + 1;
        end
        IN_MARK: begin
          mark_pending = 1'b1;
          in_index = in_index + 1;
        end
        IN_OPEN: begin
          open_pending = 1'b1;
          in_index = in_index + 1;
        end
        IN_CLOSE: begin
          close_pending = 1'b1;
          in_index = in_index + 1;
        end
        default: begin
          $display("ERROR input record %0d has kind %0d at cycle %0d", in_index, record[71:68], cycle);
          errors = errors + 1;
          found = 1'b1;
        end
      endcase
    end
  endtask

  // expected outputs of one cycle, and whether they are checked
  task automatic next_expected(output logic check, output logic [49:0] beat);
    logic [71:0] record;
    logic [34:0] source;
    logic found;
    found = 1'b0;
    check = 1'b0;
    beat = 50'd0;
    while (!found) begin
      if (ex_left > 0) begin
        ex_left = ex_left - 1;
        found = 1'b1;
        case (ex_kind)
          EX_IGNORE: check = 1'b0;
          EX_ZERO: check = 1'b1;
          default: begin
            check = 1'b1;
            source = history[(cycle - 13) & 15];
            if (cycle >= 13 && source[33] && !source[32])
              beat = {1'b1, 8'd0, ex_tag, 1'b0, source[31:0]};
          end
        endcase
        if (ex_left == 0) ex_index = ex_index + 1;
      end else begin
        record = expected[ex_index];
        ex_kind = record[71:68];
        case (ex_kind)
          EX_IGNORE, EX_ECHO, EX_ZERO: ex_left = int'(record[31:0]);
          EX_BEAT: begin
            beat = record[49:0];
            check = 1'b1;
            ex_index = ex_index + 1;
            found = 1'b1;
          end
          EX_TAG: begin
            ex_tag = record[7:0];
            ex_index = ex_index + 1;
          end
          EX_RETUNE: begin
            ex_retune_valid = record[48];
            ex_retune_data = record[47:0];
            ex_index = ex_index + 1;
          end
          default: begin
            $display("ERROR expected record %0d has kind %0d at cycle %0d", ex_index, ex_kind, cycle);
            errors = errors + 1;
            found = 1'b1;
          end
        endcase
      end
    end
  endtask

  // compare one field
  task automatic compare(input string field, input logic [63:0] want, input logic [63:0] got);
    if (got !== want) begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT)
        $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, field, want, got);
    end
  endtask

  task automatic finish_run();
    real rate;
    if (errors == 0 && expected[ex_index][71:68] != EX_END) begin
      $display("ERROR expected records left over at record %0d", ex_index);
      errors = errors + 1;
    end
    if (windows > 0 && latency >= 0) begin
      rate = real'(window_beats) / real'(window_cycles);
      $display("throughput %0d data beats in %0d cycles of %0d dwells", window_beats, window_cycles, windows);
      $display("FIGURE symbols_per_cycle %0.4f", rate);
    end
    if (latency >= 0) $display("FIGURE latency_cycles %0d", latency);
    if (errors == 0) begin
      $display("%s: %0d cycles compared", test_name, total_cycles);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    limit_ns = 0.0;
    wait (limit_ns > 0.0);
    #(limit_ns);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [35:0] drive;
    logic check;
    logic [49:0] want;
    int progress_step;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    $display("%s: loading %s/%s.*.hex, clock %0.3f ns", test_name, folder, test_name, period_ns);
    for (int k = 0; k < DEPTH; k++) begin
      stimulus[k] = '0;
      expected[k] = '0;
    end
    $readmemh({folder, "/", test_name, ".in.hex"}, stimulus);
    $readmemh({folder, "/", test_name, ".exp.hex"}, expected);
    if (stimulus[0][71:68] != IN_HEADER || stimulus[0][63:32] == 0) begin
      $display("ERROR no vectors for %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    total_cycles = int'(stimulus[0][63:32]);
    progress_step = total_cycles / 8;
    limit_ns = (real'(total_cycles) + 200.0) * period_ns * 1.5;

    errors = 0;
    in_index = 1;
    in_left = 0;
    in_second = 0;
    loop_times = 0;
    loop_first = 0;
    loop_length = 0;
    mark_pending = 1'b0;
    open_pending = 1'b0;
    close_pending = 1'b0;
    ex_index = 0;
    ex_left = 0;
    ex_tag = 8'd0;
    ex_retune_valid = 1'b0;
    ex_retune_data = 48'd0;
    marked_cycle = -1;
    marked_data = 32'd0;
    latency = -1;
    window = 1'b0;
    window_cycles = 0;
    window_beats = 0;
    windows = 0;
    status_before = 1'b0;
    for (int k = 0; k < 16; k++) history[k] = '0;

    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      // outputs of this cycle
      next_expected(check, want);
      if (check) begin
        compare("m_axis_tvalid", 64'(want[49]), 64'(m_axis_tvalid));
        compare("m_axis_tuser", 64'(want[48:32]), 64'(m_axis_tuser));
        compare("m_axis_tdata", 64'(want[31:0]), 64'(m_axis_tdata));
        compare("retune_valid", 64'(ex_retune_valid), 64'(retune_valid));
        compare("retune_data", 64'(ex_retune_data), 64'(retune_data));
      end

      // at most one sweep state bit in the first word of a report, once outputs are judged
      if (check && m_axis_tvalid === 1'b1 && m_axis_tuser[0] === 1'b1) begin
        if (!status_before && $countones(m_axis_tdata[3:1]) > 1) begin
          errors = errors + 1;
          $display("ERROR cycle %0d status word 0 has sweep state %b, more than one bit set",
                   cycle, m_axis_tdata[3:1]);
        end
        status_before = 1'b1;
      end else begin
        status_before = 1'b0;
      end
      if (errors >= REPORT_LIMIT) finish_run();

      // latency of the marked beat
      if (marked_cycle >= 0 && latency < 0 && m_axis_tvalid === 1'b1 && m_axis_tuser[0] === 1'b0
          && m_axis_tdata === marked_data)
        latency = cycle - marked_cycle;
      if (marked_cycle >= 0 && latency < 0 && cycle - marked_cycle > LATENCY_LIMIT) begin
        $display("ERROR marked beat of cycle %0d never left", marked_cycle);
        errors = errors + 1;
        marked_cycle = -1;
      end

      // count output data beats per cycle over the dwells of the full sweep
      // The windows cover continuous traffic only, so status reads between dwells stay out.
      for (int k = 0; k < windows; k++) begin
        if (latency >= 0 && cycle >= window_opens[k] + latency
            && (window_closes[k] < 0 || cycle < window_closes[k] + latency)) begin
          window_cycles = window_cycles + 1;
          if (m_axis_tvalid === 1'b1 && m_axis_tuser[0] === 1'b0) window_beats = window_beats + 1;
        end
      end

      // inputs of this cycle
      next_input(drive);
      rst_n = drive[35];
      s_axis_tvalid = drive[34];
      s_axis_tuser = drive[33];
      retune_ready = drive[32];
      s_axis_tdata = drive[31:0];
      history[cycle & 15] = {drive[35:33], drive[31:0]};
      if (mark_pending) begin
        marked_cycle = cycle;
        marked_data = drive[31:0];
        mark_pending = 1'b0;
      end
      if (open_pending && windows < 16) begin
        window_opens[windows] = cycle;
        window_closes[windows] = -1;
        windows = windows + 1;
        open_pending = 1'b0;
      end
      if (close_pending && windows > 0) begin
        window_closes[windows - 1] = cycle;
        close_pending = 1'b0;
      end
      if (progress_step > 0 && cycle % progress_step == 0 && cycle > 0)
        $display("%s: cycle %0d of %0d, %0d mismatches", test_name, cycle, total_cycles, errors);

      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
    finish_run();
  end

endmodule
