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

  // Pref takes the mean power at the edge where a P0 write presented in port-cycle
  // c_last + 64 reaches the input stage, 55 cycles after the last mark on the broadcast.
  localparam logic [5:0] POWER_DELAY = 6'd54;

  // Register the reset locally
  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_fanout_n;
  end

  // Copy the count enable
  logic count_enable;

  always_ff @(posedge clk) begin
    count_enable <= count_enable_d;
  end

  // Carry the marks along the sum pipeline
  // Marks still in flight at dwell_start are dropped, so a new dwell never takes them.
  logic mark1;
  logic mark2;
  logic mark3;

  always_ff @(posedge clk) begin
    if (!reset_local_n || dwell_start) begin
      mark1 <= 1'b0;
      mark2 <= 1'b0;
      mark3 <= 1'b0;
    end else begin
      mark1 <= bc_mark;
      mark2 <= mark1;
      mark3 <= mark2;
    end
  end

  // Gate the symbol datapath while no mark is in flight
  logic symbol_clk;

  amc_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (count_enable | bc_mark | mark1 | mark2 | !reset_local_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  // Copy the broadcast symbol (stage 1)
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  always_ff @(posedge symbol_clk) begin
    sample_i <= bc_i;
    sample_q <= bc_q;
  end

  // Form u = I^2, v = Q^2, c = IQ (stage 2)
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic signed [23:0] iq;

  always_ff @(posedge symbol_clk) begin
    square_i <= 23'(sample_i * sample_i);
    square_q <= 23'(sample_q * sample_q);
    iq <= sample_i * sample_q;
  end

  // Form the fourth-order products from pieces of one factor (stage 3)
  logic [10:0]        square_i_high;
  logic [11:0]        square_i_low;
  logic [10:0]        square_q_high;
  logic [11:0]        square_q_low;
  logic signed [11:0] iq_high;
  logic [11:0]        iq_low;

  assign square_i_high = square_i[22:12];
  assign square_i_low = square_i[11:0];
  assign square_q_high = square_q[22:12];
  assign square_q_low = square_q[11:0];
  assign iq_high = iq[23:12];
  assign iq_low = iq[11:0];

  logic [21:0]        uu_high;
  logic [22:0]        uu_mixed;
  logic [23:0]        uu_low;
  logic [21:0]        vv_high;
  logic [22:0]        vv_mixed;
  logic [23:0]        vv_low;
  logic [21:0]        cc_high;
  logic signed [23:0] cc_mixed;
  logic [23:0]        cc_low;
  logic signed [31:0] uc_top;
  logic [30:0]        uc_middle;
  logic [30:0]        uc_bottom;
  logic signed [31:0] vc_top;
  logic [30:0]        vc_middle;
  logic [30:0]        vc_bottom;

  always_ff @(posedge symbol_clk) begin
    uu_high <= square_i_high * square_i_high;
    uu_mixed <= square_i_high * square_i_low;
    uu_low <= square_i_low * square_i_low;
    vv_high <= square_q_high * square_q_high;
    vv_mixed <= square_q_high * square_q_low;
    vv_low <= square_q_low * square_q_low;
    cc_high <= 22'(iq_high * iq_high);
    cc_mixed <= iq_high * signed'({1'b0, iq_low});
    cc_low <= iq_low * iq_low;
    uc_top <= signed'({1'b0, square_i}) * signed'(iq[23:16]);
    uc_middle <= square_i * iq[15:8];
    uc_bottom <= square_i * iq[7:0];
    vc_top <= signed'({1'b0, square_q}) * signed'(iq[23:16]);
    vc_middle <= square_q * iq[15:8];
    vc_bottom <= square_q * iq[7:0];
  end

  // Accumulate the second-order sums (stage 3)
  // The sums hold no reset: dwell_start clears them before every dwell.
  logic               second_clk;
  logic signed [39:0] sum_a;
  logic signed [39:0] sum_c;
  logic [39:0]        sum_p;

  amc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (mark2 | dwell_start),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (dwell_start) begin
      sum_a <= '0;
      sum_c <= '0;
      sum_p <= '0;
    end else begin
      sum_a <= sum_a + 40'(square_i) - 40'(square_q);
      sum_c <= sum_c + 40'(iq);
      sum_p <= sum_p + 40'(square_i) + 40'(square_q);
    end
  end

  // Accumulate I^4, I^3 Q, I^2 Q^2, I Q^3 and Q^4 (stage 4)
  logic               fourth_clk;
  logic [60:0]        sum_40;
  logic [60:0]        sum_22;
  logic [60:0]        sum_04;
  logic signed [61:0] sum_31;
  logic signed [61:0] sum_13;

  amc_clock_gate u_fourth_gate (
    .clk         (clk),
    .enable      (mark3 | dwell_start),
    .test_enable (scan_en),
    .gated_clk   (fourth_clk)
  );

  always_ff @(posedge fourth_clk) begin
    if (dwell_start) begin
      sum_40 <= '0;
      sum_04 <= '0;
      sum_22 <= '0;
      sum_31 <= '0;
      sum_13 <= '0;
    end else begin
      sum_40 <= sum_40 + {15'd0, uu_high, 24'd0} + {25'd0, uu_mixed, 13'd0} + 61'(uu_low);
      sum_04 <= sum_04 + {15'd0, vv_high, 24'd0} + {25'd0, vv_mixed, 13'd0} + 61'(vv_low);
      sum_22 <= sum_22 + {15'd0, cc_high, 24'd0} + 61'(signed'({cc_mixed, 13'd0})) + 61'(cc_low);
      sum_31 <= sum_31 + 62'(signed'({uc_top, 16'd0})) + {23'd0, uc_middle, 8'd0} + 62'(uc_bottom);
      sum_13 <= sum_13 + 62'(signed'({vc_top, 16'd0})) + {23'd0, vc_middle, 8'd0} + 62'(vc_bottom);
    end
  end

  // Count the symbols and take the dwell's exponent at its first mark
  logic [16:0] count;
  logic [4:0]  exponent;
  logic        last_mark;

  assign last_mark = bc_mark && count == 17'((17'd1 << exponent) - 17'd1);

  always_ff @(posedge clk) begin
    if (!reset_local_n || dwell_start)
      count <= '0;
    else if (bc_mark)
      count <= count + 17'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      exponent <= 5'd8;
    else if (bc_mark && count == 17'd0)
      exponent <= dwell_log2;
  end

  // Select the mean power P = S21 >> k
  logic [23:0] power_value;

  always_comb begin
    case (exponent)
      5'd9: power_value = sum_p[32:9];
      5'd10: power_value = sum_p[33:10];
      5'd11: power_value = sum_p[34:11];
      5'd12: power_value = sum_p[35:12];
      5'd13: power_value = sum_p[36:13];
      5'd14: power_value = sum_p[37:14];
      5'd15: power_value = sum_p[38:15];
      5'd16: power_value = sum_p[39:16];
      default: power_value = sum_p[31:8];
    endcase
  end

  // Hand the mean power to the input stage a fixed time after the last mark
  logic [5:0] power_timer;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      power_timer <= '0;
      power_complete_valid <= 1'b0;
    end else begin
      if (last_mark)
        power_timer <= POWER_DELAY;
      else if (power_timer != 6'd0)
        power_timer <= power_timer - 6'd1;
      power_complete_valid <= power_timer == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      power_complete <= '0;
    else if (power_timer == 6'd1)
      power_complete <= power_value;
  end

  // Dwell-end program: ACC accumulates sign * X * Y over the terms of each cumulant, with
  // X = multiple * source and Y taken in 8-bit digits, most significant first.
  localparam int STEPS = 20;

  localparam logic [1:0] X_N = 2'd0;
  localparam logic [1:0] X_A = 2'd1;
  localparam logic [1:0] X_C = 2'd2;
  localparam logic [1:0] X_P = 2'd3;

  localparam logic [2:0] Y_40 = 3'd0;
  localparam logic [2:0] Y_22 = 3'd1;
  localparam logic [2:0] Y_04 = 3'd2;
  localparam logic [2:0] Y_31 = 3'd3;
  localparam logic [2:0] Y_13 = 3'd4;
  localparam logic [2:0] Y_A = 3'd5;
  localparam logic [2:0] Y_C = 3'd6;
  localparam logic [2:0] Y_P = 3'd7;

  typedef struct packed {
    logic [1:0] x_source;
    logic       x_triple;
    logic [1:0] x_shift;
    logic [2:0] y_source;
    logic       negate;
    logic       first;
    logic       last;
  } term_t;

  // Return term s of the program
  function automatic term_t program_term(input logic [4:0] s);
    case (s)
      // C40 real: N S40r - 3 S20r^2 + 3 S20i^2
      5'd0: return '{X_N, 1'b0, 2'd0, Y_40, 1'b0, 1'b1, 1'b0};
      5'd1: return '{X_N, 1'b1, 2'd1, Y_22, 1'b1, 1'b0, 1'b0};
      5'd2: return '{X_N, 1'b0, 2'd0, Y_04, 1'b0, 1'b0, 1'b0};
      5'd3: return '{X_A, 1'b1, 2'd0, Y_A, 1'b1, 1'b0, 1'b0};
      5'd4: return '{X_C, 1'b1, 2'd2, Y_C, 1'b0, 1'b0, 1'b1};
      // C40 imaginary: N S40i - 6 S20r S20i
      5'd5: return '{X_N, 1'b0, 2'd2, Y_31, 1'b0, 1'b1, 1'b0};
      5'd6: return '{X_N, 1'b0, 2'd2, Y_13, 1'b1, 1'b0, 1'b0};
      5'd7: return '{X_C, 1'b1, 2'd2, Y_A, 1'b1, 1'b0, 1'b1};
      // C41 real: N S41r - 3 S20r S21
      5'd8: return '{X_N, 1'b0, 2'd0, Y_40, 1'b0, 1'b1, 1'b0};
      5'd9: return '{X_N, 1'b0, 2'd0, Y_04, 1'b1, 1'b0, 1'b0};
      5'd10: return '{X_A, 1'b1, 2'd0, Y_P, 1'b1, 1'b0, 1'b1};
      // C41 imaginary: N S41i - 3 S20i S21
      5'd11: return '{X_N, 1'b0, 2'd1, Y_31, 1'b0, 1'b1, 1'b0};
      5'd12: return '{X_N, 1'b0, 2'd1, Y_13, 1'b0, 1'b0, 1'b0};
      5'd13: return '{X_C, 1'b1, 2'd1, Y_P, 1'b1, 1'b0, 1'b1};
      // C42: N S42 - |S20|^2 - 2 S21^2
      5'd14: return '{X_N, 1'b0, 2'd0, Y_40, 1'b0, 1'b1, 1'b0};
      5'd15: return '{X_N, 1'b0, 2'd1, Y_22, 1'b0, 1'b0, 1'b0};
      5'd16: return '{X_N, 1'b0, 2'd0, Y_04, 1'b0, 1'b0, 1'b0};
      5'd17: return '{X_A, 1'b0, 2'd0, Y_A, 1'b1, 1'b0, 1'b0};
      5'd18: return '{X_C, 1'b0, 2'd2, Y_C, 1'b1, 1'b0, 1'b0};
      default: return '{X_P, 1'b0, 2'd1, Y_P, 1'b1, 1'b0, 1'b1};
    endcase
  endfunction

  // Start once dwell_done has come and the sums have taken every mark
  logic       done_pending;
  logic       engine_start;
  logic       issuing;
  logic [4:0] step;
  logic [2:0] digit;
  logic       digit_last;
  logic       step_last;
  logic       wide_term;

  assign engine_start = done_pending && !(bc_mark || mark1 || mark2 || mark3) && !issuing;
  assign digit_last = digit == (wide_term ? 3'd7 : 3'd5);
  assign step_last = step == 5'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      done_pending <= 1'b0;
      issuing <= 1'b0;
      step <= '0;
      digit <= '0;
    end else begin
      if (dwell_done)
        done_pending <= 1'b1;
      else if (engine_start)
        done_pending <= 1'b0;
      if (engine_start) begin
        issuing <= 1'b1;
        step <= '0;
        digit <= '0;
      end else if (issuing) begin
        digit <= digit_last ? 3'd0 : digit + 3'd1;
        if (digit_last) begin
          step <= step + 5'd1;
          issuing <= !step_last;
        end
      end
    end
  end

  // Load X and Y of the next term
  logic        engine_clk;
  logic        load;
  term_t       load_term;
  logic signed [42:0] x_base;
  logic signed [42:0] x_value;
  logic [63:0] y_value;
  logic        partial_valid;
  logic        pacc_valid;
  logic        acc_valid;

  assign load = engine_start || (issuing && digit_last && !step_last);
  assign load_term = program_term(engine_start ? 5'd0 : step + 5'd1);

  amc_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_start | issuing | partial_valid | pacc_valid | acc_valid),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_comb begin
    case (load_term.x_source)
      X_N: x_base = 43'sd1 <<< exponent;
      X_A: x_base = 43'(sum_a);
      X_C: x_base = 43'(sum_c);
      default: x_base = 43'(signed'({1'b0, sum_p}));
    endcase
    x_value = (load_term.x_triple ? x_base + (x_base <<< 1) : x_base) <<< load_term.x_shift;
    case (load_term.y_source)
      Y_40: y_value = 64'(sum_40);
      Y_22: y_value = 64'(sum_22);
      Y_04: y_value = 64'(sum_04);
      Y_31: y_value = 64'(sum_31);
      Y_13: y_value = 64'(sum_13);
      Y_A: y_value = {48'(sum_a), 16'd0};
      Y_C: y_value = {48'(sum_c), 16'd0};
      default: y_value = {8'd0, sum_p, 16'd0};
    endcase
  end

  logic signed [42:0] x_operand;
  logic [63:0]        y_operand;
  logic               term_negate;
  logic               term_first;
  logic               term_last;

  always_ff @(posedge engine_clk) begin
    if (load) begin
      x_operand <= x_value;
      y_operand <= y_value;
      term_negate <= load_term.negate;
      term_first <= load_term.first;
      term_last <= load_term.last;
      wide_term <= load_term.y_source < Y_A;
    end else begin
      y_operand <= {y_operand[55:0], 8'd0};
    end
  end

  // Multiply X by one digit, the first one signed
  logic signed [8:0]  digit_value;
  logic signed [51:0] partial;
  logic               partial_first;
  logic               partial_last;
  logic               partial_negate;
  logic               partial_first_term;
  logic               partial_last_term;

  assign digit_value = digit == 3'd0 ? 9'(signed'(y_operand[63:56])) : {1'b0, y_operand[63:56]};

  always_ff @(posedge engine_clk) begin
    partial <= x_operand * digit_value;
    partial_first <= digit == 3'd0;
    partial_last <= digit_last;
    partial_negate <= term_negate;
    partial_first_term <= term_first;
    partial_last_term <= term_last;
  end

  // Assemble the product, PACC = PACC * 256 + partial
  logic [80:0] pacc;
  logic        pacc_last;
  logic        pacc_negate;
  logic        pacc_first_term;
  logic        pacc_last_term;

  always_ff @(posedge engine_clk) begin
    pacc <= (partial_first ? 81'd0 : {pacc[72:0], 8'd0}) + 81'(partial);
    pacc_last <= partial_last;
    pacc_negate <= partial_negate;
    pacc_first_term <= partial_first_term;
    pacc_last_term <= partial_last_term;
  end

  // Add the term into ACC, modulo 2^81
  logic [80:0] acc;

  always_ff @(posedge engine_clk) begin
    if (pacc_valid && pacc_last)
      acc <= (pacc_first_term ? 81'd0 : acc) + (pacc_negate ? ~pacc : pacc) + 81'(pacc_negate);
  end

  logic [2:0] store_index;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      partial_valid <= 1'b0;
      pacc_valid <= 1'b0;
      acc_valid <= 1'b0;
      store_index <= '0;
    end else begin
      partial_valid <= issuing;
      pacc_valid <= partial_valid;
      acc_valid <= pacc_valid && pacc_last && pacc_last_term;
      if (engine_start)
        store_index <= '0;
      else if (acc_valid)
        store_index <= store_index + 3'd1;
    end
  end

  // Select bits 2k+48 .. 2k+25 of the finished cumulant
  // A cumulant reaches 2^47 in magnitude, so ACC is 2k+49 bits wide at k = 16 and the
  // window's top bit is the sign.
  logic [23:0] field;

  always_comb begin
    case (exponent)
      5'd9: field = acc[66:43];
      5'd10: field = acc[68:45];
      5'd11: field = acc[70:47];
      5'd12: field = acc[72:49];
      5'd13: field = acc[74:51];
      5'd14: field = acc[76:53];
      5'd15: field = acc[78:55];
      5'd16: field = acc[80:57];
      default: field = acc[64:41];
    endcase
  end

  // Hold the computed results
  logic [23:0] result [5];
  logic [23:0] result_power;
  logic [16:0] result_count;

  for (genvar o = 0; o < 5; o++) begin : g_result
    logic result_clk;
    logic [23:0] value;

    amc_clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_valid && store_index == 3'(o)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= field;
    end

    assign result[o] = value;
  end

  logic start_clk;

  amc_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (engine_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    result_power <= power_value;
    result_count <= count;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n || dwell_start)
      results_ready <= 1'b0;
    else if (acc_valid && store_index == 3'd4)
      results_ready <= 1'b1;
  end

  // Publish the results
  logic publish_clk;

  amc_clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (publish | !reset_local_n),
    .test_enable (scan_en),
    .gated_clk   (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    if (!reset_local_n) begin
      symbol_count <= '0;
      power_mean <= '0;
      c40_re <= '0;
      c40_im <= '0;
      c41_re <= '0;
      c41_im <= '0;
      c42 <= '0;
    end else begin
      symbol_count <= result_count;
      power_mean <= result_power;
      c40_re <= result[0];
      c40_im <= result[1];
      c41_re <= result[2];
      c41_im <= result[3];
      c42 <= result[4];
    end
  end

endmodule
